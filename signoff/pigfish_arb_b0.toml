# revision B0: the design of release 1.2.1 built in full, around its own partition
include = "signoff/pigfish_arb_b0.limits.toml"
design = "b0/pigfish_arb.json"
patience = 3

[files]
synth = "build/b0/pigfish_arb/1_synth.v"
def = "build/b0/pigfish_arb/final.def"
gds = "build/b0/pigfish_arb/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit's register-file model has the wrong ports
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "quadrant_pll"
lef = "views/quadrant_pll.lef"
lib = { slow = "views/quadrant_pll_ss.lib", typical = "views/quadrant_pll_tt.lib", fast = "views/quadrant_pll_ff.lib" }
model = ["build/b0/src/models/quadrant_pll_model.sv"]

[[macro]]
name = "input_scheduler"
lef = "build/b0/input_scheduler/views/input_scheduler.lef"
gds = "build/b0/input_scheduler/final.gds"
lib = { slow = "build/b0/input_scheduler/views/input_scheduler_ss.lib", typical = "build/b0/input_scheduler/views/input_scheduler_tt.lib", fast = "build/b0/input_scheduler/views/input_scheduler_ff.lib" }
report = "build/signoff/input_scheduler_b0/report.json"

# the constraints put a clock of its own on the PLL's lock pin, only to start the bound on its wire
[[timing.clock]]
name = "pll_lock"
modes = ["func", "shift", "capture"]
period_ns = 1.205
uncertainty_ns = [0.008, 0.036]

[[mode]]
name = "func"
sdc = ["constraints/pigfish_arb_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pigfish_arb_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pigfish_arb_b0.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
# with scan_en free in shift, the crossing check follows the functional paths there too
modes = ["func", "shift", "capture"]
reason = "asynchronous assertion, released through one synchroniser per clock, except at the PLL control register, which takes the assertion too through a further synchroniser on ref_clk and so changes only on a ref_clk edge; test mode bypasses no synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
reason = "the PLL lock output is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_control.u_settings_transfer.request", "u_pll_control.u_pll_reference.acknowledge", "u_pll_control.u_pll_reference.stable"]
reason = "toggles of the settings handshake and the lock-stable flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pll_control.u_settings_transfer.transfer_word"]
to = ["u_pll_control.u_pll_reference.control"]
reason = "the settings word is frozen from load to acknowledge and loaded only after the request toggle has passed its synchroniser"

