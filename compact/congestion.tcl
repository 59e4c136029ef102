source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $repo_dir flow route_global.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN)

# TRIAL GLOBAL ROUTE
# The same layers and adjustment as the route stage, so the map shows the
# channels as the router will see them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::set_heatmap RUDY rebuild
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(OUT)
