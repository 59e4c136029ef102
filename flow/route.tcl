source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN) {slow fast}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# GLOBAL ROUTE
# Routing stops here with an error if overflow is left.
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "route: global routes, corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -max
report_tns -min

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

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so the layout is written first.
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUT)].spef
read_spef [file rootname $::env(OUT)].spef
foreach corner {slow fast} {
  puts "route: extracted, corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -max
report_tns -min
report_clock_latency -scenes slow
report_checks -path_delay min_max -group_path_count 20 > [file rootname $::env(OUT)]_timing.rpt
