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
# Windows lie on a grid from the die origin, with one more column and row
# flush with each end of the free rows, so that the east edge of the core and
# the strip under the SRAM row are measured in whole windows. A row under a
# placement blockage or a macro gives no room. Each row counts in every window
# that holds its lower edge, and each cell in every window that holds its
# lower-left corner.
proc window_origins {low high window} {
  set origins [list $low [expr {max($low, $high - $window)}]]
  for {set origin [expr {$low / $window * $window}]} {$origin < $high} {incr origin $window} {
    lappend origins $origin
  }
  return [lsort -integer -unique $origins]
}

proc windows_holding {origins window point} {
  set found {}
  set index 0
  foreach origin $origins {
    if {$origin <= $point && $point < $origin + $window} {
      lappend found $index
    }
    incr index
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {round($density_window * $dbu)}]

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covers {}
  foreach cover $blocked {
    if {[lindex $cover 1] < [$box yMax] && [lindex $cover 3] > [$box yMin]} {
      lappend covers [list [lindex $cover 0] [lindex $cover 2]]
    }
  }
  set segments {}
  set edge [$box xMin]
  foreach cover [lsort -integer -index 0 $covers] {
    set stop [expr {min([lindex $cover 0], [$box xMax])}]
    if {$stop > $edge} {
      lappend segments [list $edge $stop]
    }
    set edge [expr {max($edge, [lindex $cover 1])}]
  }
  if {[$box xMax] > $edge} {
    lappend segments [list $edge [$box xMax]]
  }
  if {[llength $segments] > 0} {
    lappend free_rows [list [$box yMin] [$box yMax] $segments]
  }
}

set x_ends {}
set y_ends {}
foreach entry $free_rows {
  lappend x_ends [lindex $entry 2 0 0] [lindex $entry 2 end 1]
  lappend y_ends [lindex $entry 0] [lindex $entry 1]
}
set x_ends [lsort -integer $x_ends]
set y_ends [lsort -integer $y_ends]
set x_origins [window_origins [lindex $x_ends 0] [lindex $x_ends end] $window]
set y_origins [window_origins [lindex $y_ends 0] [lindex $y_ends end] $window]

set room [dict create]
foreach entry $free_rows {
  lassign $entry y0 y1 segments
  foreach row_index [windows_holding $y_origins $window $y0] {
    foreach segment $segments {
      lassign $segment start end
      set column 0
      foreach origin $x_origins {
        set width [expr {min($end, $origin + $window) - max($start, $origin)}]
        if {$width > 0} {
          dict incr room "$column $row_index" [expr {$width * ($y1 - $y0)}]
        }
        incr column
      }
    }
  }
}

set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  foreach row_index [windows_holding $y_origins $window [$box yMin]] {
    foreach column [windows_holding $x_origins $window [$box xMin]] {
      dict incr cell_area "$column $row_index" $area
    }
  }
}

# Windows with less than half their area free in rows are not judged, because
# one cell there reads as a high density.
set worst 0.0
set worst_window {0 0}
set judged 0
set over 0
dict for {key area} $room {
  if {2 * $area < $window * $window} {
    continue
  }
  incr judged
  set used [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
  set density [expr {double($used) / $area}]
  if {$density > $worst} {
    set worst $density
    set worst_window $key
  }
  if {$density > $region_density_limit} {
    incr over
  }
}
lassign $worst_window column row_index
puts [format "place: densest %.0f um window %.1f %% at (%.3f %.3f) um, %d of %d windows over %.0f %%" \
  $density_window [expr {100 * $worst}] [expr {double([lindex $x_origins $column]) / $dbu}] \
  [expr {double([lindex $y_origins $row_index]) / $dbu}] $over $judged [expr {100 * $region_density_limit}]]

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 > [file rootname $::env(OUT)]_timing.rpt

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
