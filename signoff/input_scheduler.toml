include = "signoff/input_scheduler.limits.toml"
design = "designs/input_scheduler.json"

[files]
synth = "build/input_scheduler/1_synth.v"
def = "build/input_scheduler/final.def"
gds = "build/input_scheduler/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit's register-file model has the wrong ports
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/input_scheduler.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/input_scheduler.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
