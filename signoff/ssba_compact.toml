# DERIVATIVE WITH 128-WORD SRAMS (RELEASE 3.0)
# Release 2.1's function from the triply patched copy of the RTL (record
# number, SRAM clock gates, fakeram7_128x64), laid out anew at 941 ps in its
# own outline at 54% starting utilization. No frozen table: nothing of a
# released layout is kept.
include = "signoff/ssba_compact.limits.toml"
design = "compact/ssba_compact.json"
patience = 3

[files]
synth = "build/ssba_compact/synth/ssba.v"
def = "build/ssba_compact/final/ssba.def"
gds = "build/ssba_compact/final/ssba.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["compact/fakeram7_128x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssba_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssba_compact_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
