source [file join [file dirname [info script]] .. flow settings.tcl]
# No timing views are loaded, so the router keeps every clock net, the new
# leaf too, on the clock layers (see flow/route_global.tcl).
read_db $::env(IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment

# NETS OF THE ECO
# Their old wires go, and the incremental global route gives them guides.
set nets {}
set file [open [file rootname $::env(IN)].nets]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  lappend nets $net
}
close $file

global_route -start_incremental -congestion_report_file $report_dir/eco_congestion.rpt
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
# Wires of release-1 are loaded as they are; the router moves one only
# where a new wire cannot pass otherwise.
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $report_dir/eco_route_drc.rpt \
  -verbose 1
check_wiring

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
