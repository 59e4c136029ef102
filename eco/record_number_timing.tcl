source [file join [file dirname [info script]] .. flow settings.tcl]
# Extraction and timing of the routed ECO at both corners, and repair of the
# ECO's cells by threshold swaps alone: a swap keeps the footprint, so no
# cell moves and no wire changes. Every cell and net of release-1 is
# dont_touch here.
load_design $::env(IN) {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [file rootname $::env(OUT)]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

# CELLS OF THE ECO
set file [open [file rootname $::env(IN)].nets]
set eco_nets [split [string trim [read $file]] \n]
close $file
set eco_cells {}
foreach inst [$block getInsts] {
  if {[regexp {eco1_|record_number} [$inst getName]]} {
    lappend eco_cells $inst
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $eco_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $eco_cells] cells free for repair"
set eco_pins [get_pins -of_objects [get_cells -hierarchical {*eco1_* *record_number*}]]

proc eco_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -through $::eco_pins -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
proc report_eco {when} {
  foreach corner {slow fast} {
    puts [format "eco: %s, corner %s, ECO paths setup %.1f ps, hold %.1f ps, design setup %.1f ps, hold %.1f ps" \
      $when $corner [eco_slack max $corner] [eco_slack min $corner] \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
}
report_eco "routed"

# REPAIR
# The ECO's paths must not end below release-1's worst setup slack as this
# timer reads it (15.0 ps after the leakage ECO), nor below the hold margin.
set eco_setup_floor 15
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_floor
report_eco "repaired"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set missed 0
foreach corner {slow fast} {
  if {[eco_slack max $corner] < 0 || [eco_slack min $corner] < $hold_margin} {
    puts "eco: fail, an ECO path misses setup or the hold margin at corner $corner"
    set missed 1
  }
}

# REPORTS
set report $out\_eco_paths.rpt
close [open $report w]
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -through $eco_pins -group_path_count 20 -format end >> $report
    report_checks -path_delay $delay -scenes $corner -through $eco_pins -group_path_count 3 >> $report
  }
}
report_checks -path_delay min_max -group_path_count 20 > $out\_timing.rpt

write_db $::env(OUT)
write_def $out.def
write_verilog $out.v
if {$missed} {
  exit 1
}
