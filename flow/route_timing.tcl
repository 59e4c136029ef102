source [file join [file dirname [info script]] settings.tcl]
# Netlist, extraction and timing of the routed database, at both corners.
load_design $::env(IN) {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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
