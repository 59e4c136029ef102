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

# SRAM CLOCK GATES AND READS
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[string match u_store.* [get_full_name $gate]]} {
    lappend gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}
if {[llength $gate_enables] > 0} {
  lappend rows [list sram_gate_enable {*}[worst_path -to $gate_enables]]
}
lappend rows [list sram_read {*}[worst_path -from $srams]]

set out [open $::env(OUT) w]
puts $out [join {class slack_ps startpoint endpoint} \t]
foreach row $rows {
  puts $out [join $row \t]
  puts [format "classes: %-22s %8s  %s -> %s" {*}$row]
}
close $out

# SRAM CLOCK PINS
# Arrival and slew at SS once the tree is built.
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set out [open [file rootname $::env(OUT)]_sram_clock.tsv w]
  puts $out [join {pin arrival_ps slew_ps} \t]
  foreach sram $srams {
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
    set arrival [expr {[get_property $pin arrival_max_rise]}]
    set slew [expr {[get_property $pin slew_max_rise]}]
    set row [list [get_full_name $pin] [format %.1f $arrival] [format %.1f $slew]]
    puts $out [join $row \t]
    puts [format "sram-clock: %-40s arrival %6s ps  slew %6s ps" {*}$row]
  }
  close $out
}
