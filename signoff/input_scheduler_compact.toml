# the compact derivative: revision B0's design in the smaller outline that the bump lattice sets
include = "signoff/input_scheduler_compact.limits.toml"
design = "compact/input_scheduler.json"

[files]
synth = "build/compact/input_scheduler/1_synth.v"
def = "build/compact/input_scheduler/final.def"
gds = "build/compact/input_scheduler/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit's register-file model has the wrong ports
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# the top's PLL, for the testbench that tests this partition where it stands
[[macro]]
name = "quadrant_pll"
lef = "views/quadrant_pll.lef"
lib = { slow = "views/quadrant_pll_ss.lib", typical = "views/quadrant_pll_tt.lib", fast = "views/quadrant_pll_ff.lib" }
model = ["build/compact/src/models/quadrant_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/input_scheduler_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/input_scheduler_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/input_scheduler_b0.sdc"]

# port budgets of the partition, derived from the top's in the specification

# request and grant pins: 600 ps at the block port and 100 ps of top-level buffer and wire
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan pins: 600 ps at the block's scan ports on the south edge and 240 ps of buffered wire up to the
# partitions at the north end
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# spine interface, reset and test pins: flops in the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# every pin during scan shift and capture: 3 ns at the block port and 400 ps in the top
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
