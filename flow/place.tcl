source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# The scan enable buffers are new instances, so their supply pins are joined
# to the rails here.
source $flow_dir/scan_stitch.tcl
global_connect

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# Slews and loads first, then setup on the few multiplier and accumulator
# paths left over by the placer, then legalize the resized cells.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose

# DENSITY BY WINDOW
# The windows cover the rows under the SRAM row; blocked and macro areas are
# not counted as room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {round($density_window * $dbu)}]
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] / $window * $window}]} {$x < [$box xMax]} {incr x $window} {
    set width [expr {min([$box xMax], $x + $window) - max([$box xMin], $x)}]
    dict incr row_area "[expr {$x / $window}] [expr {[$box yMin] / $window}]" [expr {$width * ([$box yMax] - [$box yMin])}]
  }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $window}] [expr {[$box yMin] / $window}]"
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
set worst 0.0
set over 0
dict for {key area} $row_area {
  if {$area < $window * $window / 2} {
    continue
  }
  set used [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
  set density [expr {double($used) / $area}]
  set worst [expr {max($worst, $density)}]
  if {$density > $region_density_limit} {
    incr over
  }
}
puts [format "place: densest %.0f um window %.1f %%, %d windows over %.0f %%" \
  $density_window [expr {100 * $worst}] $over [expr {100 * $region_density_limit}]]

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 > [file rootname $::env(OUT)]_timing.rpt

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
