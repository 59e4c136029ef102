source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_global.tcl]
# Guides for the timing repair: flow/route_repair.tcl reads them, so that it
# sees the clock wires that flow/route_wires.tcl will build.
read_db $::env(IN)
clock_layer_global_route congestion.rpt -guide_file $::env(OUT)
