include = "signoff/ssba_eco1.limits.toml"
design = "eco/ssba_eco1.json"
patience = 3

[files]
synth = "build/ssba_eco1/synth/ssba.v"
def = "build/ssba_eco1/final/ssba.def"
gds = "build/ssba_eco1/final/ssba.gds"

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

# RELEASE-1 AS THE START
# The ECO reroutes its nets on M2 to M7, so those layers are bounded by the
# goal on nets_rerouted, and M1 takes the new vias onto the cells' pins.
# The grid on M8 and M9 must not change. Fill and decap cells are not
# counted by the check, so the ones that give way need no exception.
[frozen]
start = "build/ssba/final/ssba.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# GOALS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 16 flops and 105 gates and buffers of the edit script
[[goal]]
figure = "cells_added"
min = 121
max = 121

# The edit lists 147 nets (121 new, 26 of release-1 that gain or lose a
# pin); the router may move up to a fifth as many neighbours.
[[goal]]
figure = "nets_rerouted"
max = 176
