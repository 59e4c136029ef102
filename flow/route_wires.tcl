source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_global.tcl]
# The final global route, antennas, fill and detailed route, with the clock
# nets on M5 to M7 (see flow/route_global.tcl).
read_db $::env(IN)
clock_layer_global_route congestion_wires.rpt
set report_dir [file dirname $::env(OUT)]/reports

# ANTENNAS
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  repair_antennas
  check_antennas
}

# FILL
# Decap cells carry M1 inside, so every gap is filled before the router sees
# the rows, with the largest decap that fits and filler in the rest.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
