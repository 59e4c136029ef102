# The kit's libraries carry timing groups on output pins, which the timer
# skips with a warning each.
suppress_msg 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLIST
puts "views: section netlist"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach port [concat [all_inputs] [all_outputs]] {
  puts "views: port [get_full_name $port] [get_property $port direction]"
}

# PARASITICS
# A driver that no SPEF net reaches must have no load.
puts "views: section parasitics"
read_spef $::env(SPEF)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
foreach line [split $text \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partial]} {
    puts "views: [string trim "$count $partial"] unannotated drivers"
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [[get_pins $name] net]
  set loads [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads]} {
    puts "views: unannotated loaded driver $name"
  } else {
    incr unloaded
  }
}
puts "views: $unloaded unannotated drivers without loads"

# CONSTRAINTS
puts "views: section constraints $::env(MODE)"
set ssba_mode $::env(MODE)
read_sdc $::env(SDC)
foreach kind {max min} {
  with_output_to_variable worst [list report_worst_slack -$kind -digits 2]
  puts "views: [string trim $worst] ps"
}

# TIMING MODELS
foreach model [split $::env(MODELS)] {
  puts "views: section model [file tail $model]"
  set before [get_libs *]
  read_liberty $model
  set libraries [lmap lib [get_libs *] {expr {$lib in $before ? [continue] : [get_name $lib]}}]
  if {[llength $libraries] != 1} {
    puts "views: $model gave [llength $libraries] libraries"
    continue
  }
  foreach pin [get_lib_pins [lindex $libraries 0]/$::env(DESIGN)/*] {
    puts "views: model [lindex $libraries 0] [get_full_name $pin] [get_property $pin direction]"
  }
}
puts "views: section end"
