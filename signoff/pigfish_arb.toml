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
  ["M9", 11.616, 11.424],
  ["M9", 11.616, 15.424],
  ["M9", 11.616, 19.424],
  ["M9", 11.616, 23.424],
  ["M9", 1.616, 11.424],
  ["M9", 1.616, 15.424],
  ["M9", 1.616, 19.424],
  ["M9", 1.616, 23.424],
  ["M9", 11.616, 111.424],
  ["M9", 11.616, 115.424],
  ["M9", 11.616, 119.424],
  ["M9", 11.616, 123.424],
  ["M9", 1.616, 111.424],
  ["M9", 1.616, 115.424],
  ["M9", 1.616, 119.424],
  ["M9", 1.616, 123.424],
  ["M9", 11.616, 211.424],
  ["M9", 11.616, 215.424],
  ["M9", 11.616, 219.424],
  ["M9", 11.616, 223.424],
  ["M9", 1.616, 211.424],
  ["M9", 1.616, 215.424],
  ["M9", 1.616, 219.424],
  ["M9", 1.616, 223.424],
  ["M9", 11.616, 311.424],
  ["M9", 11.616, 315.424],
  ["M9", 11.616, 319.424],
  ["M9", 11.616, 323.424],
  ["M9", 1.616, 311.424],
  ["M9", 1.616, 315.424],
  ["M9", 1.616, 319.424],
  ["M9", 1.616, 323.424],
  ["M9", 61.616, 61.424],
  ["M9", 61.616, 65.424],
  ["M9", 61.616, 69.424],
  ["M9", 61.616, 73.424],
  ["M9", 51.616, 61.424],
  ["M9", 51.616, 65.424],
  ["M9", 51.616, 69.424],
  ["M9", 51.616, 73.424],
  ["M9", 61.616, 161.424],
  ["M9", 61.616, 165.424],
  ["M9", 61.616, 169.424],
  ["M9", 61.616, 173.424],
  ["M9", 51.616, 161.424],
  ["M9", 51.616, 165.424],
  ["M9", 51.616, 169.424],
  ["M9", 51.616, 173.424],
  ["M9", 61.616, 261.424],
  ["M9", 61.616, 265.424],
  ["M9", 61.616, 269.424],
  ["M9", 61.616, 273.424],
  ["M9", 51.616, 261.424],
  ["M9", 51.616, 265.424],
  ["M9", 51.616, 269.424],
  ["M9", 51.616, 273.424],
  ["M9", 111.616, 11.424],
  ["M9", 111.616, 15.424],
  ["M9", 111.616, 19.424],
  ["M9", 111.616, 23.424],
  ["M9", 101.616, 11.424],
  ["M9", 101.616, 15.424],
  ["M9", 101.616, 19.424],
  ["M9", 101.616, 23.424],
  ["M9", 111.616, 111.424],
  ["M9", 111.616, 115.424],
  ["M9", 111.616, 119.424],
  ["M9", 111.616, 123.424],
  ["M9", 101.616, 111.424],
  ["M9", 101.616, 115.424],
  ["M9", 101.616, 119.424],
  ["M9", 101.616, 123.424],
  ["M9", 111.616, 211.424],
  ["M9", 111.616, 215.424],
  ["M9", 111.616, 219.424],
  ["M9", 111.616, 223.424],
  ["M9", 101.616, 211.424],
  ["M9", 101.616, 215.424],
  ["M9", 101.616, 219.424],
  ["M9", 101.616, 223.424],
  ["M9", 111.616, 311.424],
  ["M9", 111.616, 315.424],
  ["M9", 111.616, 319.424],
  ["M9", 111.616, 323.424],
  ["M9", 101.616, 311.424],
  ["M9", 101.616, 315.424],
  ["M9", 101.616, 319.424],
  ["M9", 101.616, 323.424],
  ["M9", 161.616, 61.424],
  ["M9", 161.616, 65.424],
  ["M9", 161.616, 69.424],
  ["M9", 161.616, 73.424],
  ["M9", 151.616, 61.424],
  ["M9", 151.616, 65.424],
  ["M9", 151.616, 69.424],
  ["M9", 151.616, 73.424],
  ["M9", 161.616, 261.424],
  ["M9", 161.616, 265.424],
  ["M9", 161.616, 269.424],
  ["M9", 161.616, 273.424],
  ["M9", 151.616, 261.424],
  ["M9", 151.616, 265.424],
  ["M9", 151.616, 269.424],
  ["M9", 151.616, 273.424],
  ["M9", 211.616, 11.424],
  ["M9", 211.616, 15.424],
  ["M9", 211.616, 19.424],
  ["M9", 211.616, 23.424],
  ["M9", 201.616, 11.424],
  ["M9", 201.616, 15.424],
  ["M9", 201.616, 19.424],
  ["M9", 201.616, 23.424],
  ["M9", 211.616, 111.424],
  ["M9", 211.616, 115.424],
  ["M9", 211.616, 119.424],
  ["M9", 211.616, 123.424],
  ["M9", 201.616, 111.424],
  ["M9", 201.616, 115.424],
  ["M9", 201.616, 119.424],
  ["M9", 201.616, 123.424],
  ["M9", 211.616, 211.424],
  ["M9", 211.616, 215.424],
  ["M9", 211.616, 219.424],
  ["M9", 211.616, 223.424],
  ["M9", 201.616, 211.424],
  ["M9", 201.616, 215.424],
  ["M9", 201.616, 219.424],
  ["M9", 201.616, 223.424],
  ["M9", 211.616, 311.424],
  ["M9", 211.616, 315.424],
  ["M9", 211.616, 319.424],
  ["M9", 211.616, 323.424],
  ["M9", 201.616, 311.424],
  ["M9", 201.616, 315.424],
  ["M9", 201.616, 319.424],
  ["M9", 201.616, 323.424],
  ["M9", 261.616, 61.424],
  ["M9", 261.616, 65.424],
  ["M9", 261.616, 69.424],
  ["M9", 261.616, 73.424],
  ["M9", 251.616, 61.424],
  ["M9", 251.616, 65.424],
  ["M9", 251.616, 69.424],
  ["M9", 251.616, 73.424],
  ["M9", 261.616, 161.424],
  ["M9", 261.616, 165.424],
  ["M9", 261.616, 169.424],
  ["M9", 261.616, 173.424],
  ["M9", 251.616, 161.424],
  ["M9", 251.616, 165.424],
  ["M9", 251.616, 169.424],
  ["M9", 251.616, 173.424],
  ["M9", 261.616, 261.424],
  ["M9", 261.616, 265.424],
  ["M9", 261.616, 269.424],
  ["M9", 261.616, 273.424],
  ["M9", 251.616, 261.424],
  ["M9", 251.616, 265.424],
  ["M9", 251.616, 269.424],
  ["M9", 251.616, 273.424],
]
sources.VSS = [
  ["M9", 16.616, 61.424],
  ["M9", 16.616, 65.424],
  ["M9", 16.616, 69.424],
  ["M9", 16.616, 73.424],
  ["M9", 6.616, 61.424],
  ["M9", 6.616, 65.424],
  ["M9", 6.616, 69.424],
  ["M9", 6.616, 73.424],
  ["M9", 16.616, 161.424],
  ["M9", 16.616, 165.424],
  ["M9", 16.616, 169.424],
  ["M9", 16.616, 173.424],
  ["M9", 6.616, 161.424],
  ["M9", 6.616, 165.424],
  ["M9", 6.616, 169.424],
  ["M9", 6.616, 173.424],
  ["M9", 16.616, 261.424],
  ["M9", 16.616, 265.424],
  ["M9", 16.616, 269.424],
  ["M9", 16.616, 273.424],
  ["M9", 6.616, 261.424],
  ["M9", 6.616, 265.424],
  ["M9", 6.616, 269.424],
  ["M9", 6.616, 273.424],
  ["M9", 66.616, 11.424],
  ["M9", 66.616, 15.424],
  ["M9", 66.616, 19.424],
  ["M9", 66.616, 23.424],
  ["M9", 56.616, 11.424],
  ["M9", 56.616, 15.424],
  ["M9", 56.616, 19.424],
  ["M9", 56.616, 23.424],
  ["M9", 66.616, 111.424],
  ["M9", 66.616, 115.424],
  ["M9", 66.616, 119.424],
  ["M9", 66.616, 123.424],
  ["M9", 56.616, 111.424],
  ["M9", 56.616, 115.424],
  ["M9", 56.616, 119.424],
  ["M9", 56.616, 123.424],
  ["M9", 66.616, 211.424],
  ["M9", 66.616, 215.424],
  ["M9", 66.616, 219.424],
  ["M9", 66.616, 223.424],
  ["M9", 56.616, 211.424],
  ["M9", 56.616, 215.424],
  ["M9", 56.616, 219.424],
  ["M9", 56.616, 223.424],
  ["M9", 66.616, 311.424],
  ["M9", 66.616, 315.424],
  ["M9", 66.616, 319.424],
  ["M9", 66.616, 323.424],
  ["M9", 56.616, 311.424],
  ["M9", 56.616, 315.424],
  ["M9", 56.616, 319.424],
  ["M9", 56.616, 323.424],
  ["M9", 116.616, 61.424],
  ["M9", 116.616, 65.424],
  ["M9", 116.616, 69.424],
  ["M9", 116.616, 73.424],
  ["M9", 106.616, 61.424],
  ["M9", 106.616, 65.424],
  ["M9", 106.616, 69.424],
  ["M9", 106.616, 73.424],
  ["M9", 116.616, 261.424],
  ["M9", 116.616, 265.424],
  ["M9", 116.616, 269.424],
  ["M9", 116.616, 273.424],
  ["M9", 106.616, 261.424],
  ["M9", 106.616, 265.424],
  ["M9", 106.616, 269.424],
  ["M9", 106.616, 273.424],
  ["M9", 166.616, 11.424],
  ["M9", 166.616, 15.424],
  ["M9", 166.616, 19.424],
  ["M9", 166.616, 23.424],
  ["M9", 156.616, 11.424],
  ["M9", 156.616, 15.424],
  ["M9", 156.616, 19.424],
  ["M9", 156.616, 23.424],
  ["M9", 166.616, 111.424],
  ["M9", 166.616, 115.424],
  ["M9", 166.616, 119.424],
  ["M9", 166.616, 123.424],
  ["M9", 156.616, 111.424],
  ["M9", 156.616, 115.424],
  ["M9", 156.616, 119.424],
  ["M9", 156.616, 123.424],
  ["M9", 166.616, 211.424],
  ["M9", 166.616, 215.424],
  ["M9", 166.616, 219.424],
  ["M9", 166.616, 223.424],
  ["M9", 156.616, 211.424],
  ["M9", 156.616, 215.424],
  ["M9", 156.616, 219.424],
  ["M9", 156.616, 223.424],
  ["M9", 166.616, 311.424],
  ["M9", 166.616, 315.424],
  ["M9", 166.616, 319.424],
  ["M9", 166.616, 323.424],
  ["M9", 156.616, 311.424],
  ["M9", 156.616, 315.424],
  ["M9", 156.616, 319.424],
  ["M9", 156.616, 323.424],
  ["M9", 216.616, 61.424],
  ["M9", 216.616, 65.424],
  ["M9", 216.616, 69.424],
  ["M9", 216.616, 73.424],
  ["M9", 206.616, 61.424],
  ["M9", 206.616, 65.424],
  ["M9", 206.616, 69.424],
  ["M9", 206.616, 73.424],
  ["M9", 216.616, 161.424],
  ["M9", 216.616, 165.424],
  ["M9", 216.616, 169.424],
  ["M9", 216.616, 173.424],
  ["M9", 206.616, 161.424],
  ["M9", 206.616, 165.424],
  ["M9", 206.616, 169.424],
  ["M9", 206.616, 173.424],
  ["M9", 216.616, 261.424],
  ["M9", 216.616, 265.424],
  ["M9", 216.616, 269.424],
  ["M9", 216.616, 273.424],
  ["M9", 206.616, 261.424],
  ["M9", 206.616, 265.424],
  ["M9", 206.616, 269.424],
  ["M9", 206.616, 273.424],
  ["M9", 266.616, 11.424],
  ["M9", 266.616, 15.424],
  ["M9", 266.616, 19.424],
  ["M9", 266.616, 23.424],
  ["M9", 256.616, 11.424],
  ["M9", 256.616, 15.424],
  ["M9", 256.616, 19.424],
  ["M9", 256.616, 23.424],
  ["M9", 266.616, 111.424],
  ["M9", 266.616, 115.424],
  ["M9", 266.616, 119.424],
  ["M9", 266.616, 123.424],
  ["M9", 256.616, 111.424],
  ["M9", 256.616, 115.424],
  ["M9", 256.616, 119.424],
  ["M9", 256.616, 123.424],
  ["M9", 266.616, 211.424],
  ["M9", 266.616, 215.424],
  ["M9", 266.616, 219.424],
  ["M9", 266.616, 223.424],
  ["M9", 256.616, 211.424],
  ["M9", 256.616, 215.424],
  ["M9", 256.616, 219.424],
  ["M9", 256.616, 223.424],
  ["M9", 266.616, 311.424],
  ["M9", 266.616, 315.424],
  ["M9", 266.616, 319.424],
  ["M9", 266.616, 323.424],
  ["M9", 256.616, 311.424],
  ["M9", 256.616, 315.424],
  ["M9", 256.616, 319.424],
  ["M9", 256.616, 323.424],
]
sources.VDD_PLL = [
  ["M9", 103.376, 161.424],
  ["M9", 103.376, 165.424],
  ["M9", 103.376, 169.424],
  ["M9", 103.376, 173.424],
  ["M9", 107.376, 161.424],
  ["M9", 107.376, 165.424],
  ["M9", 107.376, 169.424],
  ["M9", 107.376, 173.424],
  ["M9", 111.376, 161.424],
  ["M9", 111.376, 165.424],
  ["M9", 111.376, 169.424],
  ["M9", 111.376, 173.424],
  ["M9", 115.376, 161.424],
  ["M9", 115.376, 165.424],
  ["M9", 115.376, 169.424],
  ["M9", 115.376, 173.424],
  ["M9", 153.376, 161.424],
  ["M9", 153.376, 165.424],
  ["M9", 153.376, 169.424],
  ["M9", 153.376, 173.424],
  ["M9", 157.376, 161.424],
  ["M9", 157.376, 165.424],
  ["M9", 157.376, 169.424],
  ["M9", 157.376, 173.424],
  ["M9", 161.376, 161.424],
  ["M9", 161.376, 165.424],
  ["M9", 161.376, 169.424],
  ["M9", 161.376, 173.424],
  ["M9", 165.376, 161.424],
  ["M9", 165.376, 165.424],
  ["M9", 165.376, 169.424],
  ["M9", 165.376, 173.424],
]
