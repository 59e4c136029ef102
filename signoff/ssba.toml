include = "signoff/ssba.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ssba/synth/ssba.v"
def = "build/ssba/final/ssba.def"
gds = "build/ssba/final/ssba.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssba_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