[power]
# feed points under the bump pads, written by make top-power-sources from the grid stage's bump map
sources.VDD = [
  ["M9", 15.718, 14.418],
  ["M9", 15.718, 15.918],
  ["M9", 15.718, 17.418],
  ["M9", 15.718, 18.918],
  ["M9", 15.718, 20.418],
  ["M9", 15.718, 21.918],
  ["M9", 15.718, 23.418],
  ["M9", 15.718, 24.918],
  ["M9", 15.718, 26.418],
  ["M9", 15.718, 27.918],
  ["M9", 10.718, 14.418],
  ["M9", 10.718, 15.918],
  ["M9", 10.718, 17.418],
  ["M9", 10.718, 18.918],
  ["M9", 10.718, 20.418],
  ["M9", 10.718, 21.918],
  ["M9", 10.718, 23.418],
  ["M9", 10.718, 24.918],
  ["M9", 10.718, 26.418],
  ["M9", 10.718, 27.918],
  ["M9", 5.718, 14.418],
  ["M9", 5.718, 15.918],
  ["M9", 5.718, 17.418],
  ["M9", 5.718, 18.918],
  ["M9", 5.718, 20.418],
  ["M9", 5.718, 21.918],
  ["M9", 5.718, 23.418],
  ["M9", 5.718, 24.918],
  ["M9", 5.718, 26.418],
  ["M9", 5.718, 27.918],
  ["M9", 15.718, 114.418],
  ["M9", 15.718, 115.918],
  ["M9", 15.718, 117.418],
  ["M9", 15.718, 118.918],
  ["M9", 15.718, 120.418],
  ["M9", 15.718, 121.918],
  ["M9", 15.718, 123.418],
  ["M9", 15.718, 124.918],
  ["M9", 15.718, 126.418],
  ["M9", 15.718, 127.918],
  ["M9", 10.718, 114.418],
  ["M9", 10.718, 115.918],
  ["M9", 10.718, 117.418],
  ["M9", 10.718, 118.918],
  ["M9", 10.718, 120.418],
  ["M9", 10.718, 121.918],
  ["M9", 10.718, 123.418],
  ["M9", 10.718, 124.918],
  ["M9", 10.718, 126.418],
  ["M9", 10.718, 127.918],
  ["M9", 5.718, 114.418],
  ["M9", 5.718, 115.918],
  ["M9", 5.718, 117.418],
  ["M9", 5.718, 118.918],
  ["M9", 5.718, 120.418],
  ["M9", 5.718, 121.918],
  ["M9", 5.718, 123.418],
  ["M9", 5.718, 124.918],
  ["M9", 5.718, 126.418],
  ["M9", 5.718, 127.918],
  ["M9", 15.718, 214.418],
  ["M9", 15.718, 215.918],
  ["M9", 15.718, 217.418],
  ["M9", 15.718, 218.918],
  ["M9", 15.718, 220.418],
  ["M9", 15.718, 221.918],
  ["M9", 15.718, 223.418],
  ["M9", 15.718, 224.918],
  ["M9", 15.718, 226.418],
  ["M9", 15.718, 227.918],
  ["M9", 10.718, 214.418],
  ["M9", 10.718, 215.918],
  ["M9", 10.718, 217.418],
  ["M9", 10.718, 218.918],
  ["M9", 10.718, 220.418],
  ["M9", 10.718, 221.918],
  ["M9", 10.718, 223.418],
  ["M9", 10.718, 224.918],
  ["M9", 10.718, 226.418],
  ["M9", 10.718, 227.918],
  ["M9", 5.718, 214.418],
  ["M9", 5.718, 215.918],
  ["M9", 5.718, 217.418],
  ["M9", 5.718, 218.918],
  ["M9", 5.718, 220.418],
  ["M9", 5.718, 221.918],
  ["M9", 5.718, 223.418],
  ["M9", 5.718, 224.918],
  ["M9", 5.718, 226.418],
  ["M9", 5.718, 227.918],
  ["M9", 15.718, 314.418],
  ["M9", 15.718, 315.918],
  ["M9", 15.718, 317.418],
  ["M9", 15.718, 318.918],
  ["M9", 15.718, 320.418],
  ["M9", 15.718, 321.918],
  ["M9", 15.718, 323.418],
  ["M9", 15.718, 324.918],
  ["M9", 15.718, 326.418],
  ["M9", 15.718, 327.918],
  ["M9", 10.718, 314.418],
  ["M9", 10.718, 315.918],
  ["M9", 10.718, 317.418],
  ["M9", 10.718, 318.918],
  ["M9", 10.718, 320.418],
  ["M9", 10.718, 321.918],
  ["M9", 10.718, 323.418],
  ["M9", 10.718, 324.918],
  ["M9", 10.718, 326.418],
  ["M9", 10.718, 327.918],
  ["M9", 5.718, 314.418],
  ["M9", 5.718, 315.918],
  ["M9", 5.718, 317.418],
  ["M9", 5.718, 318.918],
  ["M9", 5.718, 320.418],
  ["M9", 5.718, 321.918],
  ["M9", 5.718, 323.418],
  ["M9", 5.718, 324.918],
  ["M9", 5.718, 326.418],
  ["M9", 5.718, 327.918],
  ["M9", 65.718, 64.418],
  ["M9", 65.718, 65.918],
  ["M9", 65.718, 67.418],
  ["M9", 65.718, 68.918],
  ["M9", 65.718, 70.418],
  ["M9", 65.718, 71.918],
  ["M9", 65.718, 73.418],
  ["M9", 65.718, 74.918],
  ["M9", 65.718, 76.418],
  ["M9", 65.718, 77.918],
  ["M9", 60.718, 64.418],
  ["M9", 60.718, 65.918],
  ["M9", 60.718, 67.418],
  ["M9", 60.718, 68.918],
  ["M9", 60.718, 70.418],
  ["M9", 60.718, 71.918],
  ["M9", 60.718, 73.418],
  ["M9", 60.718, 74.918],
  ["M9", 60.718, 76.418],
  ["M9", 60.718, 77.918],
  ["M9", 55.718, 64.418],
  ["M9", 55.718, 65.918],
  ["M9", 55.718, 67.418],
  ["M9", 55.718, 68.918],
  ["M9", 55.718, 70.418],
  ["M9", 55.718, 71.918],
  ["M9", 55.718, 73.418],
  ["M9", 55.718, 74.918],
  ["M9", 55.718, 76.418],
  ["M9", 55.718, 77.918],
  ["M9", 65.718, 164.418],
  ["M9", 65.718, 165.918],
  ["M9", 65.718, 167.418],
  ["M9", 65.718, 168.918],
  ["M9", 65.718, 170.418],
  ["M9", 65.718, 171.918],
  ["M9", 65.718, 173.418],
  ["M9", 65.718, 174.918],
  ["M9", 65.718, 176.418],
  ["M9", 65.718, 177.918],
  ["M9", 60.718, 164.418],
  ["M9", 60.718, 165.918],
  ["M9", 60.718, 167.418],
  ["M9", 60.718, 168.918],
  ["M9", 60.718, 170.418],
  ["M9", 60.718, 171.918],
  ["M9", 60.718, 173.418],
  ["M9", 60.718, 174.918],
  ["M9", 60.718, 176.418],
  ["M9", 60.718, 177.918],
  ["M9", 55.718, 164.418],
  ["M9", 55.718, 165.918],
  ["M9", 55.718, 167.418],
  ["M9", 55.718, 168.918],
  ["M9", 55.718, 170.418],
  ["M9", 55.718, 171.918],
  ["M9", 55.718, 173.418],
  ["M9", 55.718, 174.918],
  ["M9", 55.718, 176.418],
  ["M9", 55.718, 177.918],
  ["M9", 65.718, 264.418],
  ["M9", 65.718, 265.918],
  ["M9", 65.718, 267.418],
  ["M9", 65.718, 268.918],
  ["M9", 65.718, 270.418],
  ["M9", 65.718, 271.918],
  ["M9", 65.718, 273.418],
  ["M9", 65.718, 274.918],
  ["M9", 65.718, 276.418],
  ["M9", 65.718, 277.918],
  ["M9", 60.718, 264.418],
  ["M9", 60.718, 265.918],
  ["M9", 60.718, 267.418],
  ["M9", 60.718, 268.918],
  ["M9", 60.718, 270.418],
  ["M9", 60.718, 271.918],
  ["M9", 60.718, 273.418],
  ["M9", 60.718, 274.918],
  ["M9", 60.718, 276.418],
  ["M9", 60.718, 277.918],
  ["M9", 55.718, 264.418],
  ["M9", 55.718, 265.918],
  ["M9", 55.718, 267.418],
  ["M9", 55.718, 268.918],
  ["M9", 55.718, 270.418],
  ["M9", 55.718, 271.918],
  ["M9", 55.718, 273.418],
  ["M9", 55.718, 274.918],
  ["M9", 55.718, 276.418],
  ["M9", 55.718, 277.918],
  ["M9", 115.718, 14.418],
  ["M9", 115.718, 15.918],
  ["M9", 115.718, 17.418],
  ["M9", 115.718, 18.918],
  ["M9", 115.718, 20.418],
  ["M9", 115.718, 21.918],
  ["M9", 115.718, 23.418],
  ["M9", 115.718, 24.918],
  ["M9", 115.718, 26.418],
  ["M9", 115.718, 27.918],
  ["M9", 110.718, 14.418],
  ["M9", 110.718, 15.918],
  ["M9", 110.718, 17.418],
  ["M9", 110.718, 18.918],
  ["M9", 110.718, 20.418],
  ["M9", 110.718, 21.918],
  ["M9", 110.718, 23.418],
  ["M9", 110.718, 24.918],
  ["M9", 110.718, 26.418],
  ["M9", 110.718, 27.918],
  ["M9", 105.718, 14.418],
  ["M9", 105.718, 15.918],
  ["M9", 105.718, 17.418],
  ["M9", 105.718, 18.918],
  ["M9", 105.718, 20.418],
  ["M9", 105.718, 21.918],
  ["M9", 105.718, 23.418],
  ["M9", 105.718, 24.918],
  ["M9", 105.718, 26.418],
  ["M9", 105.718, 27.918],
  ["M9", 115.718, 114.418],
  ["M9", 115.718, 115.918],
  ["M9", 115.718, 117.418],
  ["M9", 115.718, 118.918],
  ["M9", 115.718, 120.418],
  ["M9", 115.718, 121.918],
  ["M9", 115.718, 123.418],
  ["M9", 115.718, 124.918],
  ["M9", 115.718, 126.418],
  ["M9", 115.718, 127.918],
  ["M9", 110.718, 114.418],
  ["M9", 110.718, 115.918],
  ["M9", 110.718, 117.418],
  ["M9", 110.718, 118.918],
  ["M9", 110.718, 120.418],
  ["M9", 110.718, 121.918],
  ["M9", 110.718, 123.418],
  ["M9", 110.718, 124.918],
  ["M9", 110.718, 126.418],
  ["M9", 110.718, 127.918],
  ["M9", 105.718, 114.418],
  ["M9", 105.718, 115.918],
  ["M9", 105.718, 117.418],
  ["M9", 105.718, 118.918],
  ["M9", 105.718, 120.418],
  ["M9", 105.718, 121.918],
  ["M9", 105.718, 123.418],
  ["M9", 105.718, 124.918],
  ["M9", 105.718, 126.418],
  ["M9", 105.718, 127.918],
  ["M9", 115.718, 214.418],
  ["M9", 115.718, 215.918],
  ["M9", 115.718, 217.418],
  ["M9", 115.718, 218.918],
  ["M9", 115.718, 220.418],
  ["M9", 115.718, 221.918],
  ["M9", 115.718, 223.418],
  ["M9", 115.718, 224.918],
  ["M9", 115.718, 226.418],
  ["M9", 115.718, 227.918],
  ["M9", 110.718, 214.418],
  ["M9", 110.718, 215.918],
  ["M9", 110.718, 217.418],
  ["M9", 110.718, 218.918],
  ["M9", 110.718, 220.418],
  ["M9", 110.718, 221.918],
  ["M9", 110.718, 223.418],
  ["M9", 110.718, 224.918],
  ["M9", 110.718, 226.418],
  ["M9", 110.718, 227.918],
  ["M9", 105.718, 214.418],
  ["M9", 105.718, 215.918],
  ["M9", 105.718, 217.418],
  ["M9", 105.718, 218.918],
  ["M9", 105.718, 220.418],
  ["M9", 105.718, 221.918],
  ["M9", 105.718, 223.418],
  ["M9", 105.718, 224.918],
  ["M9", 105.718, 226.418],
  ["M9", 105.718, 227.918],
  ["M9", 115.718, 314.418],
  ["M9", 115.718, 315.918],
  ["M9", 115.718, 317.418],
  ["M9", 115.718, 318.918],
  ["M9", 115.718, 320.418],
  ["M9", 115.718, 321.918],
  ["M9", 115.718, 323.418],
  ["M9", 115.718, 324.918],
  ["M9", 115.718, 326.418],
  ["M9", 115.718, 327.918],
  ["M9", 110.718, 314.418],
  ["M9", 110.718, 315.918],
  ["M9", 110.718, 317.418],
  ["M9", 110.718, 318.918],
  ["M9", 110.718, 320.418],
  ["M9", 110.718, 321.918],
  ["M9", 110.718, 323.418],
  ["M9", 110.718, 324.918],
  ["M9", 110.718, 326.418],
  ["M9", 110.718, 327.918],
  ["M9", 105.718, 314.418],
  ["M9", 105.718, 315.918],
  ["M9", 105.718, 317.418],
  ["M9", 105.718, 318.918],
  ["M9", 105.718, 320.418],
  ["M9", 105.718, 321.918],
  ["M9", 105.718, 323.418],
  ["M9", 105.718, 324.918],
  ["M9", 105.718, 326.418],
  ["M9", 105.718, 327.918],
  ["M9", 165.718, 64.418],
  ["M9", 165.718, 65.918],
  ["M9", 165.718, 67.418],
  ["M9", 165.718, 68.918],
  ["M9", 165.718, 70.418],
  ["M9", 165.718, 71.918],
  ["M9", 165.718, 73.418],
  ["M9", 165.718, 74.918],
  ["M9", 165.718, 76.418],
  ["M9", 165.718, 77.918],
  ["M9", 160.718, 64.418],
  ["M9", 160.718, 65.918],
  ["M9", 160.718, 67.418],
  ["M9", 160.718, 68.918],
  ["M9", 160.718, 70.418],
  ["M9", 160.718, 71.918],
  ["M9", 160.718, 73.418],
  ["M9", 160.718, 74.918],
  ["M9", 160.718, 76.418],
  ["M9", 160.718, 77.918],
  ["M9", 155.718, 64.418],
  ["M9", 155.718, 65.918],
  ["M9", 155.718, 67.418],
  ["M9", 155.718, 68.918],
  ["M9", 155.718, 70.418],
  ["M9", 155.718, 71.918],
  ["M9", 155.718, 73.418],
  ["M9", 155.718, 74.918],
  ["M9", 155.718, 76.418],
  ["M9", 155.718, 77.918],
  ["M9", 165.718, 264.418],
  ["M9", 165.718, 265.918],
  ["M9", 165.718, 267.418],
  ["M9", 165.718, 268.918],
  ["M9", 165.718, 270.418],
  ["M9", 165.718, 271.918],
  ["M9", 165.718, 273.418],
  ["M9", 165.718, 274.918],
  ["M9", 165.718, 276.418],
  ["M9", 165.718, 277.918],
  ["M9", 160.718, 264.418],
  ["M9", 160.718, 265.918],
  ["M9", 160.718, 267.418],
  ["M9", 160.718, 268.918],
  ["M9", 160.718, 270.418],
  ["M9", 160.718, 271.918],
  ["M9", 160.718, 273.418],
  ["M9", 160.718, 274.918],
  ["M9", 160.718, 276.418],
  ["M9", 160.718, 277.918],
  ["M9", 155.718, 264.418],
  ["M9", 155.718, 265.918],
  ["M9", 155.718, 267.418],
  ["M9", 155.718, 268.918],
  ["M9", 155.718, 270.418],
  ["M9", 155.718, 271.918],
  ["M9", 155.718, 273.418],
  ["M9", 155.718, 274.918],
  ["M9", 155.718, 276.418],
  ["M9", 155.718, 277.918],
  ["M9", 215.718, 14.418],
  ["M9", 215.718, 15.918],
  ["M9", 215.718, 17.418],
  ["M9", 215.718, 18.918],
  ["M9", 215.718, 20.418],
  ["M9", 215.718, 21.918],
  ["M9", 215.718, 23.418],
  ["M9", 215.718, 24.918],
  ["M9", 215.718, 26.418],
  ["M9", 215.718, 27.918],
  ["M9", 210.718, 14.418],
  ["M9", 210.718, 15.918],
  ["M9", 210.718, 17.418],
  ["M9", 210.718, 18.918],
  ["M9", 210.718, 20.418],
  ["M9", 210.718, 21.918],
  ["M9", 210.718, 23.418],
  ["M9", 210.718, 24.918],
  ["M9", 210.718, 26.418],
  ["M9", 210.718, 27.918],
  ["M9", 205.718, 14.418],
  ["M9", 205.718, 15.918],
  ["M9", 205.718, 17.418],
  ["M9", 205.718, 18.918],
  ["M9", 205.718, 20.418],
  ["M9", 205.718, 21.918],
  ["M9", 205.718, 23.418],
  ["M9", 205.718, 24.918],
  ["M9", 205.718, 26.418],
  ["M9", 205.718, 27.918],
  ["M9", 215.718, 114.418],
  ["M9", 215.718, 115.918],
  ["M9", 215.718, 117.418],
  ["M9", 215.718, 118.918],
  ["M9", 215.718, 120.418],
  ["M9", 215.718, 121.918],
  ["M9", 215.718, 123.418],
  ["M9", 215.718, 124.918],
  ["M9", 215.718, 126.418],
  ["M9", 215.718, 127.918],
  ["M9", 210.718, 114.418],
  ["M9", 210.718, 115.918],
  ["M9", 210.718, 117.418],
  ["M9", 210.718, 118.918],
  ["M9", 210.718, 120.418],
  ["M9", 210.718, 121.918],
  ["M9", 210.718, 123.418],
  ["M9", 210.718, 124.918],
  ["M9", 210.718, 126.418],
  ["M9", 210.718, 127.918],
  ["M9", 205.718, 114.418],
  ["M9", 205.718, 115.918],
  ["M9", 205.718, 117.418],
  ["M9", 205.718, 118.918],
  ["M9", 205.718, 120.418],
  ["M9", 205.718, 121.918],
  ["M9", 205.718, 123.418],
  ["M9", 205.718, 124.918],
  ["M9", 205.718, 126.418],
  ["M9", 205.718, 127.918],
  ["M9", 215.718, 214.418],
  ["M9", 215.718, 215.918],
  ["M9", 215.718, 217.418],
  ["M9", 215.718, 218.918],
  ["M9", 215.718, 220.418],
  ["M9", 215.718, 221.918],
  ["M9", 215.718, 223.418],
  ["M9", 215.718, 224.918],
  ["M9", 215.718, 226.418],
  ["M9", 215.718, 227.918],
  ["M9", 210.718, 214.418],
  ["M9", 210.718, 215.918],
  ["M9", 210.718, 217.418],
  ["M9", 210.718, 218.918],
  ["M9", 210.718, 220.418],
  ["M9", 210.718, 221.918],
  ["M9", 210.718, 223.418],
  ["M9", 210.718, 224.918],
  ["M9", 210.718, 226.418],
  ["M9", 210.718, 227.918],
  ["M9", 205.718, 214.418],
  ["M9", 205.718, 215.918],
  ["M9", 205.718, 217.418],
  ["M9", 205.718, 218.918],
  ["M9", 205.718, 220.418],
  ["M9", 205.718, 221.918],
  ["M9", 205.718, 223.418],
  ["M9", 205.718, 224.918],
  ["M9", 205.718, 226.418],
  ["M9", 205.718, 227.918],
  ["M9", 215.718, 314.418],
  ["M9", 215.718, 315.918],
  ["M9", 215.718, 317.418],
  ["M9", 215.718, 318.918],
  ["M9", 215.718, 320.418],
  ["M9", 215.718, 321.918],
  ["M9", 215.718, 323.418],
  ["M9", 215.718, 324.918],
  ["M9", 215.718, 326.418],
  ["M9", 215.718, 327.918],
  ["M9", 210.718, 314.418],
  ["M9", 210.718, 315.918],
  ["M9", 210.718, 317.418],
  ["M9", 210.718, 318.918],
  ["M9", 210.718, 320.418],
  ["M9", 210.718, 321.918],
  ["M9", 210.718, 323.418],
  ["M9", 210.718, 324.918],
  ["M9", 210.718, 326.418],
  ["M9", 210.718, 327.918],
  ["M9", 205.718, 314.418],
  ["M9", 205.718, 315.918],
  ["M9", 205.718, 317.418],
  ["M9", 205.718, 318.918],
  ["M9", 205.718, 320.418],
  ["M9", 205.718, 321.918],
  ["M9", 205.718, 323.418],
  ["M9", 205.718, 324.918],
  ["M9", 205.718, 326.418],
  ["M9", 205.718, 327.918],
  ["M9", 265.718, 64.418],
  ["M9", 265.718, 65.918],
  ["M9", 265.718, 67.418],
  ["M9", 265.718, 68.918],
  ["M9", 265.718, 70.418],
  ["M9", 265.718, 71.918],
  ["M9", 265.718, 73.418],
  ["M9", 265.718, 74.918],
  ["M9", 265.718, 76.418],
  ["M9", 265.718, 77.918],
  ["M9", 260.718, 64.418],
  ["M9", 260.718, 65.918],
  ["M9", 260.718, 67.418],
  ["M9", 260.718, 68.918],
  ["M9", 260.718, 70.418],
  ["M9", 260.718, 71.918],
  ["M9", 260.718, 73.418],
  ["M9", 260.718, 74.918],
  ["M9", 260.718, 76.418],
  ["M9", 260.718, 77.918],
  ["M9", 255.718, 64.418],
  ["M9", 255.718, 65.918],
  ["M9", 255.718, 67.418],
  ["M9", 255.718, 68.918],
  ["M9", 255.718, 70.418],
  ["M9", 255.718, 71.918],
  ["M9", 255.718, 73.418],
  ["M9", 255.718, 74.918],
  ["M9", 255.718, 76.418],
  ["M9", 255.718, 77.918],
  ["M9", 265.718, 164.418],
  ["M9", 265.718, 165.918],
  ["M9", 265.718, 167.418],
  ["M9", 265.718, 168.918],
  ["M9", 265.718, 170.418],
  ["M9", 265.718, 171.918],
  ["M9", 265.718, 173.418],
  ["M9", 265.718, 174.918],
  ["M9", 265.718, 176.418],
  ["M9", 265.718, 177.918],
  ["M9", 260.718, 164.418],
  ["M9", 260.718, 165.918],
  ["M9", 260.718, 167.418],
  ["M9", 260.718, 168.918],
  ["M9", 260.718, 170.418],
  ["M9", 260.718, 171.918],
  ["M9", 260.718, 173.418],
  ["M9", 260.718, 174.918],
  ["M9", 260.718, 176.418],
  ["M9", 260.718, 177.918],
  ["M9", 255.718, 164.418],
  ["M9", 255.718, 165.918],
  ["M9", 255.718, 167.418],
  ["M9", 255.718, 168.918],
  ["M9", 255.718, 170.418],
  ["M9", 255.718, 171.918],
  ["M9", 255.718, 173.418],
  ["M9", 255.718, 174.918],
  ["M9", 255.718, 176.418],
  ["M9", 255.718, 177.918],
  ["M9", 265.718, 264.418],
  ["M9", 265.718, 265.918],
  ["M9", 265.718, 267.418],
  ["M9", 265.718, 268.918],
  ["M9", 265.718, 270.418],
  ["M9", 265.718, 271.918],
  ["M9", 265.718, 273.418],
  ["M9", 265.718, 274.918],
  ["M9", 265.718, 276.418],
  ["M9", 265.718, 277.918],
  ["M9", 260.718, 264.418],
  ["M9", 260.718, 265.918],
  ["M9", 260.718, 267.418],
  ["M9", 260.718, 268.918],
  ["M9", 260.718, 270.418],
  ["M9", 260.718, 271.918],
  ["M9", 260.718, 273.418],
  ["M9", 260.718, 274.918],
  ["M9", 260.718, 276.418],
  ["M9", 260.718, 277.918],
  ["M9", 255.718, 264.418],
  ["M9", 255.718, 265.918],
  ["M9", 255.718, 267.418],
  ["M9", 255.718, 268.918],
  ["M9", 255.718, 270.418],
  ["M9", 255.718, 271.918],
  ["M9", 255.718, 273.418],
  ["M9", 255.718, 274.918],
  ["M9", 255.718, 276.418],
  ["M9", 255.718, 277.918],
]
sources.VSS = [
  ["M9", 18.218, 64.418],
  ["M9", 18.218, 65.918],
  ["M9", 18.218, 67.418],
  ["M9", 18.218, 68.918],
  ["M9", 18.218, 70.418],
  ["M9", 18.218, 71.918],
  ["M9", 18.218, 73.418],
  ["M9", 18.218, 74.918],
  ["M9", 18.218, 76.418],
  ["M9", 18.218, 77.918],
  ["M9", 13.218, 64.418],
  ["M9", 13.218, 65.918],
  ["M9", 13.218, 67.418],
  ["M9", 13.218, 68.918],
  ["M9", 13.218, 70.418],
  ["M9", 13.218, 71.918],
  ["M9", 13.218, 73.418],
  ["M9", 13.218, 74.918],
  ["M9", 13.218, 76.418],
  ["M9", 13.218, 77.918],
  ["M9", 8.218, 64.418],
  ["M9", 8.218, 65.918],
  ["M9", 8.218, 67.418],
  ["M9", 8.218, 68.918],
  ["M9", 8.218, 70.418],
  ["M9", 8.218, 71.918],
  ["M9", 8.218, 73.418],
  ["M9", 8.218, 74.918],
  ["M9", 8.218, 76.418],
  ["M9", 8.218, 77.918],
  ["M9", 18.218, 164.418],
  ["M9", 18.218, 165.918],
  ["M9", 18.218, 167.418],
  ["M9", 18.218, 168.918],
  ["M9", 18.218, 170.418],
  ["M9", 18.218, 171.918],
  ["M9", 18.218, 173.418],
  ["M9", 18.218, 174.918],
  ["M9", 18.218, 176.418],
  ["M9", 18.218, 177.918],
  ["M9", 13.218, 164.418],
  ["M9", 13.218, 165.918],
  ["M9", 13.218, 167.418],
  ["M9", 13.218, 168.918],
  ["M9", 13.218, 170.418],
  ["M9", 13.218, 171.918],
  ["M9", 13.218, 173.418],
  ["M9", 13.218, 174.918],
  ["M9", 13.218, 176.418],
  ["M9", 13.218, 177.918],
  ["M9", 8.218, 164.418],
  ["M9", 8.218, 165.918],
  ["M9", 8.218, 167.418],
  ["M9", 8.218, 168.918],
  ["M9", 8.218, 170.418],
  ["M9", 8.218, 171.918],
  ["M9", 8.218, 173.418],
  ["M9", 8.218, 174.918],
  ["M9", 8.218, 176.418],
  ["M9", 8.218, 177.918],
  ["M9", 18.218, 264.418],
  ["M9", 18.218, 265.918],
  ["M9", 18.218, 267.418],
  ["M9", 18.218, 268.918],
  ["M9", 18.218, 270.418],
  ["M9", 18.218, 271.918],
  ["M9", 18.218, 273.418],
  ["M9", 18.218, 274.918],
  ["M9", 18.218, 276.418],
  ["M9", 18.218, 277.918],
  ["M9", 13.218, 264.418],
  ["M9", 13.218, 265.918],
  ["M9", 13.218, 267.418],
  ["M9", 13.218, 268.918],
  ["M9", 13.218, 270.418],
  ["M9", 13.218, 271.918],
  ["M9", 13.218, 273.418],
  ["M9", 13.218, 274.918],
  ["M9", 13.218, 276.418],
  ["M9", 13.218, 277.918],
  ["M9", 8.218, 264.418],
  ["M9", 8.218, 265.918],
  ["M9", 8.218, 267.418],
  ["M9", 8.218, 268.918],
  ["M9", 8.218, 270.418],
  ["M9", 8.218, 271.918],
  ["M9", 8.218, 273.418],
  ["M9", 8.218, 274.918],
  ["M9", 8.218, 276.418],
  ["M9", 8.218, 277.918],
  ["M9", 68.218, 14.418],
  ["M9", 68.218, 15.918],
  ["M9", 68.218, 17.418],
  ["M9", 68.218, 18.918],
  ["M9", 68.218, 20.418],
  ["M9", 68.218, 21.918],
  ["M9", 68.218, 23.418],
  ["M9", 68.218, 24.918],
  ["M9", 68.218, 26.418],
  ["M9", 68.218, 27.918],
  ["M9", 63.218, 14.418],
  ["M9", 63.218, 15.918],
  ["M9", 63.218, 17.418],
  ["M9", 63.218, 18.918],
  ["M9", 63.218, 20.418],
  ["M9", 63.218, 21.918],
  ["M9", 63.218, 23.418],
  ["M9", 63.218, 24.918],
  ["M9", 63.218, 26.418],
  ["M9", 63.218, 27.918],
  ["M9", 58.218, 14.418],
  ["M9", 58.218, 15.918],
  ["M9", 58.218, 17.418],
  ["M9", 58.218, 18.918],
  ["M9", 58.218, 20.418],
  ["M9", 58.218, 21.918],
  ["M9", 58.218, 23.418],
  ["M9", 58.218, 24.918],
  ["M9", 58.218, 26.418],
  ["M9", 58.218, 27.918],
  ["M9", 68.218, 114.418],
  ["M9", 68.218, 115.918],
  ["M9", 68.218, 117.418],
  ["M9", 68.218, 118.918],
  ["M9", 68.218, 120.418],
  ["M9", 68.218, 121.918],
  ["M9", 68.218, 123.418],
  ["M9", 68.218, 124.918],
  ["M9", 68.218, 126.418],
  ["M9", 68.218, 127.918],
  ["M9", 63.218, 114.418],
  ["M9", 63.218, 115.918],
  ["M9", 63.218, 117.418],
  ["M9", 63.218, 118.918],
  ["M9", 63.218, 120.418],
  ["M9", 63.218, 121.918],
  ["M9", 63.218, 123.418],
  ["M9", 63.218, 124.918],
  ["M9", 63.218, 126.418],
  ["M9", 63.218, 127.918],
  ["M9", 58.218, 114.418],
  ["M9", 58.218, 115.918],
  ["M9", 58.218, 117.418],
  ["M9", 58.218, 118.918],
  ["M9", 58.218, 120.418],
  ["M9", 58.218, 121.918],
  ["M9", 58.218, 123.418],
  ["M9", 58.218, 124.918],
  ["M9", 58.218, 126.418],
  ["M9", 58.218, 127.918],
  ["M9", 68.218, 214.418],
  ["M9", 68.218, 215.918],
  ["M9", 68.218, 217.418],
  ["M9", 68.218, 218.918],
  ["M9", 68.218, 220.418],
  ["M9", 68.218, 221.918],
  ["M9", 68.218, 223.418],
  ["M9", 68.218, 224.918],
  ["M9", 68.218, 226.418],
  ["M9", 68.218, 227.918],
  ["M9", 63.218, 214.418],
  ["M9", 63.218, 215.918],
  ["M9", 63.218, 217.418],
  ["M9", 63.218, 218.918],
  ["M9", 63.218, 220.418],
  ["M9", 63.218, 221.918],
  ["M9", 63.218, 223.418],
  ["M9", 63.218, 224.918],
  ["M9", 63.218, 226.418],
  ["M9", 63.218, 227.918],
  ["M9", 58.218, 214.418],
  ["M9", 58.218, 215.918],
  ["M9", 58.218, 217.418],
  ["M9", 58.218, 218.918],
  ["M9", 58.218, 220.418],
  ["M9", 58.218, 221.918],
  ["M9", 58.218, 223.418],
  ["M9", 58.218, 224.918],
  ["M9", 58.218, 226.418],
  ["M9", 58.218, 227.918],
  ["M9", 68.218, 314.418],
  ["M9", 68.218, 315.918],
  ["M9", 68.218, 317.418],
  ["M9", 68.218, 318.918],
  ["M9", 68.218, 320.418],
  ["M9", 68.218, 321.918],
  ["M9", 68.218, 323.418],
  ["M9", 68.218, 324.918],
  ["M9", 68.218, 326.418],
  ["M9", 68.218, 327.918],
  ["M9", 63.218, 314.418],
  ["M9", 63.218, 315.918],
  ["M9", 63.218, 317.418],
  ["M9", 63.218, 318.918],
  ["M9", 63.218, 320.418],
  ["M9", 63.218, 321.918],
  ["M9", 63.218, 323.418],
  ["M9", 63.218, 324.918],
  ["M9", 63.218, 326.418],
  ["M9", 63.218, 327.918],
  ["M9", 58.218, 314.418],
  ["M9", 58.218, 315.918],
  ["M9", 58.218, 317.418],
  ["M9", 58.218, 318.918],
  ["M9", 58.218, 320.418],
  ["M9", 58.218, 321.918],
  ["M9", 58.218, 323.418],
  ["M9", 58.218, 324.918],
  ["M9", 58.218, 326.418],
  ["M9", 58.218, 327.918],
  ["M9", 118.218, 64.418],
  ["M9", 118.218, 65.918],
  ["M9", 118.218, 67.418],
  ["M9", 118.218, 68.918],
  ["M9", 118.218, 70.418],
  ["M9", 118.218, 71.918],
  ["M9", 118.218, 73.418],
  ["M9", 118.218, 74.918],
  ["M9", 118.218, 76.418],
  ["M9", 118.218, 77.918],
  ["M9", 113.218, 64.418],
  ["M9", 113.218, 65.918],
  ["M9", 113.218, 67.418],
  ["M9", 113.218, 68.918],
  ["M9", 113.218, 70.418],
  ["M9", 113.218, 71.918],
  ["M9", 113.218, 73.418],
  ["M9", 113.218, 74.918],
  ["M9", 113.218, 76.418],
  ["M9", 113.218, 77.918],
  ["M9", 108.218, 64.418],
  ["M9", 108.218, 65.918],
  ["M9", 108.218, 67.418],
  ["M9", 108.218, 68.918],
  ["M9", 108.218, 70.418],
  ["M9", 108.218, 71.918],
  ["M9", 108.218, 73.418],
  ["M9", 108.218, 74.918],
  ["M9", 108.218, 76.418],
  ["M9", 108.218, 77.918],
  ["M9", 118.218, 264.418],
  ["M9", 118.218, 265.918],
  ["M9", 118.218, 267.418],
  ["M9", 118.218, 268.918],
  ["M9", 118.218, 270.418],
  ["M9", 118.218, 271.918],
  ["M9", 118.218, 273.418],
  ["M9", 118.218, 274.918],
  ["M9", 118.218, 276.418],
  ["M9", 118.218, 277.918],
  ["M9", 113.218, 264.418],
  ["M9", 113.218, 265.918],
  ["M9", 113.218, 267.418],
  ["M9", 113.218, 268.918],
  ["M9", 113.218, 270.418],
  ["M9", 113.218, 271.918],
  ["M9", 113.218, 273.418],
  ["M9", 113.218, 274.918],
  ["M9", 113.218, 276.418],
  ["M9", 113.218, 277.918],
  ["M9", 108.218, 264.418],
  ["M9", 108.218, 265.918],
  ["M9", 108.218, 267.418],
  ["M9", 108.218, 268.918],
  ["M9", 108.218, 270.418],
  ["M9", 108.218, 271.918],
  ["M9", 108.218, 273.418],
  ["M9", 108.218, 274.918],
  ["M9", 108.218, 276.418],
  ["M9", 108.218, 277.918],
  ["M9", 168.218, 14.418],
  ["M9", 168.218, 15.918],
  ["M9", 168.218, 17.418],
  ["M9", 168.218, 18.918],
  ["M9", 168.218, 20.418],
  ["M9", 168.218, 21.918],
  ["M9", 168.218, 23.418],
  ["M9", 168.218, 24.918],
  ["M9", 168.218, 26.418],
  ["M9", 168.218, 27.918],
  ["M9", 163.218, 14.418],
  ["M9", 163.218, 15.918],
  ["M9", 163.218, 17.418],
  ["M9", 163.218, 18.918],
  ["M9", 163.218, 20.418],
  ["M9", 163.218, 21.918],
  ["M9", 163.218, 23.418],
  ["M9", 163.218, 24.918],
  ["M9", 163.218, 26.418],
  ["M9", 163.218, 27.918],
  ["M9", 158.218, 14.418],
  ["M9", 158.218, 15.918],
  ["M9", 158.218, 17.418],
  ["M9", 158.218, 18.918],
  ["M9", 158.218, 20.418],
  ["M9", 158.218, 21.918],
  ["M9", 158.218, 23.418],
  ["M9", 158.218, 24.918],
  ["M9", 158.218, 26.418],
  ["M9", 158.218, 27.918],
  ["M9", 168.218, 114.418],
  ["M9", 168.218, 115.918],
  ["M9", 168.218, 117.418],
  ["M9", 168.218, 118.918],
  ["M9", 168.218, 120.418],
  ["M9", 168.218, 121.918],
  ["M9", 168.218, 123.418],
  ["M9", 168.218, 124.918],
  ["M9", 168.218, 126.418],
  ["M9", 168.218, 127.918],
  ["M9", 163.218, 114.418],
  ["M9", 163.218, 115.918],
  ["M9", 163.218, 117.418],
  ["M9", 163.218, 118.918],
  ["M9", 163.218, 120.418],
  ["M9", 163.218, 121.918],
  ["M9", 163.218, 123.418],
  ["M9", 163.218, 124.918],
  ["M9", 163.218, 126.418],
  ["M9", 163.218, 127.918],
  ["M9", 158.218, 114.418],
  ["M9", 158.218, 115.918],
  ["M9", 158.218, 117.418],
  ["M9", 158.218, 118.918],
  ["M9", 158.218, 120.418],
  ["M9", 158.218, 121.918],
  ["M9", 158.218, 123.418],
  ["M9", 158.218, 124.918],
  ["M9", 158.218, 126.418],
  ["M9", 158.218, 127.918],
  ["M9", 168.218, 214.418],
  ["M9", 168.218, 215.918],
  ["M9", 168.218, 217.418],
  ["M9", 168.218, 218.918],
  ["M9", 168.218, 220.418],
  ["M9", 168.218, 221.918],
  ["M9", 168.218, 223.418],
  ["M9", 168.218, 224.918],
  ["M9", 168.218, 226.418],
  ["M9", 168.218, 227.918],
  ["M9", 163.218, 214.418],
  ["M9", 163.218, 215.918],
  ["M9", 163.218, 217.418],
  ["M9", 163.218, 218.918],
  ["M9", 163.218, 220.418],
  ["M9", 163.218, 221.918],
  ["M9", 163.218, 223.418],
  ["M9", 163.218, 224.918],
  ["M9", 163.218, 226.418],
  ["M9", 163.218, 227.918],
  ["M9", 158.218, 214.418],
  ["M9", 158.218, 215.918],
  ["M9", 158.218, 217.418],
  ["M9", 158.218, 218.918],
  ["M9", 158.218, 220.418],
  ["M9", 158.218, 221.918],
  ["M9", 158.218, 223.418],
  ["M9", 158.218, 224.918],
  ["M9", 158.218, 226.418],
  ["M9", 158.218, 227.918],
  ["M9", 168.218, 314.418],
  ["M9", 168.218, 315.918],
  ["M9", 168.218, 317.418],
  ["M9", 168.218, 318.918],
  ["M9", 168.218, 320.418],
  ["M9", 168.218, 321.918],
  ["M9", 168.218, 323.418],
  ["M9", 168.218, 324.918],
  ["M9", 168.218, 326.418],
  ["M9", 168.218, 327.918],
  ["M9", 163.218, 314.418],
  ["M9", 163.218, 315.918],
  ["M9", 163.218, 317.418],
  ["M9", 163.218, 318.918],
  ["M9", 163.218, 320.418],
  ["M9", 163.218, 321.918],
  ["M9", 163.218, 323.418],
  ["M9", 163.218, 324.918],
  ["M9", 163.218, 326.418],
  ["M9", 163.218, 327.918],
  ["M9", 158.218, 314.418],
  ["M9", 158.218, 315.918],
  ["M9", 158.218, 317.418],
  ["M9", 158.218, 318.918],
  ["M9", 158.218, 320.418],
  ["M9", 158.218, 321.918],
  ["M9", 158.218, 323.418],
  ["M9", 158.218, 324.918],
  ["M9", 158.218, 326.418],
  ["M9", 158.218, 327.918],
  ["M9", 218.218, 64.418],
  ["M9", 218.218, 65.918],
  ["M9", 218.218, 67.418],
  ["M9", 218.218, 68.918],
  ["M9", 218.218, 70.418],
  ["M9", 218.218, 71.918],
  ["M9", 218.218, 73.418],
  ["M9", 218.218, 74.918],
  ["M9", 218.218, 76.418],
  ["M9", 218.218, 77.918],
  ["M9", 213.218, 64.418],
  ["M9", 213.218, 65.918],
  ["M9", 213.218, 67.418],
  ["M9", 213.218, 68.918],
  ["M9", 213.218, 70.418],
  ["M9", 213.218, 71.918],
  ["M9", 213.218, 73.418],
  ["M9", 213.218, 74.918],
  ["M9", 213.218, 76.418],
  ["M9", 213.218, 77.918],
  ["M9", 208.218, 64.418],
  ["M9", 208.218, 65.918],
  ["M9", 208.218, 67.418],
  ["M9", 208.218, 68.918],
  ["M9", 208.218, 70.418],
  ["M9", 208.218, 71.918],
  ["M9", 208.218, 73.418],
  ["M9", 208.218, 74.918],
  ["M9", 208.218, 76.418],
  ["M9", 208.218, 77.918],
  ["M9", 218.218, 164.418],
  ["M9", 218.218, 165.918],
  ["M9", 218.218, 167.418],
  ["M9", 218.218, 168.918],
  ["M9", 218.218, 170.418],
  ["M9", 218.218, 171.918],
  ["M9", 218.218, 173.418],
  ["M9", 218.218, 174.918],
  ["M9", 218.218, 176.418],
  ["M9", 218.218, 177.918],
  ["M9", 213.218, 164.418],
  ["M9", 213.218, 165.918],
  ["M9", 213.218, 167.418],
  ["M9", 213.218, 168.918],
  ["M9", 213.218, 170.418],
  ["M9", 213.218, 171.918],
  ["M9", 213.218, 173.418],
  ["M9", 213.218, 174.918],
  ["M9", 213.218, 176.418],
  ["M9", 213.218, 177.918],
  ["M9", 208.218, 164.418],
  ["M9", 208.218, 165.918],
  ["M9", 208.218, 167.418],
  ["M9", 208.218, 168.918],
  ["M9", 208.218, 170.418],
  ["M9", 208.218, 171.918],
  ["M9", 208.218, 173.418],
  ["M9", 208.218, 174.918],
  ["M9", 208.218, 176.418],
  ["M9", 208.218, 177.918],
  ["M9", 218.218, 264.418],
  ["M9", 218.218, 265.918],
  ["M9", 218.218, 267.418],
  ["M9", 218.218, 268.918],
  ["M9", 218.218, 270.418],
  ["M9", 218.218, 271.918],
  ["M9", 218.218, 273.418],
  ["M9", 218.218, 274.918],
  ["M9", 218.218, 276.418],
  ["M9", 218.218, 277.918],
  ["M9", 213.218, 264.418],
  ["M9", 213.218, 265.918],
  ["M9", 213.218, 267.418],
  ["M9", 213.218, 268.918],
  ["M9", 213.218, 270.418],
  ["M9", 213.218, 271.918],
  ["M9", 213.218, 273.418],
  ["M9", 213.218, 274.918],
  ["M9", 213.218, 276.418],
  ["M9", 213.218, 277.918],
  ["M9", 208.218, 264.418],
  ["M9", 208.218, 265.918],
  ["M9", 208.218, 267.418],
  ["M9", 208.218, 268.918],
  ["M9", 208.218, 270.418],
  ["M9", 208.218, 271.918],
  ["M9", 208.218, 273.418],
  ["M9", 208.218, 274.918],
  ["M9", 208.218, 276.418],
  ["M9", 208.218, 277.918],
  ["M9", 268.218, 14.418],
  ["M9", 268.218, 15.918],
  ["M9", 268.218, 17.418],
  ["M9", 268.218, 18.918],
  ["M9", 268.218, 20.418],
  ["M9", 268.218, 21.918],
  ["M9", 268.218, 23.418],
  ["M9", 268.218, 24.918],
  ["M9", 268.218, 26.418],
  ["M9", 268.218, 27.918],
  ["M9", 263.218, 14.418],
  ["M9", 263.218, 15.918],
  ["M9", 263.218, 17.418],
  ["M9", 263.218, 18.918],
  ["M9", 263.218, 20.418],
  ["M9", 263.218, 21.918],
  ["M9", 263.218, 23.418],
  ["M9", 263.218, 24.918],
  ["M9", 263.218, 26.418],
  ["M9", 263.218, 27.918],
  ["M9", 258.218, 14.418],
  ["M9", 258.218, 15.918],
  ["M9", 258.218, 17.418],
  ["M9", 258.218, 18.918],
  ["M9", 258.218, 20.418],
  ["M9", 258.218, 21.918],
  ["M9", 258.218, 23.418],
  ["M9", 258.218, 24.918],
  ["M9", 258.218, 26.418],
  ["M9", 258.218, 27.918],
  ["M9", 268.218, 114.418],
  ["M9", 268.218, 115.918],
  ["M9", 268.218, 117.418],
  ["M9", 268.218, 118.918],
  ["M9", 268.218, 120.418],
  ["M9", 268.218, 121.918],
  ["M9", 268.218, 123.418],
  ["M9", 268.218, 124.918],
  ["M9", 268.218, 126.418],
  ["M9", 268.218, 127.918],
  ["M9", 263.218, 114.418],
  ["M9", 263.218, 115.918],
  ["M9", 263.218, 117.418],
  ["M9", 263.218, 118.918],
  ["M9", 263.218, 120.418],
  ["M9", 263.218, 121.918],
  ["M9", 263.218, 123.418],
  ["M9", 263.218, 124.918],
  ["M9", 263.218, 126.418],
  ["M9", 263.218, 127.918],
  ["M9", 258.218, 114.418],
  ["M9", 258.218, 115.918],
  ["M9", 258.218, 117.418],
  ["M9", 258.218, 118.918],
  ["M9", 258.218, 120.418],
  ["M9", 258.218, 121.918],
  ["M9", 258.218, 123.418],
  ["M9", 258.218, 124.918],
  ["M9", 258.218, 126.418],
  ["M9", 258.218, 127.918],
  ["M9", 268.218, 214.418],
  ["M9", 268.218, 215.918],
  ["M9", 268.218, 217.418],
  ["M9", 268.218, 218.918],
  ["M9", 268.218, 220.418],
  ["M9", 268.218, 221.918],
  ["M9", 268.218, 223.418],
  ["M9", 268.218, 224.918],
  ["M9", 268.218, 226.418],
  ["M9", 268.218, 227.918],
  ["M9", 263.218, 214.418],
  ["M9", 263.218, 215.918],
  ["M9", 263.218, 217.418],
  ["M9", 263.218, 218.918],
  ["M9", 263.218, 220.418],
  ["M9", 263.218, 221.918],
  ["M9", 263.218, 223.418],
  ["M9", 263.218, 224.918],
  ["M9", 263.218, 226.418],
  ["M9", 263.218, 227.918],
  ["M9", 258.218, 214.418],
  ["M9", 258.218, 215.918],
  ["M9", 258.218, 217.418],
  ["M9", 258.218, 218.918],
  ["M9", 258.218, 220.418],
  ["M9", 258.218, 221.918],
  ["M9", 258.218, 223.418],
  ["M9", 258.218, 224.918],
  ["M9", 258.218, 226.418],
  ["M9", 258.218, 227.918],
  ["M9", 268.218, 314.418],
  ["M9", 268.218, 315.918],
  ["M9", 268.218, 317.418],
  ["M9", 268.218, 318.918],
  ["M9", 268.218, 320.418],
  ["M9", 268.218, 321.918],
  ["M9", 268.218, 323.418],
  ["M9", 268.218, 324.918],
  ["M9", 268.218, 326.418],
  ["M9", 268.218, 327.918],
  ["M9", 263.218, 314.418],
  ["M9", 263.218, 315.918],
  ["M9", 263.218, 317.418],
  ["M9", 263.218, 318.918],
  ["M9", 263.218, 320.418],
  ["M9", 263.218, 321.918],
  ["M9", 263.218, 323.418],
  ["M9", 263.218, 324.918],
  ["M9", 263.218, 326.418],
  ["M9", 263.218, 327.918],
  ["M9", 258.218, 314.418],
  ["M9", 258.218, 315.918],
  ["M9", 258.218, 317.418],
  ["M9", 258.218, 318.918],
  ["M9", 258.218, 320.418],
  ["M9", 258.218, 321.918],
  ["M9", 258.218, 323.418],
  ["M9", 258.218, 324.918],
  ["M9", 258.218, 326.418],
  ["M9", 258.218, 327.918],
]
sources.VDD_PLL = [
  ["M9", 105.718, 164.418],
  ["M9", 105.718, 165.918],
  ["M9", 105.718, 167.418],
  ["M9", 105.718, 168.918],
  ["M9", 105.718, 170.418],
  ["M9", 105.718, 171.918],
  ["M9", 105.718, 173.418],
  ["M9", 105.718, 174.918],
  ["M9", 105.718, 176.418],
  ["M9", 105.718, 177.918],
  ["M9", 108.218, 164.418],
  ["M9", 108.218, 165.918],
  ["M9", 108.218, 167.418],
  ["M9", 108.218, 168.918],
  ["M9", 108.218, 170.418],
  ["M9", 108.218, 171.918],
  ["M9", 108.218, 173.418],
  ["M9", 108.218, 174.918],
  ["M9", 108.218, 176.418],
  ["M9", 108.218, 177.918],
  ["M9", 110.718, 164.418],
  ["M9", 110.718, 165.918],
  ["M9", 110.718, 167.418],
  ["M9", 110.718, 168.918],
  ["M9", 110.718, 170.418],
  ["M9", 110.718, 171.918],
  ["M9", 110.718, 173.418],
  ["M9", 110.718, 174.918],
  ["M9", 110.718, 176.418],
  ["M9", 110.718, 177.918],
  ["M9", 113.218, 164.418],
  ["M9", 113.218, 165.918],
  ["M9", 113.218, 167.418],
  ["M9", 113.218, 168.918],
  ["M9", 113.218, 170.418],
  ["M9", 113.218, 171.918],
  ["M9", 113.218, 173.418],
  ["M9", 113.218, 174.918],
  ["M9", 113.218, 176.418],
  ["M9", 113.218, 177.918],
  ["M9", 115.718, 164.418],
  ["M9", 115.718, 165.918],
  ["M9", 115.718, 167.418],
  ["M9", 115.718, 168.918],
  ["M9", 115.718, 170.418],
  ["M9", 115.718, 171.918],
  ["M9", 115.718, 173.418],
  ["M9", 115.718, 174.918],
  ["M9", 115.718, 176.418],
  ["M9", 115.718, 177.918],
  ["M9", 118.218, 164.418],
  ["M9", 118.218, 165.918],
  ["M9", 118.218, 167.418],
  ["M9", 118.218, 168.918],
  ["M9", 118.218, 170.418],
  ["M9", 118.218, 171.918],
  ["M9", 118.218, 173.418],
  ["M9", 118.218, 174.918],
  ["M9", 118.218, 176.418],
  ["M9", 118.218, 177.918],
  ["M9", 155.718, 164.418],
  ["M9", 155.718, 165.918],
  ["M9", 155.718, 167.418],
  ["M9", 155.718, 168.918],
  ["M9", 155.718, 170.418],
  ["M9", 155.718, 171.918],
  ["M9", 155.718, 173.418],
  ["M9", 155.718, 174.918],
  ["M9", 155.718, 176.418],
  ["M9", 155.718, 177.918],
  ["M9", 158.218, 164.418],
  ["M9", 158.218, 165.918],
  ["M9", 158.218, 167.418],
  ["M9", 158.218, 168.918],
  ["M9", 158.218, 170.418],
  ["M9", 158.218, 171.918],
  ["M9", 158.218, 173.418],
  ["M9", 158.218, 174.918],
  ["M9", 158.218, 176.418],
  ["M9", 158.218, 177.918],
  ["M9", 160.718, 164.418],
  ["M9", 160.718, 165.918],
  ["M9", 160.718, 167.418],
  ["M9", 160.718, 168.918],
  ["M9", 160.718, 170.418],
  ["M9", 160.718, 171.918],
  ["M9", 160.718, 173.418],
  ["M9", 160.718, 174.918],
  ["M9", 160.718, 176.418],
  ["M9", 160.718, 177.918],
  ["M9", 163.218, 164.418],
  ["M9", 163.218, 165.918],
  ["M9", 163.218, 167.418],
  ["M9", 163.218, 168.918],
  ["M9", 163.218, 170.418],
  ["M9", 163.218, 171.918],
  ["M9", 163.218, 173.418],
  ["M9", 163.218, 174.918],
  ["M9", 163.218, 176.418],
  ["M9", 163.218, 177.918],
  ["M9", 165.718, 164.418],
  ["M9", 165.718, 165.918],
  ["M9", 165.718, 167.418],
  ["M9", 165.718, 168.918],
  ["M9", 165.718, 170.418],
  ["M9", 165.718, 171.918],
  ["M9", 165.718, 173.418],
  ["M9", 165.718, 174.918],
  ["M9", 165.718, 176.418],
  ["M9", 165.718, 177.918],
  ["M9", 168.218, 164.418],
  ["M9", 168.218, 165.918],
  ["M9", 168.218, 167.418],
  ["M9", 168.218, 168.918],
  ["M9", 168.218, 170.418],
  ["M9", 168.218, 171.918],
  ["M9", 168.218, 173.418],
  ["M9", 168.218, 174.918],
  ["M9", 168.218, 176.418],
  ["M9", 168.218, 177.918],
]
