# Global route in a session that loads no timing views, shared by
# flow/route_guides.tcl and flow/route_wires.tcl. The router gives its clock
# layer range only to clock nets that reach no register or macro clock pin,
# and it learns which pins those are from the timing views; without them
# every clock net, leaves included, keeps to the clock layers (M5 to M7) and
# reaches the pins below by via stacks. Signal nets keep the signal layers.
# Routing stops with an error if overflow is left.
proc clock_layer_global_route {report args} {
  global signal_layers clock_layers route_layer_adjustment
  set report_dir [file dirname $::env(OUT)]/reports
  file mkdir $report_dir
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
  global_route -congestion_report_file $report_dir/$report -verbose {*}$args
}
