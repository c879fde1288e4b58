# the compact derivative: revision B0's design in the smaller outline that the bump lattice sets, around its own partition
include = "signoff/pigfish_arb_compact.limits.toml"
design = "compact/pigfish_arb.json"
patience = 3

[files]
synth = "build/compact/pigfish_arb/1_synth.v"
def = "build/compact/pigfish_arb/final.def"
gds = "build/compact/pigfish_arb/final.gds"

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
model = ["build/compact/src/models/quadrant_pll_model.sv"]

[[macro]]
name = "input_scheduler"
lef = "build/compact/input_scheduler/views/input_scheduler.lef"
gds = "build/compact/input_scheduler/final.gds"
lib = { slow = "build/compact/input_scheduler/views/input_scheduler_ss.lib", typical = "build/compact/input_scheduler/views/input_scheduler_tt.lib", fast = "build/compact/input_scheduler/views/input_scheduler_ff.lib" }
report = "build/signoff/input_scheduler_compact/report.json"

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
  ["M9", 11.830, 5.778],
  ["M9", 11.830, 7.278],
  ["M9", 11.830, 8.778],
  ["M9", 11.830, 10.278],
  ["M9", 11.830, 11.778],
  ["M9", 11.830, 13.278],
  ["M9", 11.830, 14.778],
  ["M9", 11.830, 16.278],
  ["M9", 11.830, 17.778],
  ["M9", 11.830, 19.278],
  ["M9", 6.830, 5.778],
  ["M9", 6.830, 7.278],
  ["M9", 6.830, 8.778],
  ["M9", 6.830, 10.278],
  ["M9", 6.830, 11.778],
  ["M9", 6.830, 13.278],
  ["M9", 6.830, 14.778],
  ["M9", 6.830, 16.278],
  ["M9", 6.830, 17.778],
  ["M9", 6.830, 19.278],
  ["M9", 1.830, 5.778],
  ["M9", 1.830, 7.278],
  ["M9", 1.830, 8.778],
  ["M9", 1.830, 10.278],
  ["M9", 1.830, 11.778],
  ["M9", 1.830, 13.278],
  ["M9", 1.830, 14.778],
  ["M9", 1.830, 16.278],
  ["M9", 1.830, 17.778],
  ["M9", 1.830, 19.278],
  ["M9", 11.830, 105.778],
  ["M9", 11.830, 107.278],
  ["M9", 11.830, 108.778],
  ["M9", 11.830, 110.278],
  ["M9", 11.830, 111.778],
  ["M9", 11.830, 113.278],
  ["M9", 11.830, 114.778],
  ["M9", 11.830, 116.278],
  ["M9", 11.830, 117.778],
  ["M9", 11.830, 119.278],
  ["M9", 6.830, 105.778],
  ["M9", 6.830, 107.278],
  ["M9", 6.830, 108.778],
  ["M9", 6.830, 110.278],
  ["M9", 6.830, 111.778],
  ["M9", 6.830, 113.278],
  ["M9", 6.830, 114.778],
  ["M9", 6.830, 116.278],
  ["M9", 6.830, 117.778],
  ["M9", 6.830, 119.278],
  ["M9", 1.830, 105.778],
  ["M9", 1.830, 107.278],
  ["M9", 1.830, 108.778],
  ["M9", 1.830, 110.278],
  ["M9", 1.830, 111.778],
  ["M9", 1.830, 113.278],
  ["M9", 1.830, 114.778],
  ["M9", 1.830, 116.278],
  ["M9", 1.830, 117.778],
  ["M9", 1.830, 119.278],
  ["M9", 11.830, 205.778],
  ["M9", 11.830, 207.278],
  ["M9", 11.830, 208.778],
  ["M9", 11.830, 210.278],
  ["M9", 11.830, 211.778],
  ["M9", 11.830, 213.278],
  ["M9", 11.830, 214.778],
  ["M9", 11.830, 216.278],
  ["M9", 11.830, 217.778],
  ["M9", 11.830, 219.278],
  ["M9", 6.830, 205.778],
  ["M9", 6.830, 207.278],
  ["M9", 6.830, 208.778],
  ["M9", 6.830, 210.278],
  ["M9", 6.830, 211.778],
  ["M9", 6.830, 213.278],
  ["M9", 6.830, 214.778],
  ["M9", 6.830, 216.278],
  ["M9", 6.830, 217.778],
  ["M9", 6.830, 219.278],
  ["M9", 1.830, 205.778],
  ["M9", 1.830, 207.278],
  ["M9", 1.830, 208.778],
  ["M9", 1.830, 210.278],
  ["M9", 1.830, 211.778],
  ["M9", 1.830, 213.278],
  ["M9", 1.830, 214.778],
  ["M9", 1.830, 216.278],
  ["M9", 1.830, 217.778],
  ["M9", 1.830, 219.278],
  ["M9", 11.830, 305.778],
  ["M9", 11.830, 307.278],
  ["M9", 11.830, 308.778],
  ["M9", 11.830, 310.278],
  ["M9", 11.830, 311.778],
  ["M9", 11.830, 313.278],
  ["M9", 11.830, 314.778],
  ["M9", 11.830, 316.278],
  ["M9", 11.830, 317.778],
  ["M9", 11.830, 319.278],
  ["M9", 6.830, 305.778],
  ["M9", 6.830, 307.278],
  ["M9", 6.830, 308.778],
  ["M9", 6.830, 310.278],
  ["M9", 6.830, 311.778],
  ["M9", 6.830, 313.278],
  ["M9", 6.830, 314.778],
  ["M9", 6.830, 316.278],
  ["M9", 6.830, 317.778],
  ["M9", 6.830, 319.278],
  ["M9", 1.830, 305.778],
  ["M9", 1.830, 307.278],
  ["M9", 1.830, 308.778],
  ["M9", 1.830, 310.278],
  ["M9", 1.830, 311.778],
  ["M9", 1.830, 313.278],
  ["M9", 1.830, 314.778],
  ["M9", 1.830, 316.278],
  ["M9", 1.830, 317.778],
  ["M9", 1.830, 319.278],
  ["M9", 61.830, 55.778],
  ["M9", 61.830, 57.278],
  ["M9", 61.830, 58.778],
  ["M9", 61.830, 60.278],
  ["M9", 61.830, 61.778],
  ["M9", 61.830, 63.278],
  ["M9", 61.830, 64.778],
  ["M9", 61.830, 66.278],
  ["M9", 61.830, 67.778],
  ["M9", 61.830, 69.278],
  ["M9", 56.830, 55.778],
  ["M9", 56.830, 57.278],
  ["M9", 56.830, 58.778],
  ["M9", 56.830, 60.278],
  ["M9", 56.830, 61.778],
  ["M9", 56.830, 63.278],
  ["M9", 56.830, 64.778],
  ["M9", 56.830, 66.278],
  ["M9", 56.830, 67.778],
  ["M9", 56.830, 69.278],
  ["M9", 51.830, 55.778],
  ["M9", 51.830, 57.278],
  ["M9", 51.830, 58.778],
  ["M9", 51.830, 60.278],
  ["M9", 51.830, 61.778],
  ["M9", 51.830, 63.278],
  ["M9", 51.830, 64.778],
  ["M9", 51.830, 66.278],
  ["M9", 51.830, 67.778],
  ["M9", 51.830, 69.278],
  ["M9", 61.830, 155.778],
  ["M9", 61.830, 157.278],
  ["M9", 61.830, 158.778],
  ["M9", 61.830, 160.278],
  ["M9", 61.830, 161.778],
  ["M9", 61.830, 163.278],
  ["M9", 61.830, 164.778],
  ["M9", 61.830, 166.278],
  ["M9", 61.830, 167.778],
  ["M9", 61.830, 169.278],
  ["M9", 56.830, 155.778],
  ["M9", 56.830, 157.278],
  ["M9", 56.830, 158.778],
  ["M9", 56.830, 160.278],
  ["M9", 56.830, 161.778],
  ["M9", 56.830, 163.278],
  ["M9", 56.830, 164.778],
  ["M9", 56.830, 166.278],
  ["M9", 56.830, 167.778],
  ["M9", 56.830, 169.278],
  ["M9", 51.830, 155.778],
  ["M9", 51.830, 157.278],
  ["M9", 51.830, 158.778],
  ["M9", 51.830, 160.278],
  ["M9", 51.830, 161.778],
  ["M9", 51.830, 163.278],
  ["M9", 51.830, 164.778],
  ["M9", 51.830, 166.278],
  ["M9", 51.830, 167.778],
  ["M9", 51.830, 169.278],
  ["M9", 61.830, 255.778],
  ["M9", 61.830, 257.278],
  ["M9", 61.830, 258.778],
  ["M9", 61.830, 260.278],
  ["M9", 61.830, 261.778],
  ["M9", 61.830, 263.278],
  ["M9", 61.830, 264.778],
  ["M9", 61.830, 266.278],
  ["M9", 61.830, 267.778],
  ["M9", 61.830, 269.278],
  ["M9", 56.830, 255.778],
  ["M9", 56.830, 257.278],
  ["M9", 56.830, 258.778],
  ["M9", 56.830, 260.278],
  ["M9", 56.830, 261.778],
  ["M9", 56.830, 263.278],
  ["M9", 56.830, 264.778],
  ["M9", 56.830, 266.278],
  ["M9", 56.830, 267.778],
  ["M9", 56.830, 269.278],
  ["M9", 51.830, 255.778],
  ["M9", 51.830, 257.278],
  ["M9", 51.830, 258.778],
  ["M9", 51.830, 260.278],
  ["M9", 51.830, 261.778],
  ["M9", 51.830, 263.278],
  ["M9", 51.830, 264.778],
  ["M9", 51.830, 266.278],
  ["M9", 51.830, 267.778],
  ["M9", 51.830, 269.278],
  ["M9", 111.830, 5.778],
  ["M9", 111.830, 7.278],
  ["M9", 111.830, 8.778],
  ["M9", 111.830, 10.278],
  ["M9", 111.830, 11.778],
  ["M9", 111.830, 13.278],
  ["M9", 111.830, 14.778],
  ["M9", 111.830, 16.278],
  ["M9", 111.830, 17.778],
  ["M9", 111.830, 19.278],
  ["M9", 106.830, 5.778],
  ["M9", 106.830, 7.278],
  ["M9", 106.830, 8.778],
  ["M9", 106.830, 10.278],
  ["M9", 106.830, 11.778],
  ["M9", 106.830, 13.278],
  ["M9", 106.830, 14.778],
  ["M9", 106.830, 16.278],
  ["M9", 106.830, 17.778],
  ["M9", 106.830, 19.278],
  ["M9", 101.830, 5.778],
  ["M9", 101.830, 7.278],
  ["M9", 101.830, 8.778],
  ["M9", 101.830, 10.278],
  ["M9", 101.830, 11.778],
  ["M9", 101.830, 13.278],
  ["M9", 101.830, 14.778],
  ["M9", 101.830, 16.278],
  ["M9", 101.830, 17.778],
  ["M9", 101.830, 19.278],
  ["M9", 111.830, 105.778],
  ["M9", 111.830, 107.278],
  ["M9", 111.830, 108.778],
  ["M9", 111.830, 110.278],
  ["M9", 111.830, 111.778],
  ["M9", 111.830, 113.278],
  ["M9", 111.830, 114.778],
  ["M9", 111.830, 116.278],
  ["M9", 111.830, 117.778],
  ["M9", 111.830, 119.278],
  ["M9", 106.830, 105.778],
  ["M9", 106.830, 107.278],
  ["M9", 106.830, 108.778],
  ["M9", 106.830, 110.278],
  ["M9", 106.830, 111.778],
  ["M9", 106.830, 113.278],
  ["M9", 106.830, 114.778],
  ["M9", 106.830, 116.278],
  ["M9", 106.830, 117.778],
  ["M9", 106.830, 119.278],
  ["M9", 101.830, 105.778],
  ["M9", 101.830, 107.278],
  ["M9", 101.830, 108.778],
  ["M9", 101.830, 110.278],
  ["M9", 101.830, 111.778],
  ["M9", 101.830, 113.278],
  ["M9", 101.830, 114.778],
  ["M9", 101.830, 116.278],
  ["M9", 101.830, 117.778],
  ["M9", 101.830, 119.278],
  ["M9", 111.830, 205.778],
  ["M9", 111.830, 207.278],
  ["M9", 111.830, 208.778],
  ["M9", 111.830, 210.278],
  ["M9", 111.830, 211.778],
  ["M9", 111.830, 213.278],
  ["M9", 111.830, 214.778],
  ["M9", 111.830, 216.278],
  ["M9", 111.830, 217.778],
  ["M9", 111.830, 219.278],
  ["M9", 106.830, 205.778],
  ["M9", 106.830, 207.278],
  ["M9", 106.830, 208.778],
  ["M9", 106.830, 210.278],
  ["M9", 106.830, 211.778],
  ["M9", 106.830, 213.278],
  ["M9", 106.830, 214.778],
  ["M9", 106.830, 216.278],
  ["M9", 106.830, 217.778],
  ["M9", 106.830, 219.278],
  ["M9", 101.830, 205.778],
  ["M9", 101.830, 207.278],
  ["M9", 101.830, 208.778],
  ["M9", 101.830, 210.278],
  ["M9", 101.830, 211.778],
  ["M9", 101.830, 213.278],
  ["M9", 101.830, 214.778],
  ["M9", 101.830, 216.278],
  ["M9", 101.830, 217.778],
  ["M9", 101.830, 219.278],
  ["M9", 111.830, 305.778],
  ["M9", 111.830, 307.278],
  ["M9", 111.830, 308.778],
  ["M9", 111.830, 310.278],
  ["M9", 111.830, 311.778],
  ["M9", 111.830, 313.278],
  ["M9", 111.830, 314.778],
  ["M9", 111.830, 316.278],
  ["M9", 111.830, 317.778],
  ["M9", 111.830, 319.278],
  ["M9", 106.830, 305.778],
  ["M9", 106.830, 307.278],
  ["M9", 106.830, 308.778],
  ["M9", 106.830, 310.278],
  ["M9", 106.830, 311.778],
  ["M9", 106.830, 313.278],
  ["M9", 106.830, 314.778],
  ["M9", 106.830, 316.278],
  ["M9", 106.830, 317.778],
  ["M9", 106.830, 319.278],
  ["M9", 101.830, 305.778],
  ["M9", 101.830, 307.278],
  ["M9", 101.830, 308.778],
  ["M9", 101.830, 310.278],
  ["M9", 101.830, 311.778],
  ["M9", 101.830, 313.278],
  ["M9", 101.830, 314.778],
  ["M9", 101.830, 316.278],
  ["M9", 101.830, 317.778],
  ["M9", 101.830, 319.278],
  ["M9", 161.830, 55.778],
  ["M9", 161.830, 57.278],
  ["M9", 161.830, 58.778],
  ["M9", 161.830, 60.278],
  ["M9", 161.830, 61.778],
  ["M9", 161.830, 63.278],
  ["M9", 161.830, 64.778],
  ["M9", 161.830, 66.278],
  ["M9", 161.830, 67.778],
  ["M9", 161.830, 69.278],
  ["M9", 156.830, 55.778],
  ["M9", 156.830, 57.278],
  ["M9", 156.830, 58.778],
  ["M9", 156.830, 60.278],
  ["M9", 156.830, 61.778],
  ["M9", 156.830, 63.278],
  ["M9", 156.830, 64.778],
  ["M9", 156.830, 66.278],
  ["M9", 156.830, 67.778],
  ["M9", 156.830, 69.278],
  ["M9", 151.830, 55.778],
  ["M9", 151.830, 57.278],
  ["M9", 151.830, 58.778],
  ["M9", 151.830, 60.278],
  ["M9", 151.830, 61.778],
  ["M9", 151.830, 63.278],
  ["M9", 151.830, 64.778],
  ["M9", 151.830, 66.278],
  ["M9", 151.830, 67.778],
  ["M9", 151.830, 69.278],
  ["M9", 161.830, 255.778],
  ["M9", 161.830, 257.278],
  ["M9", 161.830, 258.778],
  ["M9", 161.830, 260.278],
  ["M9", 161.830, 261.778],
  ["M9", 161.830, 263.278],
  ["M9", 161.830, 264.778],
  ["M9", 161.830, 266.278],
  ["M9", 161.830, 267.778],
  ["M9", 161.830, 269.278],
  ["M9", 156.830, 255.778],
  ["M9", 156.830, 257.278],
  ["M9", 156.830, 258.778],
  ["M9", 156.830, 260.278],
  ["M9", 156.830, 261.778],
  ["M9", 156.830, 263.278],
  ["M9", 156.830, 264.778],
  ["M9", 156.830, 266.278],
  ["M9", 156.830, 267.778],
  ["M9", 156.830, 269.278],
  ["M9", 151.830, 255.778],
  ["M9", 151.830, 257.278],
  ["M9", 151.830, 258.778],
  ["M9", 151.830, 260.278],
  ["M9", 151.830, 261.778],
  ["M9", 151.830, 263.278],
  ["M9", 151.830, 264.778],
  ["M9", 151.830, 266.278],
  ["M9", 151.830, 267.778],
  ["M9", 151.830, 269.278],
  ["M9", 211.830, 5.778],
  ["M9", 211.830, 7.278],
  ["M9", 211.830, 8.778],
  ["M9", 211.830, 10.278],
  ["M9", 211.830, 11.778],
  ["M9", 211.830, 13.278],
  ["M9", 211.830, 14.778],
  ["M9", 211.830, 16.278],
  ["M9", 211.830, 17.778],
  ["M9", 211.830, 19.278],
  ["M9", 206.830, 5.778],
  ["M9", 206.830, 7.278],
  ["M9", 206.830, 8.778],
  ["M9", 206.830, 10.278],
  ["M9", 206.830, 11.778],
  ["M9", 206.830, 13.278],
  ["M9", 206.830, 14.778],
  ["M9", 206.830, 16.278],
  ["M9", 206.830, 17.778],
  ["M9", 206.830, 19.278],
  ["M9", 201.830, 5.778],
  ["M9", 201.830, 7.278],
  ["M9", 201.830, 8.778],
  ["M9", 201.830, 10.278],
  ["M9", 201.830, 11.778],
  ["M9", 201.830, 13.278],
  ["M9", 201.830, 14.778],
  ["M9", 201.830, 16.278],
  ["M9", 201.830, 17.778],
  ["M9", 201.830, 19.278],
  ["M9", 211.830, 105.778],
  ["M9", 211.830, 107.278],
  ["M9", 211.830, 108.778],
  ["M9", 211.830, 110.278],
  ["M9", 211.830, 111.778],
  ["M9", 211.830, 113.278],
  ["M9", 211.830, 114.778],
  ["M9", 211.830, 116.278],
  ["M9", 211.830, 117.778],
  ["M9", 211.830, 119.278],
  ["M9", 206.830, 105.778],
  ["M9", 206.830, 107.278],
  ["M9", 206.830, 108.778],
  ["M9", 206.830, 110.278],
  ["M9", 206.830, 111.778],
  ["M9", 206.830, 113.278],
  ["M9", 206.830, 114.778],
  ["M9", 206.830, 116.278],
  ["M9", 206.830, 117.778],
  ["M9", 206.830, 119.278],
  ["M9", 201.830, 105.778],
  ["M9", 201.830, 107.278],
  ["M9", 201.830, 108.778],
  ["M9", 201.830, 110.278],
  ["M9", 201.830, 111.778],
  ["M9", 201.830, 113.278],
  ["M9", 201.830, 114.778],
  ["M9", 201.830, 116.278],
  ["M9", 201.830, 117.778],
  ["M9", 201.830, 119.278],
  ["M9", 211.830, 205.778],
  ["M9", 211.830, 207.278],
  ["M9", 211.830, 208.778],
  ["M9", 211.830, 210.278],
  ["M9", 211.830, 211.778],
  ["M9", 211.830, 213.278],
  ["M9", 211.830, 214.778],
  ["M9", 211.830, 216.278],
  ["M9", 211.830, 217.778],
  ["M9", 211.830, 219.278],
  ["M9", 206.830, 205.778],
  ["M9", 206.830, 207.278],
  ["M9", 206.830, 208.778],
  ["M9", 206.830, 210.278],
  ["M9", 206.830, 211.778],
  ["M9", 206.830, 213.278],
  ["M9", 206.830, 214.778],
  ["M9", 206.830, 216.278],
  ["M9", 206.830, 217.778],
  ["M9", 206.830, 219.278],
  ["M9", 201.830, 205.778],
  ["M9", 201.830, 207.278],
  ["M9", 201.830, 208.778],
  ["M9", 201.830, 210.278],
  ["M9", 201.830, 211.778],
  ["M9", 201.830, 213.278],
  ["M9", 201.830, 214.778],
  ["M9", 201.830, 216.278],
  ["M9", 201.830, 217.778],
  ["M9", 201.830, 219.278],
  ["M9", 211.830, 305.778],
  ["M9", 211.830, 307.278],
  ["M9", 211.830, 308.778],
  ["M9", 211.830, 310.278],
  ["M9", 211.830, 311.778],
  ["M9", 211.830, 313.278],
  ["M9", 211.830, 314.778],
  ["M9", 211.830, 316.278],
  ["M9", 211.830, 317.778],
  ["M9", 211.830, 319.278],
  ["M9", 206.830, 305.778],
  ["M9", 206.830, 307.278],
  ["M9", 206.830, 308.778],
  ["M9", 206.830, 310.278],
  ["M9", 206.830, 311.778],
  ["M9", 206.830, 313.278],
  ["M9", 206.830, 314.778],
  ["M9", 206.830, 316.278],
  ["M9", 206.830, 317.778],
  ["M9", 206.830, 319.278],
  ["M9", 201.830, 305.778],
  ["M9", 201.830, 307.278],
  ["M9", 201.830, 308.778],
  ["M9", 201.830, 310.278],
  ["M9", 201.830, 311.778],
  ["M9", 201.830, 313.278],
  ["M9", 201.830, 314.778],
  ["M9", 201.830, 316.278],
  ["M9", 201.830, 317.778],
  ["M9", 201.830, 319.278],
  ["M9", 261.830, 55.778],
  ["M9", 261.830, 57.278],
  ["M9", 261.830, 58.778],
  ["M9", 261.830, 60.278],
  ["M9", 261.830, 61.778],
  ["M9", 261.830, 63.278],
  ["M9", 261.830, 64.778],
  ["M9", 261.830, 66.278],
  ["M9", 261.830, 67.778],
  ["M9", 261.830, 69.278],
  ["M9", 256.830, 55.778],
  ["M9", 256.830, 57.278],
  ["M9", 256.830, 58.778],
  ["M9", 256.830, 60.278],
  ["M9", 256.830, 61.778],
  ["M9", 256.830, 63.278],
  ["M9", 256.830, 64.778],
  ["M9", 256.830, 66.278],
  ["M9", 256.830, 67.778],
  ["M9", 256.830, 69.278],
  ["M9", 251.830, 55.778],
  ["M9", 251.830, 57.278],
  ["M9", 251.830, 58.778],
  ["M9", 251.830, 60.278],
  ["M9", 251.830, 61.778],
  ["M9", 251.830, 63.278],
  ["M9", 251.830, 64.778],
  ["M9", 251.830, 66.278],
  ["M9", 251.830, 67.778],
  ["M9", 251.830, 69.278],
  ["M9", 261.830, 155.778],
  ["M9", 261.830, 157.278],
  ["M9", 261.830, 158.778],
  ["M9", 261.830, 160.278],
  ["M9", 261.830, 161.778],
  ["M9", 261.830, 163.278],
  ["M9", 261.830, 164.778],
  ["M9", 261.830, 166.278],
  ["M9", 261.830, 167.778],
  ["M9", 261.830, 169.278],
  ["M9", 256.830, 155.778],
  ["M9", 256.830, 157.278],
  ["M9", 256.830, 158.778],
  ["M9", 256.830, 160.278],
  ["M9", 256.830, 161.778],
  ["M9", 256.830, 163.278],
  ["M9", 256.830, 164.778],
  ["M9", 256.830, 166.278],
  ["M9", 256.830, 167.778],
  ["M9", 256.830, 169.278],
  ["M9", 251.830, 155.778],
  ["M9", 251.830, 157.278],
  ["M9", 251.830, 158.778],
  ["M9", 251.830, 160.278],
  ["M9", 251.830, 161.778],
  ["M9", 251.830, 163.278],
  ["M9", 251.830, 164.778],
  ["M9", 251.830, 166.278],
  ["M9", 251.830, 167.778],
  ["M9", 251.830, 169.278],
  ["M9", 261.830, 255.778],
  ["M9", 261.830, 257.278],
  ["M9", 261.830, 258.778],
  ["M9", 261.830, 260.278],
  ["M9", 261.830, 261.778],
  ["M9", 261.830, 263.278],
  ["M9", 261.830, 264.778],
  ["M9", 261.830, 266.278],
  ["M9", 261.830, 267.778],
  ["M9", 261.830, 269.278],
  ["M9", 256.830, 255.778],
  ["M9", 256.830, 257.278],
  ["M9", 256.830, 258.778],
  ["M9", 256.830, 260.278],
  ["M9", 256.830, 261.778],
  ["M9", 256.830, 263.278],
  ["M9", 256.830, 264.778],
  ["M9", 256.830, 266.278],
  ["M9", 256.830, 267.778],
  ["M9", 256.830, 269.278],
  ["M9", 251.830, 255.778],
  ["M9", 251.830, 257.278],
  ["M9", 251.830, 258.778],
  ["M9", 251.830, 260.278],
  ["M9", 251.830, 261.778],
  ["M9", 251.830, 263.278],
  ["M9", 251.830, 264.778],
  ["M9", 251.830, 266.278],
  ["M9", 251.830, 267.778],
  ["M9", 251.830, 269.278],
]
sources.VSS = [
  ["M9", 14.330, 55.778],
  ["M9", 14.330, 57.278],
  ["M9", 14.330, 58.778],
  ["M9", 14.330, 60.278],
  ["M9", 14.330, 61.778],
  ["M9", 14.330, 63.278],
  ["M9", 14.330, 64.778],
  ["M9", 14.330, 66.278],
  ["M9", 14.330, 67.778],
  ["M9", 14.330, 69.278],
  ["M9", 9.330, 55.778],
  ["M9", 9.330, 57.278],
  ["M9", 9.330, 58.778],
  ["M9", 9.330, 60.278],
  ["M9", 9.330, 61.778],
  ["M9", 9.330, 63.278],
  ["M9", 9.330, 64.778],
  ["M9", 9.330, 66.278],
  ["M9", 9.330, 67.778],
  ["M9", 9.330, 69.278],
  ["M9", 4.330, 55.778],
  ["M9", 4.330, 57.278],
  ["M9", 4.330, 58.778],
  ["M9", 4.330, 60.278],
  ["M9", 4.330, 61.778],
  ["M9", 4.330, 63.278],
  ["M9", 4.330, 64.778],
  ["M9", 4.330, 66.278],
  ["M9", 4.330, 67.778],
  ["M9", 4.330, 69.278],
  ["M9", 14.330, 155.778],
  ["M9", 14.330, 157.278],
  ["M9", 14.330, 158.778],
  ["M9", 14.330, 160.278],
  ["M9", 14.330, 161.778],
  ["M9", 14.330, 163.278],
  ["M9", 14.330, 164.778],
  ["M9", 14.330, 166.278],
  ["M9", 14.330, 167.778],
  ["M9", 14.330, 169.278],
  ["M9", 9.330, 155.778],
  ["M9", 9.330, 157.278],
  ["M9", 9.330, 158.778],
  ["M9", 9.330, 160.278],
  ["M9", 9.330, 161.778],
  ["M9", 9.330, 163.278],
  ["M9", 9.330, 164.778],
  ["M9", 9.330, 166.278],
  ["M9", 9.330, 167.778],
  ["M9", 9.330, 169.278],
  ["M9", 4.330, 155.778],
  ["M9", 4.330, 157.278],
  ["M9", 4.330, 158.778],
  ["M9", 4.330, 160.278],
  ["M9", 4.330, 161.778],
  ["M9", 4.330, 163.278],
  ["M9", 4.330, 164.778],
  ["M9", 4.330, 166.278],
  ["M9", 4.330, 167.778],
  ["M9", 4.330, 169.278],
  ["M9", 14.330, 255.778],
  ["M9", 14.330, 257.278],
  ["M9", 14.330, 258.778],
  ["M9", 14.330, 260.278],
  ["M9", 14.330, 261.778],
  ["M9", 14.330, 263.278],
  ["M9", 14.330, 264.778],
  ["M9", 14.330, 266.278],
  ["M9", 14.330, 267.778],
  ["M9", 14.330, 269.278],
  ["M9", 9.330, 255.778],
  ["M9", 9.330, 257.278],
  ["M9", 9.330, 258.778],
  ["M9", 9.330, 260.278],
  ["M9", 9.330, 261.778],
  ["M9", 9.330, 263.278],
  ["M9", 9.330, 264.778],
  ["M9", 9.330, 266.278],
  ["M9", 9.330, 267.778],
  ["M9", 9.330, 269.278],
  ["M9", 4.330, 255.778],
  ["M9", 4.330, 257.278],
  ["M9", 4.330, 258.778],
  ["M9", 4.330, 260.278],
  ["M9", 4.330, 261.778],
  ["M9", 4.330, 263.278],
  ["M9", 4.330, 264.778],
  ["M9", 4.330, 266.278],
  ["M9", 4.330, 267.778],
  ["M9", 4.330, 269.278],
  ["M9", 64.330, 5.778],
  ["M9", 64.330, 7.278],
  ["M9", 64.330, 8.778],
  ["M9", 64.330, 10.278],
  ["M9", 64.330, 11.778],
  ["M9", 64.330, 13.278],
  ["M9", 64.330, 14.778],
  ["M9", 64.330, 16.278],
  ["M9", 64.330, 17.778],
  ["M9", 64.330, 19.278],
  ["M9", 59.330, 5.778],
  ["M9", 59.330, 7.278],
  ["M9", 59.330, 8.778],
  ["M9", 59.330, 10.278],
  ["M9", 59.330, 11.778],
  ["M9", 59.330, 13.278],
  ["M9", 59.330, 14.778],
  ["M9", 59.330, 16.278],
  ["M9", 59.330, 17.778],
  ["M9", 59.330, 19.278],
  ["M9", 54.330, 5.778],
  ["M9", 54.330, 7.278],
  ["M9", 54.330, 8.778],
  ["M9", 54.330, 10.278],
  ["M9", 54.330, 11.778],
  ["M9", 54.330, 13.278],
  ["M9", 54.330, 14.778],
  ["M9", 54.330, 16.278],
  ["M9", 54.330, 17.778],
  ["M9", 54.330, 19.278],
  ["M9", 64.330, 105.778],
  ["M9", 64.330, 107.278],
  ["M9", 64.330, 108.778],
  ["M9", 64.330, 110.278],
  ["M9", 64.330, 111.778],
  ["M9", 64.330, 113.278],
  ["M9", 64.330, 114.778],
  ["M9", 64.330, 116.278],
  ["M9", 64.330, 117.778],
  ["M9", 64.330, 119.278],
  ["M9", 59.330, 105.778],
  ["M9", 59.330, 107.278],
  ["M9", 59.330, 108.778],
  ["M9", 59.330, 110.278],
  ["M9", 59.330, 111.778],
  ["M9", 59.330, 113.278],
  ["M9", 59.330, 114.778],
  ["M9", 59.330, 116.278],
  ["M9", 59.330, 117.778],
  ["M9", 59.330, 119.278],
  ["M9", 54.330, 105.778],
  ["M9", 54.330, 107.278],
  ["M9", 54.330, 108.778],
  ["M9", 54.330, 110.278],
  ["M9", 54.330, 111.778],
  ["M9", 54.330, 113.278],
  ["M9", 54.330, 114.778],
  ["M9", 54.330, 116.278],
  ["M9", 54.330, 117.778],
  ["M9", 54.330, 119.278],
  ["M9", 64.330, 205.778],
  ["M9", 64.330, 207.278],
  ["M9", 64.330, 208.778],
  ["M9", 64.330, 210.278],
  ["M9", 64.330, 211.778],
  ["M9", 64.330, 213.278],
  ["M9", 64.330, 214.778],
  ["M9", 64.330, 216.278],
  ["M9", 64.330, 217.778],
  ["M9", 64.330, 219.278],
  ["M9", 59.330, 205.778],
  ["M9", 59.330, 207.278],
  ["M9", 59.330, 208.778],
  ["M9", 59.330, 210.278],
  ["M9", 59.330, 211.778],
  ["M9", 59.330, 213.278],
  ["M9", 59.330, 214.778],
  ["M9", 59.330, 216.278],
  ["M9", 59.330, 217.778],
  ["M9", 59.330, 219.278],
  ["M9", 54.330, 205.778],
  ["M9", 54.330, 207.278],
  ["M9", 54.330, 208.778],
  ["M9", 54.330, 210.278],
  ["M9", 54.330, 211.778],
  ["M9", 54.330, 213.278],
  ["M9", 54.330, 214.778],
  ["M9", 54.330, 216.278],
  ["M9", 54.330, 217.778],
  ["M9", 54.330, 219.278],
  ["M9", 64.330, 305.778],
  ["M9", 64.330, 307.278],
  ["M9", 64.330, 308.778],
  ["M9", 64.330, 310.278],
  ["M9", 64.330, 311.778],
  ["M9", 64.330, 313.278],
  ["M9", 64.330, 314.778],
  ["M9", 64.330, 316.278],
  ["M9", 64.330, 317.778],
  ["M9", 64.330, 319.278],
  ["M9", 59.330, 305.778],
  ["M9", 59.330, 307.278],
  ["M9", 59.330, 308.778],
  ["M9", 59.330, 310.278],
  ["M9", 59.330, 311.778],
  ["M9", 59.330, 313.278],
  ["M9", 59.330, 314.778],
  ["M9", 59.330, 316.278],
  ["M9", 59.330, 317.778],
  ["M9", 59.330, 319.278],
  ["M9", 54.330, 305.778],
  ["M9", 54.330, 307.278],
  ["M9", 54.330, 308.778],
  ["M9", 54.330, 310.278],
  ["M9", 54.330, 311.778],
  ["M9", 54.330, 313.278],
  ["M9", 54.330, 314.778],
  ["M9", 54.330, 316.278],
  ["M9", 54.330, 317.778],
  ["M9", 54.330, 319.278],
  ["M9", 114.330, 55.778],
  ["M9", 114.330, 57.278],
  ["M9", 114.330, 58.778],
  ["M9", 114.330, 60.278],
  ["M9", 114.330, 61.778],
  ["M9", 114.330, 63.278],
  ["M9", 114.330, 64.778],
  ["M9", 114.330, 66.278],
  ["M9", 114.330, 67.778],
  ["M9", 114.330, 69.278],
  ["M9", 109.330, 55.778],
  ["M9", 109.330, 57.278],
  ["M9", 109.330, 58.778],
  ["M9", 109.330, 60.278],
  ["M9", 109.330, 61.778],
  ["M9", 109.330, 63.278],
  ["M9", 109.330, 64.778],
  ["M9", 109.330, 66.278],
  ["M9", 109.330, 67.778],
  ["M9", 109.330, 69.278],
  ["M9", 104.330, 55.778],
  ["M9", 104.330, 57.278],
  ["M9", 104.330, 58.778],
  ["M9", 104.330, 60.278],
  ["M9", 104.330, 61.778],
  ["M9", 104.330, 63.278],
  ["M9", 104.330, 64.778],
  ["M9", 104.330, 66.278],
  ["M9", 104.330, 67.778],
  ["M9", 104.330, 69.278],
  ["M9", 114.330, 255.778],
  ["M9", 114.330, 257.278],
  ["M9", 114.330, 258.778],
  ["M9", 114.330, 260.278],
  ["M9", 114.330, 261.778],
  ["M9", 114.330, 263.278],
  ["M9", 114.330, 264.778],
  ["M9", 114.330, 266.278],
  ["M9", 114.330, 267.778],
  ["M9", 114.330, 269.278],
  ["M9", 109.330, 255.778],
  ["M9", 109.330, 257.278],
  ["M9", 109.330, 258.778],
  ["M9", 109.330, 260.278],
  ["M9", 109.330, 261.778],
  ["M9", 109.330, 263.278],
  ["M9", 109.330, 264.778],
  ["M9", 109.330, 266.278],
  ["M9", 109.330, 267.778],
  ["M9", 109.330, 269.278],
  ["M9", 104.330, 255.778],
  ["M9", 104.330, 257.278],
  ["M9", 104.330, 258.778],
  ["M9", 104.330, 260.278],
  ["M9", 104.330, 261.778],
  ["M9", 104.330, 263.278],
  ["M9", 104.330, 264.778],
  ["M9", 104.330, 266.278],
  ["M9", 104.330, 267.778],
  ["M9", 104.330, 269.278],
  ["M9", 164.330, 5.778],
  ["M9", 164.330, 7.278],
  ["M9", 164.330, 8.778],
  ["M9", 164.330, 10.278],
  ["M9", 164.330, 11.778],
  ["M9", 164.330, 13.278],
  ["M9", 164.330, 14.778],
  ["M9", 164.330, 16.278],
  ["M9", 164.330, 17.778],
  ["M9", 164.330, 19.278],
  ["M9", 159.330, 5.778],
  ["M9", 159.330, 7.278],
  ["M9", 159.330, 8.778],
  ["M9", 159.330, 10.278],
  ["M9", 159.330, 11.778],
  ["M9", 159.330, 13.278],
  ["M9", 159.330, 14.778],
  ["M9", 159.330, 16.278],
  ["M9", 159.330, 17.778],
  ["M9", 159.330, 19.278],
  ["M9", 154.330, 5.778],
  ["M9", 154.330, 7.278],
  ["M9", 154.330, 8.778],
  ["M9", 154.330, 10.278],
  ["M9", 154.330, 11.778],
  ["M9", 154.330, 13.278],
  ["M9", 154.330, 14.778],
  ["M9", 154.330, 16.278],
  ["M9", 154.330, 17.778],
  ["M9", 154.330, 19.278],
  ["M9", 164.330, 105.778],
  ["M9", 164.330, 107.278],
  ["M9", 164.330, 108.778],
  ["M9", 164.330, 110.278],
  ["M9", 164.330, 111.778],
  ["M9", 164.330, 113.278],
  ["M9", 164.330, 114.778],
  ["M9", 164.330, 116.278],
  ["M9", 164.330, 117.778],
  ["M9", 164.330, 119.278],
  ["M9", 159.330, 105.778],
  ["M9", 159.330, 107.278],
  ["M9", 159.330, 108.778],
  ["M9", 159.330, 110.278],
  ["M9", 159.330, 111.778],
  ["M9", 159.330, 113.278],
  ["M9", 159.330, 114.778],
  ["M9", 159.330, 116.278],
  ["M9", 159.330, 117.778],
  ["M9", 159.330, 119.278],
  ["M9", 154.330, 105.778],
  ["M9", 154.330, 107.278],
  ["M9", 154.330, 108.778],
  ["M9", 154.330, 110.278],
  ["M9", 154.330, 111.778],
  ["M9", 154.330, 113.278],
  ["M9", 154.330, 114.778],
  ["M9", 154.330, 116.278],
  ["M9", 154.330, 117.778],
  ["M9", 154.330, 119.278],
  ["M9", 164.330, 205.778],
  ["M9", 164.330, 207.278],
  ["M9", 164.330, 208.778],
  ["M9", 164.330, 210.278],
  ["M9", 164.330, 211.778],
  ["M9", 164.330, 213.278],
  ["M9", 164.330, 214.778],
  ["M9", 164.330, 216.278],
  ["M9", 164.330, 217.778],
  ["M9", 164.330, 219.278],
  ["M9", 159.330, 205.778],
  ["M9", 159.330, 207.278],
  ["M9", 159.330, 208.778],
  ["M9", 159.330, 210.278],
  ["M9", 159.330, 211.778],
  ["M9", 159.330, 213.278],
  ["M9", 159.330, 214.778],
  ["M9", 159.330, 216.278],
  ["M9", 159.330, 217.778],
  ["M9", 159.330, 219.278],
  ["M9", 154.330, 205.778],
  ["M9", 154.330, 207.278],
  ["M9", 154.330, 208.778],
  ["M9", 154.330, 210.278],
  ["M9", 154.330, 211.778],
  ["M9", 154.330, 213.278],
  ["M9", 154.330, 214.778],
  ["M9", 154.330, 216.278],
  ["M9", 154.330, 217.778],
  ["M9", 154.330, 219.278],
  ["M9", 164.330, 305.778],
  ["M9", 164.330, 307.278],
  ["M9", 164.330, 308.778],
  ["M9", 164.330, 310.278],
  ["M9", 164.330, 311.778],
  ["M9", 164.330, 313.278],
  ["M9", 164.330, 314.778],
  ["M9", 164.330, 316.278],
  ["M9", 164.330, 317.778],
  ["M9", 164.330, 319.278],
  ["M9", 159.330, 305.778],
  ["M9", 159.330, 307.278],
  ["M9", 159.330, 308.778],
  ["M9", 159.330, 310.278],
  ["M9", 159.330, 311.778],
  ["M9", 159.330, 313.278],
  ["M9", 159.330, 314.778],
  ["M9", 159.330, 316.278],
  ["M9", 159.330, 317.778],
  ["M9", 159.330, 319.278],
  ["M9", 154.330, 305.778],
  ["M9", 154.330, 307.278],
  ["M9", 154.330, 308.778],
  ["M9", 154.330, 310.278],
  ["M9", 154.330, 311.778],
  ["M9", 154.330, 313.278],
  ["M9", 154.330, 314.778],
  ["M9", 154.330, 316.278],
  ["M9", 154.330, 317.778],
  ["M9", 154.330, 319.278],
  ["M9", 214.330, 55.778],
  ["M9", 214.330, 57.278],
  ["M9", 214.330, 58.778],
  ["M9", 214.330, 60.278],
  ["M9", 214.330, 61.778],
  ["M9", 214.330, 63.278],
  ["M9", 214.330, 64.778],
  ["M9", 214.330, 66.278],
  ["M9", 214.330, 67.778],
  ["M9", 214.330, 69.278],
  ["M9", 209.330, 55.778],
  ["M9", 209.330, 57.278],
  ["M9", 209.330, 58.778],
  ["M9", 209.330, 60.278],
  ["M9", 209.330, 61.778],
  ["M9", 209.330, 63.278],
  ["M9", 209.330, 64.778],
  ["M9", 209.330, 66.278],
  ["M9", 209.330, 67.778],
  ["M9", 209.330, 69.278],
  ["M9", 204.330, 55.778],
  ["M9", 204.330, 57.278],
  ["M9", 204.330, 58.778],
  ["M9", 204.330, 60.278],
  ["M9", 204.330, 61.778],
  ["M9", 204.330, 63.278],
  ["M9", 204.330, 64.778],
  ["M9", 204.330, 66.278],
  ["M9", 204.330, 67.778],
  ["M9", 204.330, 69.278],
  ["M9", 214.330, 155.778],
  ["M9", 214.330, 157.278],
  ["M9", 214.330, 158.778],
  ["M9", 214.330, 160.278],
  ["M9", 214.330, 161.778],
  ["M9", 214.330, 163.278],
  ["M9", 214.330, 164.778],
  ["M9", 214.330, 166.278],
  ["M9", 214.330, 167.778],
  ["M9", 214.330, 169.278],
  ["M9", 209.330, 155.778],
  ["M9", 209.330, 157.278],
  ["M9", 209.330, 158.778],
  ["M9", 209.330, 160.278],
  ["M9", 209.330, 161.778],
  ["M9", 209.330, 163.278],
  ["M9", 209.330, 164.778],
  ["M9", 209.330, 166.278],
  ["M9", 209.330, 167.778],
  ["M9", 209.330, 169.278],
  ["M9", 204.330, 155.778],
  ["M9", 204.330, 157.278],
  ["M9", 204.330, 158.778],
  ["M9", 204.330, 160.278],
  ["M9", 204.330, 161.778],
  ["M9", 204.330, 163.278],
  ["M9", 204.330, 164.778],
  ["M9", 204.330, 166.278],
  ["M9", 204.330, 167.778],
  ["M9", 204.330, 169.278],
  ["M9", 214.330, 255.778],
  ["M9", 214.330, 257.278],
  ["M9", 214.330, 258.778],
  ["M9", 214.330, 260.278],
  ["M9", 214.330, 261.778],
  ["M9", 214.330, 263.278],
  ["M9", 214.330, 264.778],
  ["M9", 214.330, 266.278],
  ["M9", 214.330, 267.778],
  ["M9", 214.330, 269.278],
  ["M9", 209.330, 255.778],
  ["M9", 209.330, 257.278],
  ["M9", 209.330, 258.778],
  ["M9", 209.330, 260.278],
  ["M9", 209.330, 261.778],
  ["M9", 209.330, 263.278],
  ["M9", 209.330, 264.778],
  ["M9", 209.330, 266.278],
  ["M9", 209.330, 267.778],
  ["M9", 209.330, 269.278],
  ["M9", 204.330, 255.778],
  ["M9", 204.330, 257.278],
  ["M9", 204.330, 258.778],
  ["M9", 204.330, 260.278],
  ["M9", 204.330, 261.778],
  ["M9", 204.330, 263.278],
  ["M9", 204.330, 264.778],
  ["M9", 204.330, 266.278],
  ["M9", 204.330, 267.778],
  ["M9", 204.330, 269.278],
  ["M9", 264.330, 5.778],
  ["M9", 264.330, 7.278],
  ["M9", 264.330, 8.778],
  ["M9", 264.330, 10.278],
  ["M9", 264.330, 11.778],
  ["M9", 264.330, 13.278],
  ["M9", 264.330, 14.778],
  ["M9", 264.330, 16.278],
  ["M9", 264.330, 17.778],
  ["M9", 264.330, 19.278],
  ["M9", 259.330, 5.778],
  ["M9", 259.330, 7.278],
  ["M9", 259.330, 8.778],
  ["M9", 259.330, 10.278],
  ["M9", 259.330, 11.778],
  ["M9", 259.330, 13.278],
  ["M9", 259.330, 14.778],
  ["M9", 259.330, 16.278],
  ["M9", 259.330, 17.778],
  ["M9", 259.330, 19.278],
  ["M9", 254.330, 5.778],
  ["M9", 254.330, 7.278],
  ["M9", 254.330, 8.778],
  ["M9", 254.330, 10.278],
  ["M9", 254.330, 11.778],
  ["M9", 254.330, 13.278],
  ["M9", 254.330, 14.778],
  ["M9", 254.330, 16.278],
  ["M9", 254.330, 17.778],
  ["M9", 254.330, 19.278],
  ["M9", 264.330, 105.778],
  ["M9", 264.330, 107.278],
  ["M9", 264.330, 108.778],
  ["M9", 264.330, 110.278],
  ["M9", 264.330, 111.778],
  ["M9", 264.330, 113.278],
  ["M9", 264.330, 114.778],
  ["M9", 264.330, 116.278],
  ["M9", 264.330, 117.778],
  ["M9", 264.330, 119.278],
  ["M9", 259.330, 105.778],
  ["M9", 259.330, 107.278],
  ["M9", 259.330, 108.778],
  ["M9", 259.330, 110.278],
  ["M9", 259.330, 111.778],
  ["M9", 259.330, 113.278],
  ["M9", 259.330, 114.778],
  ["M9", 259.330, 116.278],
  ["M9", 259.330, 117.778],
  ["M9", 259.330, 119.278],
  ["M9", 254.330, 105.778],
  ["M9", 254.330, 107.278],
  ["M9", 254.330, 108.778],
  ["M9", 254.330, 110.278],
  ["M9", 254.330, 111.778],
  ["M9", 254.330, 113.278],
  ["M9", 254.330, 114.778],
  ["M9", 254.330, 116.278],
  ["M9", 254.330, 117.778],
  ["M9", 254.330, 119.278],
  ["M9", 264.330, 205.778],
  ["M9", 264.330, 207.278],
  ["M9", 264.330, 208.778],
  ["M9", 264.330, 210.278],
  ["M9", 264.330, 211.778],
  ["M9", 264.330, 213.278],
  ["M9", 264.330, 214.778],
  ["M9", 264.330, 216.278],
  ["M9", 264.330, 217.778],
  ["M9", 264.330, 219.278],
  ["M9", 259.330, 205.778],
  ["M9", 259.330, 207.278],
  ["M9", 259.330, 208.778],
  ["M9", 259.330, 210.278],
  ["M9", 259.330, 211.778],
  ["M9", 259.330, 213.278],
  ["M9", 259.330, 214.778],
  ["M9", 259.330, 216.278],
  ["M9", 259.330, 217.778],
  ["M9", 259.330, 219.278],
  ["M9", 254.330, 205.778],
  ["M9", 254.330, 207.278],
  ["M9", 254.330, 208.778],
  ["M9", 254.330, 210.278],
  ["M9", 254.330, 211.778],
  ["M9", 254.330, 213.278],
  ["M9", 254.330, 214.778],
  ["M9", 254.330, 216.278],
  ["M9", 254.330, 217.778],
  ["M9", 254.330, 219.278],
  ["M9", 264.330, 305.778],
  ["M9", 264.330, 307.278],
  ["M9", 264.330, 308.778],
  ["M9", 264.330, 310.278],
  ["M9", 264.330, 311.778],
  ["M9", 264.330, 313.278],
  ["M9", 264.330, 314.778],
  ["M9", 264.330, 316.278],
  ["M9", 264.330, 317.778],
  ["M9", 264.330, 319.278],
  ["M9", 259.330, 305.778],
  ["M9", 259.330, 307.278],
  ["M9", 259.330, 308.778],
  ["M9", 259.330, 310.278],
  ["M9", 259.330, 311.778],
  ["M9", 259.330, 313.278],
  ["M9", 259.330, 314.778],
  ["M9", 259.330, 316.278],
  ["M9", 259.330, 317.778],
  ["M9", 259.330, 319.278],
  ["M9", 254.330, 305.778],
  ["M9", 254.330, 307.278],
  ["M9", 254.330, 308.778],
  ["M9", 254.330, 310.278],
  ["M9", 254.330, 311.778],
  ["M9", 254.330, 313.278],
  ["M9", 254.330, 314.778],
  ["M9", 254.330, 316.278],
  ["M9", 254.330, 317.778],
  ["M9", 254.330, 319.278],
]
sources.VDD_PLL = [
  ["M9", 101.830, 155.778],
  ["M9", 101.830, 157.278],
  ["M9", 101.830, 158.778],
  ["M9", 101.830, 160.278],
  ["M9", 101.830, 161.778],
  ["M9", 101.830, 163.278],
  ["M9", 101.830, 164.778],
  ["M9", 101.830, 166.278],
  ["M9", 101.830, 167.778],
  ["M9", 101.830, 169.278],
  ["M9", 104.330, 155.778],
  ["M9", 104.330, 157.278],
  ["M9", 104.330, 158.778],
  ["M9", 104.330, 160.278],
  ["M9", 104.330, 161.778],
  ["M9", 104.330, 163.278],
  ["M9", 104.330, 164.778],
  ["M9", 104.330, 166.278],
  ["M9", 104.330, 167.778],
  ["M9", 104.330, 169.278],
  ["M9", 106.830, 155.778],
  ["M9", 106.830, 157.278],
  ["M9", 106.830, 158.778],
  ["M9", 106.830, 160.278],
  ["M9", 106.830, 161.778],
  ["M9", 106.830, 163.278],
  ["M9", 106.830, 164.778],
  ["M9", 106.830, 166.278],
  ["M9", 106.830, 167.778],
  ["M9", 106.830, 169.278],
  ["M9", 109.330, 155.778],
  ["M9", 109.330, 157.278],
  ["M9", 109.330, 158.778],
  ["M9", 109.330, 160.278],
  ["M9", 109.330, 161.778],
  ["M9", 109.330, 163.278],
  ["M9", 109.330, 164.778],
  ["M9", 109.330, 166.278],
  ["M9", 109.330, 167.778],
  ["M9", 109.330, 169.278],
  ["M9", 111.830, 155.778],
  ["M9", 111.830, 157.278],
  ["M9", 111.830, 158.778],
  ["M9", 111.830, 160.278],
  ["M9", 111.830, 161.778],
  ["M9", 111.830, 163.278],
  ["M9", 111.830, 164.778],
  ["M9", 111.830, 166.278],
  ["M9", 111.830, 167.778],
  ["M9", 111.830, 169.278],
  ["M9", 114.330, 155.778],
  ["M9", 114.330, 157.278],
  ["M9", 114.330, 158.778],
  ["M9", 114.330, 160.278],
  ["M9", 114.330, 161.778],
  ["M9", 114.330, 163.278],
  ["M9", 114.330, 164.778],
  ["M9", 114.330, 166.278],
  ["M9", 114.330, 167.778],
  ["M9", 114.330, 169.278],
  ["M9", 151.830, 155.778],
  ["M9", 151.830, 157.278],
  ["M9", 151.830, 158.778],
  ["M9", 151.830, 160.278],
  ["M9", 151.830, 161.778],
  ["M9", 151.830, 163.278],
  ["M9", 151.830, 164.778],
  ["M9", 151.830, 166.278],
  ["M9", 151.830, 167.778],
  ["M9", 151.830, 169.278],
  ["M9", 154.330, 155.778],
  ["M9", 154.330, 157.278],
  ["M9", 154.330, 158.778],
  ["M9", 154.330, 160.278],
  ["M9", 154.330, 161.778],
  ["M9", 154.330, 163.278],
  ["M9", 154.330, 164.778],
  ["M9", 154.330, 166.278],
  ["M9", 154.330, 167.778],
  ["M9", 154.330, 169.278],
  ["M9", 156.830, 155.778],
  ["M9", 156.830, 157.278],
  ["M9", 156.830, 158.778],
  ["M9", 156.830, 160.278],
  ["M9", 156.830, 161.778],
  ["M9", 156.830, 163.278],
  ["M9", 156.830, 164.778],
  ["M9", 156.830, 166.278],
  ["M9", 156.830, 167.778],
  ["M9", 156.830, 169.278],
  ["M9", 159.330, 155.778],
  ["M9", 159.330, 157.278],
  ["M9", 159.330, 158.778],
  ["M9", 159.330, 160.278],
  ["M9", 159.330, 161.778],
  ["M9", 159.330, 163.278],
  ["M9", 159.330, 164.778],
  ["M9", 159.330, 166.278],
  ["M9", 159.330, 167.778],
  ["M9", 159.330, 169.278],
  ["M9", 161.830, 155.778],
  ["M9", 161.830, 157.278],
  ["M9", 161.830, 158.778],
  ["M9", 161.830, 160.278],
  ["M9", 161.830, 161.778],
  ["M9", 161.830, 163.278],
  ["M9", 161.830, 164.778],
  ["M9", 161.830, 166.278],
  ["M9", 161.830, 167.778],
  ["M9", 161.830, 169.278],
  ["M9", 164.330, 155.778],
  ["M9", 164.330, 157.278],
  ["M9", 164.330, 158.778],
  ["M9", 164.330, 160.278],
  ["M9", 164.330, 161.778],
  ["M9", 164.330, 163.278],
  ["M9", 164.330, 164.778],
  ["M9", 164.330, 166.278],
  ["M9", 164.330, 167.778],
  ["M9", 164.330, 169.278],
]
