set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# The slow corner's Liberty of every Vt, the SRAM last.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The SRAM's LEF: release 1.0's macro unless SYNTH_MACRO names another.
set synth_macro fakeram_256x64
if {[info exists ::env(SYNTH_MACRO)]} {
    set synth_macro $::env(SYNTH_MACRO)
}
read_lef $platform/lef/$synth_macro.lef
flow_source $platform/setRC.tcl

# The platform bars the fractional sizes. Flops without a scan twin
# (DFFHQx4, DFFLQx4, set and reset flops) are barred, and scan flops only
# come in with the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*}

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers keep their names, polarity and count, so that the RTL check
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Each unit stays a module, so that every cell name starts with its instance.
set_keep_hierarchy -all

link_design
set units {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict set units [get_full_name $cell] [get_property $cell ref_name]
    }
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the
# estimated tree must neither lengthen input paths nor shorten output paths.
set_clock_latency 0 [get_clocks clk]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt

# CELLS AND SLACK BY UNIT
# Macros are counted apart from the standard cells.
set data_pins [all_registers -data_pins]
set flops [lmap cell [all_registers -cells] {
    if {[get_property $cell is_macro]} continue
    get_full_name $cell
}]
set table [open $out/cells_by_unit.txt w]
close [open $out/unit_paths.txt w]
puts $table [format "%-18s %-20s %8s %10s %7s %7s %9s" instance module cells area flops macros slack]
set counted 0
set counted_area 0.0
dict for {instance module} $units {
    set cells {}
    set macros 0
    set area 0.0
    foreach cell [get_cells $instance/*] {
        if {[get_property $cell is_macro]} {
            incr macros
        } else {
            lappend cells $cell
            set area [expr {$area + [get_property $cell area]}]
        }
    }
    set inputs [lmap pin $data_pins {
        if {[string first $instance/ [get_full_name $pin]] != 0} continue
        set pin
    }]
    set unit_flops 0
    foreach name $flops {
        if {[string first $instance/ $name] == 0} { incr unit_flops }
    }
    set slack -
    if {[llength $inputs]} {
        set slack [format %.1f [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]]
        report_checks -to $inputs -path_count 1 >> $out/unit_paths.txt
    }
    puts $table [format "%-18s %-20s %8d %10.1f %7d %7d %9s" $instance $module [llength $cells] $area $unit_flops $macros $slack]
    incr counted [llength $cells]
    set counted_area [expr {$counted_area + $area}]
}
set cells {}
set area 0.0
foreach cell [get_cells *] {
    if {![get_property $cell is_macro]} {
        lappend cells $cell
        set area [expr {$area + [get_property $cell area]}]
    }
}
set rest [expr {[llength $cells] - $counted}]
puts $table [format "%-18s %-20s %8d %10.1f" (top) $top $rest [expr {$area - $counted_area}]]
puts $table [format "%-18s %-20s %8d %10.1f %7d" total {} [llength $cells] $area [llength $flops]]
close $table

write_netlist -flat -paths $out/$top.v
