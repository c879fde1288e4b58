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
