source [file join [file dirname [info script]] .. flow settings.tcl]
load_design $::env(IN)

set limit $insertion_limit
if {[info exists ::env(INSERTION_LIMIT)]} {
  set limit $::env(INSERTION_LIMIT)
}

# PARASITICS
# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$routed} {
  set spef [file tempfile spef_path .spef]
  close $spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -placement
}

# ARRIVALS AT SS
# The late arrival of the rising edge at each clock pin, with the derates of
# the constraints, counted from the edge at the clk port.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master ? "sram" : "flop"}]
  lappend arrivals [list $late $kind [get_full_name $pin]]
}

# SUMMARY
set failed 0
foreach kind {flop sram all} {
  set group $arrivals
  if {$kind ne "all"} {
    set group [lsearch -all -inline -exact -index 1 $arrivals $kind]
  }
  set group [lsort -real -index 0 $group]
  if {![llength $group]} {
    puts "insertion: no $kind clock pins"
    set failed 1
    continue
  }
  lassign [lindex $group 0] low _ low_pin
  lassign [lindex $group end] high _ high_pin
  set sum 0.0
  foreach entry $group {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  puts [format "insertion: %-4s %6d pins  max %6.1f ps  min %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
    $kind [llength $group] $high $low [expr {$sum / [llength $group]}] [expr {$high - $low}]]
  puts "insertion: $kind latest $high_pin, earliest $low_pin"
}
foreach pin $unclocked {
  puts "insertion: no clock arrives at $pin"
  set failed 1
}
set worst [lindex [lsort -real -index 0 $arrivals] end]
if {[lindex $worst 0] > $limit} {
  puts [format "insertion: fail, %.1f ps at %s is over the limit of %s ps" [lindex $worst 0] [lindex $worst 2] $limit]
  set failed 1
}
if {$failed} {
  puts "insertion: fail"
  exit 1
}
puts "insertion: pass, every clock pin within $limit ps"
