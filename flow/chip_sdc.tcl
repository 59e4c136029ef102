source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN) {slow fast}
read_spef -corner slow $::env(SPEF_MAX)
read_spef -corner fast $::env(SPEF_MIN)

# REFERENCE REGISTER
# The chip's copy of the constraints cannot source sign-off's helper, so the
# register that the helper picks on this layout, with both corners loaded,
# is written in by name. The flow's constraints have loaded the helper.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set outside [at_mean_arrival clk]
set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
if {$reference eq ""} {
  error "chip_sdc: no reference register, the clock tree is not seen"
}
set name [get_full_name $reference]
puts "chip_sdc: reference $name"

set template [open $::env(TEMPLATE)]
set sdc [open $::env(OUT) w]
puts $sdc "# Written by make handoff from $::env(TEMPLATE) and the routed layout"
puts $sdc [list set ssba_reference_pin $name]
puts $sdc ""
puts -nonewline $sdc [read $template]
close $sdc
close $template
