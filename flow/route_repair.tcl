source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN) {slow fast}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR ON GLOBAL ROUTES
# The guides of flow/route_guides.tcl, with the leaf clock nets on M5 to M7.
read_guides $::env(GUIDES)
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "route: global routes, corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
# Slew, capacitance and fan-out first: placement's repair ran on estimated
# wires, and a net can pass there and fail on the global routes.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
detailed_placement
check_placement -verbose

# The final global route, antennas, fill and the wires follow in
# flow/route_wires.tcl, and the extracted timing in flow/route_timing.tcl.
write_db $::env(OUT)
