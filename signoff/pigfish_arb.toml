include = "signoff/pigfish_arb.limits.toml"
design = "designs/pigfish_arb.json"
patience = 3

[files]
synth = "build/pigfish_arb/1_synth.v"
def = "build/pigfish_arb/final.def"
gds = "build/pigfish_arb/final.gds"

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
model = ["models/quadrant_pll_model.sv"]

[[macro]]
name = "input_scheduler"
lef = "build/input_scheduler/views/input_scheduler.lef"
gds = "build/input_scheduler/final.gds"
lib = { slow = "build/input_scheduler/views/input_scheduler_ss.lib", typical = "build/input_scheduler/views/input_scheduler_tt.lib", fast = "build/input_scheduler/views/input_scheduler_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pigfish_arb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pigfish_arb.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through one synchroniser per clock"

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
  ["M9", 16.582, 15.522],
  ["M9", 16.582, 17.022],
  ["M9", 16.582, 18.522],
  ["M9", 16.582, 20.022],
  ["M9", 16.582, 21.522],
  ["M9", 16.582, 23.022],
  ["M9", 16.582, 24.522],
  ["M9", 16.582, 26.022],
  ["M9", 16.582, 27.522],
  ["M9", 16.582, 29.022],
  ["M9", 11.582, 15.522],
  ["M9", 11.582, 17.022],
  ["M9", 11.582, 18.522],
  ["M9", 11.582, 20.022],
  ["M9", 11.582, 21.522],
  ["M9", 11.582, 23.022],
  ["M9", 11.582, 24.522],
  ["M9", 11.582, 26.022],
  ["M9", 11.582, 27.522],
  ["M9", 11.582, 29.022],
  ["M9", 6.582, 15.522],
  ["M9", 6.582, 17.022],
  ["M9", 6.582, 18.522],
  ["M9", 6.582, 20.022],
  ["M9", 6.582, 21.522],
  ["M9", 6.582, 23.022],
  ["M9", 6.582, 24.522],
  ["M9", 6.582, 26.022],
  ["M9", 6.582, 27.522],
  ["M9", 6.582, 29.022],
  ["M9", 16.582, 115.522],
  ["M9", 16.582, 117.022],
  ["M9", 16.582, 118.522],
  ["M9", 16.582, 120.022],
  ["M9", 16.582, 121.522],
  ["M9", 16.582, 123.022],
  ["M9", 16.582, 124.522],
  ["M9", 16.582, 126.022],
  ["M9", 16.582, 127.522],
  ["M9", 16.582, 129.022],
  ["M9", 11.582, 115.522],
  ["M9", 11.582, 117.022],
  ["M9", 11.582, 118.522],
  ["M9", 11.582, 120.022],
  ["M9", 11.582, 121.522],
  ["M9", 11.582, 123.022],
  ["M9", 11.582, 124.522],
  ["M9", 11.582, 126.022],
  ["M9", 11.582, 127.522],
  ["M9", 11.582, 129.022],
  ["M9", 6.582, 115.522],
  ["M9", 6.582, 117.022],
  ["M9", 6.582, 118.522],
  ["M9", 6.582, 120.022],
  ["M9", 6.582, 121.522],
  ["M9", 6.582, 123.022],
  ["M9", 6.582, 124.522],
  ["M9", 6.582, 126.022],
  ["M9", 6.582, 127.522],
  ["M9", 6.582, 129.022],
  ["M9", 16.582, 215.522],
  ["M9", 16.582, 217.022],
  ["M9", 16.582, 218.522],
  ["M9", 16.582, 220.022],
  ["M9", 16.582, 221.522],
  ["M9", 16.582, 223.022],
  ["M9", 16.582, 224.522],
  ["M9", 16.582, 226.022],
  ["M9", 16.582, 227.522],
  ["M9", 16.582, 229.022],
  ["M9", 11.582, 215.522],
  ["M9", 11.582, 217.022],
  ["M9", 11.582, 218.522],
  ["M9", 11.582, 220.022],
  ["M9", 11.582, 221.522],
  ["M9", 11.582, 223.022],
  ["M9", 11.582, 224.522],
  ["M9", 11.582, 226.022],
  ["M9", 11.582, 227.522],
  ["M9", 11.582, 229.022],
  ["M9", 6.582, 215.522],
  ["M9", 6.582, 217.022],
  ["M9", 6.582, 218.522],
  ["M9", 6.582, 220.022],
  ["M9", 6.582, 221.522],
  ["M9", 6.582, 223.022],
  ["M9", 6.582, 224.522],
  ["M9", 6.582, 226.022],
  ["M9", 6.582, 227.522],
  ["M9", 6.582, 229.022],
  ["M9", 16.582, 315.522],
  ["M9", 16.582, 317.022],
  ["M9", 16.582, 318.522],
  ["M9", 16.582, 320.022],
  ["M9", 16.582, 321.522],
  ["M9", 16.582, 323.022],
  ["M9", 16.582, 324.522],
  ["M9", 16.582, 326.022],
  ["M9", 16.582, 327.522],
  ["M9", 16.582, 329.022],
  ["M9", 11.582, 315.522],
  ["M9", 11.582, 317.022],
  ["M9", 11.582, 318.522],
  ["M9", 11.582, 320.022],
  ["M9", 11.582, 321.522],
  ["M9", 11.582, 323.022],
  ["M9", 11.582, 324.522],
  ["M9", 11.582, 326.022],
  ["M9", 11.582, 327.522],
  ["M9", 11.582, 329.022],
  ["M9", 6.582, 315.522],
  ["M9", 6.582, 317.022],
  ["M9", 6.582, 318.522],
  ["M9", 6.582, 320.022],
  ["M9", 6.582, 321.522],
  ["M9", 6.582, 323.022],
  ["M9", 6.582, 324.522],
  ["M9", 6.582, 326.022],
  ["M9", 6.582, 327.522],
  ["M9", 6.582, 329.022],
  ["M9", 66.582, 65.522],
  ["M9", 66.582, 67.022],
  ["M9", 66.582, 68.522],
  ["M9", 66.582, 70.022],
  ["M9", 66.582, 71.522],
  ["M9", 66.582, 73.022],
  ["M9", 66.582, 74.522],
  ["M9", 66.582, 76.022],
  ["M9", 66.582, 77.522],
  ["M9", 66.582, 79.022],
  ["M9", 61.582, 65.522],
  ["M9", 61.582, 67.022],
  ["M9", 61.582, 68.522],
  ["M9", 61.582, 70.022],
  ["M9", 61.582, 71.522],
  ["M9", 61.582, 73.022],
  ["M9", 61.582, 74.522],
  ["M9", 61.582, 76.022],
  ["M9", 61.582, 77.522],
  ["M9", 61.582, 79.022],
  ["M9", 56.582, 65.522],
  ["M9", 56.582, 67.022],
  ["M9", 56.582, 68.522],
  ["M9", 56.582, 70.022],
  ["M9", 56.582, 71.522],
  ["M9", 56.582, 73.022],
  ["M9", 56.582, 74.522],
  ["M9", 56.582, 76.022],
  ["M9", 56.582, 77.522],
  ["M9", 56.582, 79.022],
  ["M9", 66.582, 165.522],
  ["M9", 66.582, 167.022],
  ["M9", 66.582, 168.522],
  ["M9", 66.582, 170.022],
  ["M9", 66.582, 171.522],
  ["M9", 66.582, 173.022],
  ["M9", 66.582, 174.522],
  ["M9", 66.582, 176.022],
  ["M9", 66.582, 177.522],
  ["M9", 66.582, 179.022],
  ["M9", 61.582, 165.522],
  ["M9", 61.582, 167.022],
  ["M9", 61.582, 168.522],
  ["M9", 61.582, 170.022],
  ["M9", 61.582, 171.522],
  ["M9", 61.582, 173.022],
  ["M9", 61.582, 174.522],
  ["M9", 61.582, 176.022],
  ["M9", 61.582, 177.522],
  ["M9", 61.582, 179.022],
  ["M9", 56.582, 165.522],
  ["M9", 56.582, 167.022],
  ["M9", 56.582, 168.522],
  ["M9", 56.582, 170.022],
  ["M9", 56.582, 171.522],
  ["M9", 56.582, 173.022],
  ["M9", 56.582, 174.522],
  ["M9", 56.582, 176.022],
  ["M9", 56.582, 177.522],
  ["M9", 56.582, 179.022],
  ["M9", 66.582, 265.522],
  ["M9", 66.582, 267.022],
  ["M9", 66.582, 268.522],
  ["M9", 66.582, 270.022],
  ["M9", 66.582, 271.522],
  ["M9", 66.582, 273.022],
  ["M9", 66.582, 274.522],
  ["M9", 66.582, 276.022],
  ["M9", 66.582, 277.522],
  ["M9", 66.582, 279.022],
  ["M9", 61.582, 265.522],
  ["M9", 61.582, 267.022],
  ["M9", 61.582, 268.522],
  ["M9", 61.582, 270.022],
  ["M9", 61.582, 271.522],
  ["M9", 61.582, 273.022],
  ["M9", 61.582, 274.522],
  ["M9", 61.582, 276.022],
  ["M9", 61.582, 277.522],
  ["M9", 61.582, 279.022],
  ["M9", 56.582, 265.522],
  ["M9", 56.582, 267.022],
  ["M9", 56.582, 268.522],
  ["M9", 56.582, 270.022],
  ["M9", 56.582, 271.522],
  ["M9", 56.582, 273.022],
  ["M9", 56.582, 274.522],
  ["M9", 56.582, 276.022],
  ["M9", 56.582, 277.522],
  ["M9", 56.582, 279.022],
  ["M9", 116.582, 15.522],
  ["M9", 116.582, 17.022],
  ["M9", 116.582, 18.522],
  ["M9", 116.582, 20.022],
  ["M9", 116.582, 21.522],
  ["M9", 116.582, 23.022],
  ["M9", 116.582, 24.522],
  ["M9", 116.582, 26.022],
  ["M9", 116.582, 27.522],
  ["M9", 116.582, 29.022],
  ["M9", 111.582, 15.522],
  ["M9", 111.582, 17.022],
  ["M9", 111.582, 18.522],
  ["M9", 111.582, 20.022],
  ["M9", 111.582, 21.522],
  ["M9", 111.582, 23.022],
  ["M9", 111.582, 24.522],
  ["M9", 111.582, 26.022],
  ["M9", 111.582, 27.522],
  ["M9", 111.582, 29.022],
  ["M9", 106.582, 15.522],
  ["M9", 106.582, 17.022],
  ["M9", 106.582, 18.522],
  ["M9", 106.582, 20.022],
  ["M9", 106.582, 21.522],
  ["M9", 106.582, 23.022],
  ["M9", 106.582, 24.522],
  ["M9", 106.582, 26.022],
  ["M9", 106.582, 27.522],
  ["M9", 106.582, 29.022],
  ["M9", 116.582, 115.522],
  ["M9", 116.582, 117.022],
  ["M9", 116.582, 118.522],
  ["M9", 116.582, 120.022],
  ["M9", 116.582, 121.522],
  ["M9", 116.582, 123.022],
  ["M9", 116.582, 124.522],
  ["M9", 116.582, 126.022],
  ["M9", 116.582, 127.522],
  ["M9", 116.582, 129.022],
  ["M9", 111.582, 115.522],
  ["M9", 111.582, 117.022],
  ["M9", 111.582, 118.522],
  ["M9", 111.582, 120.022],
  ["M9", 111.582, 121.522],
  ["M9", 111.582, 123.022],
  ["M9", 111.582, 124.522],
  ["M9", 111.582, 126.022],
  ["M9", 111.582, 127.522],
  ["M9", 111.582, 129.022],
  ["M9", 106.582, 115.522],
  ["M9", 106.582, 117.022],
  ["M9", 106.582, 118.522],
  ["M9", 106.582, 120.022],
  ["M9", 106.582, 121.522],
  ["M9", 106.582, 123.022],
  ["M9", 106.582, 124.522],
  ["M9", 106.582, 126.022],
  ["M9", 106.582, 127.522],
  ["M9", 106.582, 129.022],
  ["M9", 116.582, 215.522],
  ["M9", 116.582, 217.022],
  ["M9", 116.582, 218.522],
  ["M9", 116.582, 220.022],
  ["M9", 116.582, 221.522],
  ["M9", 116.582, 223.022],
  ["M9", 116.582, 224.522],
  ["M9", 116.582, 226.022],
  ["M9", 116.582, 227.522],
  ["M9", 116.582, 229.022],
  ["M9", 111.582, 215.522],
  ["M9", 111.582, 217.022],
  ["M9", 111.582, 218.522],
  ["M9", 111.582, 220.022],
  ["M9", 111.582, 221.522],
  ["M9", 111.582, 223.022],
  ["M9", 111.582, 224.522],
  ["M9", 111.582, 226.022],
  ["M9", 111.582, 227.522],
  ["M9", 111.582, 229.022],
  ["M9", 106.582, 215.522],
  ["M9", 106.582, 217.022],
  ["M9", 106.582, 218.522],
  ["M9", 106.582, 220.022],
  ["M9", 106.582, 221.522],
  ["M9", 106.582, 223.022],
  ["M9", 106.582, 224.522],
  ["M9", 106.582, 226.022],
  ["M9", 106.582, 227.522],
  ["M9", 106.582, 229.022],
  ["M9", 116.582, 315.522],
  ["M9", 116.582, 317.022],
  ["M9", 116.582, 318.522],
  ["M9", 116.582, 320.022],
  ["M9", 116.582, 321.522],
  ["M9", 116.582, 323.022],
  ["M9", 116.582, 324.522],
  ["M9", 116.582, 326.022],
  ["M9", 116.582, 327.522],
  ["M9", 116.582, 329.022],
  ["M9", 111.582, 315.522],
  ["M9", 111.582, 317.022],
  ["M9", 111.582, 318.522],
  ["M9", 111.582, 320.022],
  ["M9", 111.582, 321.522],
  ["M9", 111.582, 323.022],
  ["M9", 111.582, 324.522],
  ["M9", 111.582, 326.022],
  ["M9", 111.582, 327.522],
  ["M9", 111.582, 329.022],
  ["M9", 106.582, 315.522],
  ["M9", 106.582, 317.022],
  ["M9", 106.582, 318.522],
  ["M9", 106.582, 320.022],
  ["M9", 106.582, 321.522],
  ["M9", 106.582, 323.022],
  ["M9", 106.582, 324.522],
  ["M9", 106.582, 326.022],
  ["M9", 106.582, 327.522],
  ["M9", 106.582, 329.022],
  ["M9", 166.582, 65.522],
  ["M9", 166.582, 67.022],
  ["M9", 166.582, 68.522],
  ["M9", 166.582, 70.022],
  ["M9", 166.582, 71.522],
  ["M9", 166.582, 73.022],
  ["M9", 166.582, 74.522],
  ["M9", 166.582, 76.022],
  ["M9", 166.582, 77.522],
  ["M9", 166.582, 79.022],
  ["M9", 161.582, 65.522],
  ["M9", 161.582, 67.022],
  ["M9", 161.582, 68.522],
  ["M9", 161.582, 70.022],
  ["M9", 161.582, 71.522],
  ["M9", 161.582, 73.022],
  ["M9", 161.582, 74.522],
  ["M9", 161.582, 76.022],
  ["M9", 161.582, 77.522],
  ["M9", 161.582, 79.022],
  ["M9", 156.582, 65.522],
  ["M9", 156.582, 67.022],
  ["M9", 156.582, 68.522],
  ["M9", 156.582, 70.022],
  ["M9", 156.582, 71.522],
  ["M9", 156.582, 73.022],
  ["M9", 156.582, 74.522],
  ["M9", 156.582, 76.022],
  ["M9", 156.582, 77.522],
  ["M9", 156.582, 79.022],
  ["M9", 166.582, 265.522],
  ["M9", 166.582, 267.022],
  ["M9", 166.582, 268.522],
  ["M9", 166.582, 270.022],
  ["M9", 166.582, 271.522],
  ["M9", 166.582, 273.022],
  ["M9", 166.582, 274.522],
  ["M9", 166.582, 276.022],
  ["M9", 166.582, 277.522],
  ["M9", 166.582, 279.022],
  ["M9", 161.582, 265.522],
  ["M9", 161.582, 267.022],
  ["M9", 161.582, 268.522],
  ["M9", 161.582, 270.022],
  ["M9", 161.582, 271.522],
  ["M9", 161.582, 273.022],
  ["M9", 161.582, 274.522],
  ["M9", 161.582, 276.022],
  ["M9", 161.582, 277.522],
  ["M9", 161.582, 279.022],
  ["M9", 156.582, 265.522],
  ["M9", 156.582, 267.022],
  ["M9", 156.582, 268.522],
  ["M9", 156.582, 270.022],
  ["M9", 156.582, 271.522],
  ["M9", 156.582, 273.022],
  ["M9", 156.582, 274.522],
  ["M9", 156.582, 276.022],
  ["M9", 156.582, 277.522],
  ["M9", 156.582, 279.022],
  ["M9", 216.582, 15.522],
  ["M9", 216.582, 17.022],
  ["M9", 216.582, 18.522],
  ["M9", 216.582, 20.022],
  ["M9", 216.582, 21.522],
  ["M9", 216.582, 23.022],
  ["M9", 216.582, 24.522],
  ["M9", 216.582, 26.022],
  ["M9", 216.582, 27.522],
  ["M9", 216.582, 29.022],
  ["M9", 211.582, 15.522],
  ["M9", 211.582, 17.022],
  ["M9", 211.582, 18.522],
  ["M9", 211.582, 20.022],
  ["M9", 211.582, 21.522],
  ["M9", 211.582, 23.022],
  ["M9", 211.582, 24.522],
  ["M9", 211.582, 26.022],
  ["M9", 211.582, 27.522],
  ["M9", 211.582, 29.022],
  ["M9", 206.582, 15.522],
  ["M9", 206.582, 17.022],
  ["M9", 206.582, 18.522],
  ["M9", 206.582, 20.022],
  ["M9", 206.582, 21.522],
  ["M9", 206.582, 23.022],
  ["M9", 206.582, 24.522],
  ["M9", 206.582, 26.022],
  ["M9", 206.582, 27.522],
  ["M9", 206.582, 29.022],
  ["M9", 216.582, 115.522],
  ["M9", 216.582, 117.022],
  ["M9", 216.582, 118.522],
  ["M9", 216.582, 120.022],
  ["M9", 216.582, 121.522],
  ["M9", 216.582, 123.022],
  ["M9", 216.582, 124.522],
  ["M9", 216.582, 126.022],
  ["M9", 216.582, 127.522],
  ["M9", 216.582, 129.022],
  ["M9", 211.582, 115.522],
  ["M9", 211.582, 117.022],
  ["M9", 211.582, 118.522],
  ["M9", 211.582, 120.022],
  ["M9", 211.582, 121.522],
  ["M9", 211.582, 123.022],
  ["M9", 211.582, 124.522],
  ["M9", 211.582, 126.022],
  ["M9", 211.582, 127.522],
  ["M9", 211.582, 129.022],
  ["M9", 206.582, 115.522],
  ["M9", 206.582, 117.022],
  ["M9", 206.582, 118.522],
  ["M9", 206.582, 120.022],
  ["M9", 206.582, 121.522],
  ["M9", 206.582, 123.022],
  ["M9", 206.582, 124.522],
  ["M9", 206.582, 126.022],
  ["M9", 206.582, 127.522],
  ["M9", 206.582, 129.022],
  ["M9", 216.582, 215.522],
  ["M9", 216.582, 217.022],
  ["M9", 216.582, 218.522],
  ["M9", 216.582, 220.022],
  ["M9", 216.582, 221.522],
  ["M9", 216.582, 223.022],
  ["M9", 216.582, 224.522],
  ["M9", 216.582, 226.022],
  ["M9", 216.582, 227.522],
  ["M9", 216.582, 229.022],
  ["M9", 211.582, 215.522],
  ["M9", 211.582, 217.022],
  ["M9", 211.582, 218.522],
  ["M9", 211.582, 220.022],
  ["M9", 211.582, 221.522],
  ["M9", 211.582, 223.022],
  ["M9", 211.582, 224.522],
  ["M9", 211.582, 226.022],
  ["M9", 211.582, 227.522],
  ["M9", 211.582, 229.022],
  ["M9", 206.582, 215.522],
  ["M9", 206.582, 217.022],
  ["M9", 206.582, 218.522],
  ["M9", 206.582, 220.022],
  ["M9", 206.582, 221.522],
  ["M9", 206.582, 223.022],
  ["M9", 206.582, 224.522],
  ["M9", 206.582, 226.022],
  ["M9", 206.582, 227.522],
  ["M9", 206.582, 229.022],
  ["M9", 216.582, 315.522],
  ["M9", 216.582, 317.022],
  ["M9", 216.582, 318.522],
  ["M9", 216.582, 320.022],
  ["M9", 216.582, 321.522],
  ["M9", 216.582, 323.022],
  ["M9", 216.582, 324.522],
  ["M9", 216.582, 326.022],
  ["M9", 216.582, 327.522],
  ["M9", 216.582, 329.022],
  ["M9", 211.582, 315.522],
  ["M9", 211.582, 317.022],
  ["M9", 211.582, 318.522],
  ["M9", 211.582, 320.022],
  ["M9", 211.582, 321.522],
  ["M9", 211.582, 323.022],
  ["M9", 211.582, 324.522],
  ["M9", 211.582, 326.022],
  ["M9", 211.582, 327.522],
  ["M9", 211.582, 329.022],
  ["M9", 206.582, 315.522],
  ["M9", 206.582, 317.022],
  ["M9", 206.582, 318.522],
  ["M9", 206.582, 320.022],
  ["M9", 206.582, 321.522],
  ["M9", 206.582, 323.022],
  ["M9", 206.582, 324.522],
  ["M9", 206.582, 326.022],
  ["M9", 206.582, 327.522],
  ["M9", 206.582, 329.022],
  ["M9", 266.582, 65.522],
  ["M9", 266.582, 67.022],
  ["M9", 266.582, 68.522],
  ["M9", 266.582, 70.022],
  ["M9", 266.582, 71.522],
  ["M9", 266.582, 73.022],
  ["M9", 266.582, 74.522],
  ["M9", 266.582, 76.022],
  ["M9", 266.582, 77.522],
  ["M9", 266.582, 79.022],
  ["M9", 261.582, 65.522],
  ["M9", 261.582, 67.022],
  ["M9", 261.582, 68.522],
  ["M9", 261.582, 70.022],
  ["M9", 261.582, 71.522],
  ["M9", 261.582, 73.022],
  ["M9", 261.582, 74.522],
  ["M9", 261.582, 76.022],
  ["M9", 261.582, 77.522],
  ["M9", 261.582, 79.022],
  ["M9", 256.582, 65.522],
  ["M9", 256.582, 67.022],
  ["M9", 256.582, 68.522],
  ["M9", 256.582, 70.022],
  ["M9", 256.582, 71.522],
  ["M9", 256.582, 73.022],
  ["M9", 256.582, 74.522],
  ["M9", 256.582, 76.022],
  ["M9", 256.582, 77.522],
  ["M9", 256.582, 79.022],
  ["M9", 266.582, 165.522],
  ["M9", 266.582, 167.022],
  ["M9", 266.582, 168.522],
  ["M9", 266.582, 170.022],
  ["M9", 266.582, 171.522],
  ["M9", 266.582, 173.022],
  ["M9", 266.582, 174.522],
  ["M9", 266.582, 176.022],
  ["M9", 266.582, 177.522],
  ["M9", 266.582, 179.022],
  ["M9", 261.582, 165.522],
  ["M9", 261.582, 167.022],
  ["M9", 261.582, 168.522],
  ["M9", 261.582, 170.022],
  ["M9", 261.582, 171.522],
  ["M9", 261.582, 173.022],
  ["M9", 261.582, 174.522],
  ["M9", 261.582, 176.022],
  ["M9", 261.582, 177.522],
  ["M9", 261.582, 179.022],
  ["M9", 256.582, 165.522],
  ["M9", 256.582, 167.022],
  ["M9", 256.582, 168.522],
  ["M9", 256.582, 170.022],
  ["M9", 256.582, 171.522],
  ["M9", 256.582, 173.022],
  ["M9", 256.582, 174.522],
  ["M9", 256.582, 176.022],
  ["M9", 256.582, 177.522],
  ["M9", 256.582, 179.022],
  ["M9", 266.582, 265.522],
  ["M9", 266.582, 267.022],
  ["M9", 266.582, 268.522],
  ["M9", 266.582, 270.022],
  ["M9", 266.582, 271.522],
  ["M9", 266.582, 273.022],
  ["M9", 266.582, 274.522],
  ["M9", 266.582, 276.022],
  ["M9", 266.582, 277.522],
  ["M9", 266.582, 279.022],
  ["M9", 261.582, 265.522],
  ["M9", 261.582, 267.022],
  ["M9", 261.582, 268.522],
  ["M9", 261.582, 270.022],
  ["M9", 261.582, 271.522],
  ["M9", 261.582, 273.022],
  ["M9", 261.582, 274.522],
  ["M9", 261.582, 276.022],
  ["M9", 261.582, 277.522],
  ["M9", 261.582, 279.022],
  ["M9", 256.582, 265.522],
  ["M9", 256.582, 267.022],
  ["M9", 256.582, 268.522],
  ["M9", 256.582, 270.022],
  ["M9", 256.582, 271.522],
  ["M9", 256.582, 273.022],
  ["M9", 256.582, 274.522],
  ["M9", 256.582, 276.022],
  ["M9", 256.582, 277.522],
  ["M9", 256.582, 279.022],
]
sources.VSS = [
  ["M9", 19.082, 65.522],
  ["M9", 19.082, 67.022],
  ["M9", 19.082, 68.522],
  ["M9", 19.082, 70.022],
  ["M9", 19.082, 71.522],
  ["M9", 19.082, 73.022],
  ["M9", 19.082, 74.522],
  ["M9", 19.082, 76.022],
  ["M9", 19.082, 77.522],
  ["M9", 19.082, 79.022],
  ["M9", 14.082, 65.522],
  ["M9", 14.082, 67.022],
  ["M9", 14.082, 68.522],
  ["M9", 14.082, 70.022],
  ["M9", 14.082, 71.522],
  ["M9", 14.082, 73.022],
  ["M9", 14.082, 74.522],
  ["M9", 14.082, 76.022],
  ["M9", 14.082, 77.522],
  ["M9", 14.082, 79.022],
  ["M9", 9.082, 65.522],
  ["M9", 9.082, 67.022],
  ["M9", 9.082, 68.522],
  ["M9", 9.082, 70.022],
  ["M9", 9.082, 71.522],
  ["M9", 9.082, 73.022],
  ["M9", 9.082, 74.522],
  ["M9", 9.082, 76.022],
  ["M9", 9.082, 77.522],
  ["M9", 9.082, 79.022],
  ["M9", 19.082, 165.522],
  ["M9", 19.082, 167.022],
  ["M9", 19.082, 168.522],
  ["M9", 19.082, 170.022],
  ["M9", 19.082, 171.522],
  ["M9", 19.082, 173.022],
  ["M9", 19.082, 174.522],
  ["M9", 19.082, 176.022],
  ["M9", 19.082, 177.522],
  ["M9", 19.082, 179.022],
  ["M9", 14.082, 165.522],
  ["M9", 14.082, 167.022],
  ["M9", 14.082, 168.522],
  ["M9", 14.082, 170.022],
  ["M9", 14.082, 171.522],
  ["M9", 14.082, 173.022],
  ["M9", 14.082, 174.522],
  ["M9", 14.082, 176.022],
  ["M9", 14.082, 177.522],
  ["M9", 14.082, 179.022],
  ["M9", 9.082, 165.522],
  ["M9", 9.082, 167.022],
  ["M9", 9.082, 168.522],
  ["M9", 9.082, 170.022],
  ["M9", 9.082, 171.522],
  ["M9", 9.082, 173.022],
  ["M9", 9.082, 174.522],
  ["M9", 9.082, 176.022],
  ["M9", 9.082, 177.522],
  ["M9", 9.082, 179.022],
  ["M9", 19.082, 265.522],
  ["M9", 19.082, 267.022],
  ["M9", 19.082, 268.522],
  ["M9", 19.082, 270.022],
  ["M9", 19.082, 271.522],
  ["M9", 19.082, 273.022],
  ["M9", 19.082, 274.522],
  ["M9", 19.082, 276.022],
  ["M9", 19.082, 277.522],
  ["M9", 19.082, 279.022],
  ["M9", 14.082, 265.522],
  ["M9", 14.082, 267.022],
  ["M9", 14.082, 268.522],
  ["M9", 14.082, 270.022],
  ["M9", 14.082, 271.522],
  ["M9", 14.082, 273.022],
  ["M9", 14.082, 274.522],
  ["M9", 14.082, 276.022],
  ["M9", 14.082, 277.522],
  ["M9", 14.082, 279.022],
  ["M9", 9.082, 265.522],
  ["M9", 9.082, 267.022],
  ["M9", 9.082, 268.522],
  ["M9", 9.082, 270.022],
  ["M9", 9.082, 271.522],
  ["M9", 9.082, 273.022],
  ["M9", 9.082, 274.522],
  ["M9", 9.082, 276.022],
  ["M9", 9.082, 277.522],
  ["M9", 9.082, 279.022],
  ["M9", 69.082, 15.522],
  ["M9", 69.082, 17.022],
  ["M9", 69.082, 18.522],
  ["M9", 69.082, 20.022],
  ["M9", 69.082, 21.522],
  ["M9", 69.082, 23.022],
  ["M9", 69.082, 24.522],
  ["M9", 69.082, 26.022],
  ["M9", 69.082, 27.522],
  ["M9", 69.082, 29.022],
  ["M9", 64.082, 15.522],
  ["M9", 64.082, 17.022],
  ["M9", 64.082, 18.522],
  ["M9", 64.082, 20.022],
  ["M9", 64.082, 21.522],
  ["M9", 64.082, 23.022],
  ["M9", 64.082, 24.522],
  ["M9", 64.082, 26.022],
  ["M9", 64.082, 27.522],
  ["M9", 64.082, 29.022],
  ["M9", 59.082, 15.522],
  ["M9", 59.082, 17.022],
  ["M9", 59.082, 18.522],
  ["M9", 59.082, 20.022],
  ["M9", 59.082, 21.522],
  ["M9", 59.082, 23.022],
  ["M9", 59.082, 24.522],
  ["M9", 59.082, 26.022],
  ["M9", 59.082, 27.522],
  ["M9", 59.082, 29.022],
  ["M9", 69.082, 115.522],
  ["M9", 69.082, 117.022],
  ["M9", 69.082, 118.522],
  ["M9", 69.082, 120.022],
  ["M9", 69.082, 121.522],
  ["M9", 69.082, 123.022],
  ["M9", 69.082, 124.522],
  ["M9", 69.082, 126.022],
  ["M9", 69.082, 127.522],
  ["M9", 69.082, 129.022],
  ["M9", 64.082, 115.522],
  ["M9", 64.082, 117.022],
  ["M9", 64.082, 118.522],
  ["M9", 64.082, 120.022],
  ["M9", 64.082, 121.522],
  ["M9", 64.082, 123.022],
  ["M9", 64.082, 124.522],
  ["M9", 64.082, 126.022],
  ["M9", 64.082, 127.522],
  ["M9", 64.082, 129.022],
  ["M9", 59.082, 115.522],
  ["M9", 59.082, 117.022],
  ["M9", 59.082, 118.522],
  ["M9", 59.082, 120.022],
  ["M9", 59.082, 121.522],
  ["M9", 59.082, 123.022],
  ["M9", 59.082, 124.522],
  ["M9", 59.082, 126.022],
  ["M9", 59.082, 127.522],
  ["M9", 59.082, 129.022],
  ["M9", 69.082, 215.522],
  ["M9", 69.082, 217.022],
  ["M9", 69.082, 218.522],
  ["M9", 69.082, 220.022],
  ["M9", 69.082, 221.522],
  ["M9", 69.082, 223.022],
  ["M9", 69.082, 224.522],
  ["M9", 69.082, 226.022],
  ["M9", 69.082, 227.522],
  ["M9", 69.082, 229.022],
  ["M9", 64.082, 215.522],
  ["M9", 64.082, 217.022],
  ["M9", 64.082, 218.522],
  ["M9", 64.082, 220.022],
  ["M9", 64.082, 221.522],
  ["M9", 64.082, 223.022],
  ["M9", 64.082, 224.522],
  ["M9", 64.082, 226.022],
  ["M9", 64.082, 227.522],
  ["M9", 64.082, 229.022],
  ["M9", 59.082, 215.522],
  ["M9", 59.082, 217.022],
  ["M9", 59.082, 218.522],
  ["M9", 59.082, 220.022],
  ["M9", 59.082, 221.522],
  ["M9", 59.082, 223.022],
  ["M9", 59.082, 224.522],
  ["M9", 59.082, 226.022],
  ["M9", 59.082, 227.522],
  ["M9", 59.082, 229.022],
  ["M9", 69.082, 315.522],
  ["M9", 69.082, 317.022],
  ["M9", 69.082, 318.522],
  ["M9", 69.082, 320.022],
  ["M9", 69.082, 321.522],
  ["M9", 69.082, 323.022],
  ["M9", 69.082, 324.522],
  ["M9", 69.082, 326.022],
  ["M9", 69.082, 327.522],
  ["M9", 69.082, 329.022],
  ["M9", 64.082, 315.522],
  ["M9", 64.082, 317.022],
  ["M9", 64.082, 318.522],
  ["M9", 64.082, 320.022],
  ["M9", 64.082, 321.522],
  ["M9", 64.082, 323.022],
  ["M9", 64.082, 324.522],
  ["M9", 64.082, 326.022],
  ["M9", 64.082, 327.522],
  ["M9", 64.082, 329.022],
  ["M9", 59.082, 315.522],
  ["M9", 59.082, 317.022],
  ["M9", 59.082, 318.522],
  ["M9", 59.082, 320.022],
  ["M9", 59.082, 321.522],
  ["M9", 59.082, 323.022],
  ["M9", 59.082, 324.522],
  ["M9", 59.082, 326.022],
  ["M9", 59.082, 327.522],
  ["M9", 59.082, 329.022],
  ["M9", 119.082, 65.522],
  ["M9", 119.082, 67.022],
  ["M9", 119.082, 68.522],
  ["M9", 119.082, 70.022],
  ["M9", 119.082, 71.522],
  ["M9", 119.082, 73.022],
  ["M9", 119.082, 74.522],
  ["M9", 119.082, 76.022],
  ["M9", 119.082, 77.522],
  ["M9", 119.082, 79.022],
  ["M9", 114.082, 65.522],
  ["M9", 114.082, 67.022],
  ["M9", 114.082, 68.522],
  ["M9", 114.082, 70.022],
  ["M9", 114.082, 71.522],
  ["M9", 114.082, 73.022],
  ["M9", 114.082, 74.522],
  ["M9", 114.082, 76.022],
  ["M9", 114.082, 77.522],
  ["M9", 114.082, 79.022],
  ["M9", 109.082, 65.522],
  ["M9", 109.082, 67.022],
  ["M9", 109.082, 68.522],
  ["M9", 109.082, 70.022],
  ["M9", 109.082, 71.522],
  ["M9", 109.082, 73.022],
  ["M9", 109.082, 74.522],
  ["M9", 109.082, 76.022],
  ["M9", 109.082, 77.522],
  ["M9", 109.082, 79.022],
  ["M9", 119.082, 265.522],
  ["M9", 119.082, 267.022],
  ["M9", 119.082, 268.522],
  ["M9", 119.082, 270.022],
  ["M9", 119.082, 271.522],
  ["M9", 119.082, 273.022],
  ["M9", 119.082, 274.522],
  ["M9", 119.082, 276.022],
  ["M9", 119.082, 277.522],
  ["M9", 119.082, 279.022],
  ["M9", 114.082, 265.522],
  ["M9", 114.082, 267.022],
  ["M9", 114.082, 268.522],
  ["M9", 114.082, 270.022],
  ["M9", 114.082, 271.522],
  ["M9", 114.082, 273.022],
  ["M9", 114.082, 274.522],
  ["M9", 114.082, 276.022],
  ["M9", 114.082, 277.522],
  ["M9", 114.082, 279.022],
  ["M9", 109.082, 265.522],
  ["M9", 109.082, 267.022],
  ["M9", 109.082, 268.522],
  ["M9", 109.082, 270.022],
  ["M9", 109.082, 271.522],
  ["M9", 109.082, 273.022],
  ["M9", 109.082, 274.522],
  ["M9", 109.082, 276.022],
  ["M9", 109.082, 277.522],
  ["M9", 109.082, 279.022],
  ["M9", 169.082, 15.522],
  ["M9", 169.082, 17.022],
  ["M9", 169.082, 18.522],
  ["M9", 169.082, 20.022],
  ["M9", 169.082, 21.522],
  ["M9", 169.082, 23.022],
  ["M9", 169.082, 24.522],
  ["M9", 169.082, 26.022],
  ["M9", 169.082, 27.522],
  ["M9", 169.082, 29.022],
  ["M9", 164.082, 15.522],
  ["M9", 164.082, 17.022],
  ["M9", 164.082, 18.522],
  ["M9", 164.082, 20.022],
  ["M9", 164.082, 21.522],
  ["M9", 164.082, 23.022],
  ["M9", 164.082, 24.522],
  ["M9", 164.082, 26.022],
  ["M9", 164.082, 27.522],
  ["M9", 164.082, 29.022],
  ["M9", 159.082, 15.522],
  ["M9", 159.082, 17.022],
  ["M9", 159.082, 18.522],
  ["M9", 159.082, 20.022],
  ["M9", 159.082, 21.522],
  ["M9", 159.082, 23.022],
  ["M9", 159.082, 24.522],
  ["M9", 159.082, 26.022],
  ["M9", 159.082, 27.522],
  ["M9", 159.082, 29.022],
  ["M9", 169.082, 115.522],
  ["M9", 169.082, 117.022],
  ["M9", 169.082, 118.522],
  ["M9", 169.082, 120.022],
  ["M9", 169.082, 121.522],
  ["M9", 169.082, 123.022],
  ["M9", 169.082, 124.522],
  ["M9", 169.082, 126.022],
  ["M9", 169.082, 127.522],
  ["M9", 169.082, 129.022],
  ["M9", 164.082, 115.522],
  ["M9", 164.082, 117.022],
  ["M9", 164.082, 118.522],
  ["M9", 164.082, 120.022],
  ["M9", 164.082, 121.522],
  ["M9", 164.082, 123.022],
  ["M9", 164.082, 124.522],
  ["M9", 164.082, 126.022],
  ["M9", 164.082, 127.522],
  ["M9", 164.082, 129.022],
  ["M9", 159.082, 115.522],
  ["M9", 159.082, 117.022],
  ["M9", 159.082, 118.522],
  ["M9", 159.082, 120.022],
  ["M9", 159.082, 121.522],
  ["M9", 159.082, 123.022],
  ["M9", 159.082, 124.522],
  ["M9", 159.082, 126.022],
  ["M9", 159.082, 127.522],
  ["M9", 159.082, 129.022],
  ["M9", 169.082, 215.522],
  ["M9", 169.082, 217.022],
  ["M9", 169.082, 218.522],
  ["M9", 169.082, 220.022],
  ["M9", 169.082, 221.522],
  ["M9", 169.082, 223.022],
  ["M9", 169.082, 224.522],
  ["M9", 169.082, 226.022],
  ["M9", 169.082, 227.522],
  ["M9", 169.082, 229.022],
  ["M9", 164.082, 215.522],
  ["M9", 164.082, 217.022],
  ["M9", 164.082, 218.522],
  ["M9", 164.082, 220.022],
  ["M9", 164.082, 221.522],
  ["M9", 164.082, 223.022],
  ["M9", 164.082, 224.522],
  ["M9", 164.082, 226.022],
  ["M9", 164.082, 227.522],
  ["M9", 164.082, 229.022],
  ["M9", 159.082, 215.522],
  ["M9", 159.082, 217.022],
  ["M9", 159.082, 218.522],
  ["M9", 159.082, 220.022],
  ["M9", 159.082, 221.522],
  ["M9", 159.082, 223.022],
  ["M9", 159.082, 224.522],
  ["M9", 159.082, 226.022],
  ["M9", 159.082, 227.522],
  ["M9", 159.082, 229.022],
  ["M9", 169.082, 315.522],
  ["M9", 169.082, 317.022],
  ["M9", 169.082, 318.522],
  ["M9", 169.082, 320.022],
  ["M9", 169.082, 321.522],
  ["M9", 169.082, 323.022],
  ["M9", 169.082, 324.522],
  ["M9", 169.082, 326.022],
  ["M9", 169.082, 327.522],
  ["M9", 169.082, 329.022],
  ["M9", 164.082, 315.522],
  ["M9", 164.082, 317.022],
  ["M9", 164.082, 318.522],
  ["M9", 164.082, 320.022],
  ["M9", 164.082, 321.522],
  ["M9", 164.082, 323.022],
  ["M9", 164.082, 324.522],
  ["M9", 164.082, 326.022],
  ["M9", 164.082, 327.522],
  ["M9", 164.082, 329.022],
  ["M9", 159.082, 315.522],
  ["M9", 159.082, 317.022],
  ["M9", 159.082, 318.522],
  ["M9", 159.082, 320.022],
  ["M9", 159.082, 321.522],
  ["M9", 159.082, 323.022],
  ["M9", 159.082, 324.522],
  ["M9", 159.082, 326.022],
  ["M9", 159.082, 327.522],
  ["M9", 159.082, 329.022],
  ["M9", 219.082, 65.522],
  ["M9", 219.082, 67.022],
  ["M9", 219.082, 68.522],
  ["M9", 219.082, 70.022],
  ["M9", 219.082, 71.522],
  ["M9", 219.082, 73.022],
  ["M9", 219.082, 74.522],
  ["M9", 219.082, 76.022],
  ["M9", 219.082, 77.522],
  ["M9", 219.082, 79.022],
  ["M9", 214.082, 65.522],
  ["M9", 214.082, 67.022],
  ["M9", 214.082, 68.522],
  ["M9", 214.082, 70.022],
  ["M9", 214.082, 71.522],
  ["M9", 214.082, 73.022],
  ["M9", 214.082, 74.522],
  ["M9", 214.082, 76.022],
  ["M9", 214.082, 77.522],
  ["M9", 214.082, 79.022],
  ["M9", 209.082, 65.522],
  ["M9", 209.082, 67.022],
  ["M9", 209.082, 68.522],
  ["M9", 209.082, 70.022],
  ["M9", 209.082, 71.522],
  ["M9", 209.082, 73.022],
  ["M9", 209.082, 74.522],
  ["M9", 209.082, 76.022],
  ["M9", 209.082, 77.522],
  ["M9", 209.082, 79.022],
  ["M9", 219.082, 165.522],
  ["M9", 219.082, 167.022],
  ["M9", 219.082, 168.522],
  ["M9", 219.082, 170.022],
  ["M9", 219.082, 171.522],
  ["M9", 219.082, 173.022],
  ["M9", 219.082, 174.522],
  ["M9", 219.082, 176.022],
  ["M9", 219.082, 177.522],
  ["M9", 219.082, 179.022],
  ["M9", 214.082, 165.522],
  ["M9", 214.082, 167.022],
  ["M9", 214.082, 168.522],
  ["M9", 214.082, 170.022],
  ["M9", 214.082, 171.522],
  ["M9", 214.082, 173.022],
  ["M9", 214.082, 174.522],
  ["M9", 214.082, 176.022],
  ["M9", 214.082, 177.522],
  ["M9", 214.082, 179.022],
  ["M9", 209.082, 165.522],
  ["M9", 209.082, 167.022],
  ["M9", 209.082, 168.522],
  ["M9", 209.082, 170.022],
  ["M9", 209.082, 171.522],
  ["M9", 209.082, 173.022],
  ["M9", 209.082, 174.522],
  ["M9", 209.082, 176.022],
  ["M9", 209.082, 177.522],
  ["M9", 209.082, 179.022],
  ["M9", 219.082, 265.522],
  ["M9", 219.082, 267.022],
  ["M9", 219.082, 268.522],
  ["M9", 219.082, 270.022],
  ["M9", 219.082, 271.522],
  ["M9", 219.082, 273.022],
  ["M9", 219.082, 274.522],
  ["M9", 219.082, 276.022],
  ["M9", 219.082, 277.522],
  ["M9", 219.082, 279.022],
  ["M9", 214.082, 265.522],
  ["M9", 214.082, 267.022],
  ["M9", 214.082, 268.522],
  ["M9", 214.082, 270.022],
  ["M9", 214.082, 271.522],
  ["M9", 214.082, 273.022],
  ["M9", 214.082, 274.522],
  ["M9", 214.082, 276.022],
  ["M9", 214.082, 277.522],
  ["M9", 214.082, 279.022],
  ["M9", 209.082, 265.522],
  ["M9", 209.082, 267.022],
  ["M9", 209.082, 268.522],
  ["M9", 209.082, 270.022],
  ["M9", 209.082, 271.522],
  ["M9", 209.082, 273.022],
  ["M9", 209.082, 274.522],
  ["M9", 209.082, 276.022],
  ["M9", 209.082, 277.522],
  ["M9", 209.082, 279.022],
  ["M9", 269.082, 15.522],
  ["M9", 269.082, 17.022],
  ["M9", 269.082, 18.522],
  ["M9", 269.082, 20.022],
  ["M9", 269.082, 21.522],
  ["M9", 269.082, 23.022],
  ["M9", 269.082, 24.522],
  ["M9", 269.082, 26.022],
  ["M9", 269.082, 27.522],
  ["M9", 269.082, 29.022],
  ["M9", 264.082, 15.522],
  ["M9", 264.082, 17.022],
  ["M9", 264.082, 18.522],
  ["M9", 264.082, 20.022],
  ["M9", 264.082, 21.522],
  ["M9", 264.082, 23.022],
  ["M9", 264.082, 24.522],
  ["M9", 264.082, 26.022],
  ["M9", 264.082, 27.522],
  ["M9", 264.082, 29.022],
  ["M9", 259.082, 15.522],
  ["M9", 259.082, 17.022],
  ["M9", 259.082, 18.522],
  ["M9", 259.082, 20.022],
  ["M9", 259.082, 21.522],
  ["M9", 259.082, 23.022],
  ["M9", 259.082, 24.522],
  ["M9", 259.082, 26.022],
  ["M9", 259.082, 27.522],
  ["M9", 259.082, 29.022],
  ["M9", 269.082, 115.522],
  ["M9", 269.082, 117.022],
  ["M9", 269.082, 118.522],
  ["M9", 269.082, 120.022],
  ["M9", 269.082, 121.522],
  ["M9", 269.082, 123.022],
  ["M9", 269.082, 124.522],
  ["M9", 269.082, 126.022],
  ["M9", 269.082, 127.522],
  ["M9", 269.082, 129.022],
  ["M9", 264.082, 115.522],
  ["M9", 264.082, 117.022],
  ["M9", 264.082, 118.522],
  ["M9", 264.082, 120.022],
  ["M9", 264.082, 121.522],
  ["M9", 264.082, 123.022],
  ["M9", 264.082, 124.522],
  ["M9", 264.082, 126.022],
  ["M9", 264.082, 127.522],
  ["M9", 264.082, 129.022],
  ["M9", 259.082, 115.522],
  ["M9", 259.082, 117.022],
  ["M9", 259.082, 118.522],
  ["M9", 259.082, 120.022],
  ["M9", 259.082, 121.522],
  ["M9", 259.082, 123.022],
  ["M9", 259.082, 124.522],
  ["M9", 259.082, 126.022],
  ["M9", 259.082, 127.522],
  ["M9", 259.082, 129.022],
  ["M9", 269.082, 215.522],
  ["M9", 269.082, 217.022],
  ["M9", 269.082, 218.522],
  ["M9", 269.082, 220.022],
  ["M9", 269.082, 221.522],
  ["M9", 269.082, 223.022],
  ["M9", 269.082, 224.522],
  ["M9", 269.082, 226.022],
  ["M9", 269.082, 227.522],
  ["M9", 269.082, 229.022],
  ["M9", 264.082, 215.522],
  ["M9", 264.082, 217.022],
  ["M9", 264.082, 218.522],
  ["M9", 264.082, 220.022],
  ["M9", 264.082, 221.522],
  ["M9", 264.082, 223.022],
  ["M9", 264.082, 224.522],
  ["M9", 264.082, 226.022],
  ["M9", 264.082, 227.522],
  ["M9", 264.082, 229.022],
  ["M9", 259.082, 215.522],
  ["M9", 259.082, 217.022],
  ["M9", 259.082, 218.522],
  ["M9", 259.082, 220.022],
  ["M9", 259.082, 221.522],
  ["M9", 259.082, 223.022],
  ["M9", 259.082, 224.522],
  ["M9", 259.082, 226.022],
  ["M9", 259.082, 227.522],
  ["M9", 259.082, 229.022],
  ["M9", 269.082, 315.522],
  ["M9", 269.082, 317.022],
  ["M9", 269.082, 318.522],
  ["M9", 269.082, 320.022],
  ["M9", 269.082, 321.522],
  ["M9", 269.082, 323.022],
  ["M9", 269.082, 324.522],
  ["M9", 269.082, 326.022],
  ["M9", 269.082, 327.522],
  ["M9", 269.082, 329.022],
  ["M9", 264.082, 315.522],
  ["M9", 264.082, 317.022],
  ["M9", 264.082, 318.522],
  ["M9", 264.082, 320.022],
  ["M9", 264.082, 321.522],
  ["M9", 264.082, 323.022],
  ["M9", 264.082, 324.522],
  ["M9", 264.082, 326.022],
  ["M9", 264.082, 327.522],
  ["M9", 264.082, 329.022],
  ["M9", 259.082, 315.522],
  ["M9", 259.082, 317.022],
  ["M9", 259.082, 318.522],
  ["M9", 259.082, 320.022],
  ["M9", 259.082, 321.522],
  ["M9", 259.082, 323.022],
  ["M9", 259.082, 324.522],
  ["M9", 259.082, 326.022],
  ["M9", 259.082, 327.522],
  ["M9", 259.082, 329.022],
]
sources.VDD_PLL = [
  ["M9", 106.582, 165.522],
  ["M9", 106.582, 167.022],
  ["M9", 106.582, 168.522],
  ["M9", 106.582, 170.022],
  ["M9", 106.582, 171.522],
  ["M9", 106.582, 173.022],
  ["M9", 106.582, 174.522],
  ["M9", 106.582, 176.022],
  ["M9", 106.582, 177.522],
  ["M9", 106.582, 179.022],
  ["M9", 109.082, 165.522],
  ["M9", 109.082, 167.022],
  ["M9", 109.082, 168.522],
  ["M9", 109.082, 170.022],
  ["M9", 109.082, 171.522],
  ["M9", 109.082, 173.022],
  ["M9", 109.082, 174.522],
  ["M9", 109.082, 176.022],
  ["M9", 109.082, 177.522],
  ["M9", 109.082, 179.022],
  ["M9", 111.582, 165.522],
  ["M9", 111.582, 167.022],
  ["M9", 111.582, 168.522],
  ["M9", 111.582, 170.022],
  ["M9", 111.582, 171.522],
  ["M9", 111.582, 173.022],
  ["M9", 111.582, 174.522],
  ["M9", 111.582, 176.022],
  ["M9", 111.582, 177.522],
  ["M9", 111.582, 179.022],
  ["M9", 114.082, 165.522],
  ["M9", 114.082, 167.022],
  ["M9", 114.082, 168.522],
  ["M9", 114.082, 170.022],
  ["M9", 114.082, 171.522],
  ["M9", 114.082, 173.022],
  ["M9", 114.082, 174.522],
  ["M9", 114.082, 176.022],
  ["M9", 114.082, 177.522],
  ["M9", 114.082, 179.022],
  ["M9", 116.582, 165.522],
  ["M9", 116.582, 167.022],
  ["M9", 116.582, 168.522],
  ["M9", 116.582, 170.022],
  ["M9", 116.582, 171.522],
  ["M9", 116.582, 173.022],
  ["M9", 116.582, 174.522],
  ["M9", 116.582, 176.022],
  ["M9", 116.582, 177.522],
  ["M9", 116.582, 179.022],
  ["M9", 119.082, 165.522],
  ["M9", 119.082, 167.022],
  ["M9", 119.082, 168.522],
  ["M9", 119.082, 170.022],
  ["M9", 119.082, 171.522],
  ["M9", 119.082, 173.022],
  ["M9", 119.082, 174.522],
  ["M9", 119.082, 176.022],
  ["M9", 119.082, 177.522],
  ["M9", 119.082, 179.022],
  ["M9", 156.582, 165.522],
  ["M9", 156.582, 167.022],
  ["M9", 156.582, 168.522],
  ["M9", 156.582, 170.022],
  ["M9", 156.582, 171.522],
  ["M9", 156.582, 173.022],
  ["M9", 156.582, 174.522],
  ["M9", 156.582, 176.022],
  ["M9", 156.582, 177.522],
  ["M9", 156.582, 179.022],
  ["M9", 159.082, 165.522],
  ["M9", 159.082, 167.022],
  ["M9", 159.082, 168.522],
  ["M9", 159.082, 170.022],
  ["M9", 159.082, 171.522],
  ["M9", 159.082, 173.022],
  ["M9", 159.082, 174.522],
  ["M9", 159.082, 176.022],
  ["M9", 159.082, 177.522],
  ["M9", 159.082, 179.022],
  ["M9", 161.582, 165.522],
  ["M9", 161.582, 167.022],
  ["M9", 161.582, 168.522],
  ["M9", 161.582, 170.022],
  ["M9", 161.582, 171.522],
  ["M9", 161.582, 173.022],
  ["M9", 161.582, 174.522],
  ["M9", 161.582, 176.022],
  ["M9", 161.582, 177.522],
  ["M9", 161.582, 179.022],
  ["M9", 164.082, 165.522],
  ["M9", 164.082, 167.022],
  ["M9", 164.082, 168.522],
  ["M9", 164.082, 170.022],
  ["M9", 164.082, 171.522],
  ["M9", 164.082, 173.022],
  ["M9", 164.082, 174.522],
  ["M9", 164.082, 176.022],
  ["M9", 164.082, 177.522],
  ["M9", 164.082, 179.022],
  ["M9", 166.582, 165.522],
  ["M9", 166.582, 167.022],
  ["M9", 166.582, 168.522],
  ["M9", 166.582, 170.022],
  ["M9", 166.582, 171.522],
  ["M9", 166.582, 173.022],
  ["M9", 166.582, 174.522],
  ["M9", 166.582, 176.022],
  ["M9", 166.582, 177.522],
  ["M9", 166.582, 179.022],
  ["M9", 169.082, 165.522],
  ["M9", 169.082, 167.022],
  ["M9", 169.082, 168.522],
  ["M9", 169.082, 170.022],
  ["M9", 169.082, 171.522],
  ["M9", 169.082, 173.022],
  ["M9", 169.082, 174.522],
  ["M9", 169.082, 176.022],
  ["M9", 169.082, 177.522],
  ["M9", 169.082, 179.022],
]
