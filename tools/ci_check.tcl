source flow/settings.tcl
load_design $::env(IN)

# MACROS
# Each SRAM must be placed and fixed in the core, on the manufacturing grid,
# unrotated or mirrored, and clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "$name is rotated ([$inst getOrient])"
    }
    foreach other $macros {
        if {[string compare $name [$other getName]] >= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
foreach fault $faults {
    puts "macros: $fault"
}
set state [expr {[llength $faults] ? "fail" : "pass"}]
check_run -note [list macros $state "[llength $faults] faults in [llength $macros] macros"]

# PLACEMENT, SUPPLIES, CLOCKS AND CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock
check_run -last {placement power_grid clocked timed}

# NETLIST FOR THE EQUIVALENCE CHECK
write_verilog $::env(OUT)
