# The kit's libraries carry timing groups on output pins, which the timer
# skips with a warning each.
suppress_msg 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# DESIGN
# The block's own netlist or database with its parasitics, or the timing
# model alone in a wrapper that passes every pin out to a port of the same
# name.
if {$::env(VIEW) eq "block"} {
  if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  }
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL)
  set cell [lindex [get_lib_cells */$::env(DESIGN)] end]
  set widths {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($bit + 1, $width)}]
      dict set directions $bus [get_property $pin direction]
    } elseif {![dict exists $widths $name]} {
      dict set widths $name 0
      dict set directions $name [get_property $pin direction]
    }
  }
  set wrapper [file join $::env(WORK) wrapper.v]
  set file [open $wrapper w]
  puts $file "module wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
  puts $file "  $::env(DESIGN) block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design wrapper
}

# CONDITIONS
# Ideal clock edge at clk, the specification's driver on every other input
# and its load on every output, port delays of zero, and no uncertainty or
# derate, so that a slack reads directly as the port's own requirement.
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 941}]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 [all_outputs]

# PORTS
# Setup and hold that an input needs at the port, counted from the clock
# edge at clk, and the latest and earliest output after that edge. A path
# found is gone at the next search, so its slack is read at once.
proc worst_slack {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set late [worst_slack max -from [get_ports $name]]
  set early [worst_slack min -from [get_ports $name]]
  if {$late eq "" || $early eq ""} {
    puts "port_timing: input $name unconstrained"
    continue
  }
  puts [format "port_timing: input %s setup %.2f hold %.2f" $name [expr {$period - $late}] [expr {-$early}]]
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  set late [worst_slack max -to [get_ports $name]]
  set early [worst_slack min -to [get_ports $name]]
  if {$late eq "" || $early eq ""} {
    puts "port_timing: output $name unconstrained"
    continue
  }
  puts [format "port_timing: output %s late %.2f early %.2f" $name [expr {$period - $late}] $early]
}

# CLOCK
# The model keeps its insertion delay in clock tree path groups, which the
# timer does not report, so only the block's own is measured here.
if {$::env(VIEW) eq "block"} {
  report_clock_latency -digits 2
}
puts "port_timing: done"
