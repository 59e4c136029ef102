source [file join [file dirname [info script]] settings.tcl]
# Worst setup slack at SS of each class of path on a stage's database: the
# port groups by interface, and the register endpoints by unit. Before the
# tree the clock is ideal; from the tree on it is propagated, and a routed
# database reads its extracted parasitics when SPEF is given.
load_design $::env(IN)
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return [list "" "" ""]
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  return [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
}

set rows {}

# PORT GROUPS
foreach {label direction pattern} {
  re_inputs from {re_tvalid re_tdata* re_tuser re_tlast}
  re_tready to re_tready
  res_tready from res_tready
  res_outputs to {res_tvalid res_tdata* res_tlast}
  rst_n from rst_n
  scan_inputs from {scan_en scan_in*}
  scan_outputs to scan_out*
} {
  lappend rows [list $label {*}[worst_path -$direction [get_ports $pattern]]]
}

# REGISTER ENDPOINTS BY UNIT
# Paths that start at a port are counted in the port groups above.
set units [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set unit [lindex [split $name .] 0]
  if {[string match g_lane* $unit]} {
    set unit [join [lrange [split $name .] 0 1] .]
  }
  dict lappend units $unit $pin
}
dict for {unit pins} $units {
  lappend rows [list $unit {*}[worst_path -from [all_registers -clock_pins] -to $pins]]
}

set out [open $::env(OUT) w]
puts $out [join {class slack_ps startpoint endpoint} \t]
foreach row $rows {
  puts $out [join $row \t]
  puts [format "classes: %-22s %8s  %s -> %s" {*}$row]
}
close $out
