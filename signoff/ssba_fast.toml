# 1.2 GHZ SPEED GRADE (RELEASE 2.0)
# Release 1.1's design, from the ECO's patched copy of the RTL, laid out
# again at 833 ps in release 1.0's outline.
include = "signoff/ssba_fast.limits.toml"
design = "fast/ssba_fast.json"
patience = 3

[files]
synth = "build/ssba_fast/synth/ssba.v"
def = "build/ssba_fast/final/ssba.def"
gds = "build/ssba_fast/final/ssba.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssba_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssba_fast_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# DROP-IN INTO RELEASE 1.0'S PLACE
# The grade replaces release 1.0 on the chip, so its ports, pin shapes, pin
# order and outline must be release-1's. Placement and wires are laid out
# anew at 833 ps and are free.
[frozen]
start = "build/ssba/final/ssba.def"
keep = ["ports", "pins", "pin_order", "outline"]
