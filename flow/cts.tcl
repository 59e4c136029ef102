source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN) {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Instances of the clock network below a net, through buffers, inverters
# and clock gates. A register or a macro ends a branch.
proc clock_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set is_gate [string match ICG* $master_name]
    if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {!$is_gate && ![is_repeater $master_name]} {
      continue
    }
    lappend found $inst
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend found {*}[clock_cells [$pin getNet]]
      }
    }
  }
  return $found
}

set clock_net [[$block findBTerm clk] getNet]

# PORT BUFFERS
# Every switching port needs a buffer between it and the logic.
buffer_ports -inputs -outputs

# SRAM CLOCK BUFFERS
# The tree builder gives macro clock pins a tree of their own, which clocks
# the SRAMs well ahead of the registers, and a register leaf joined after the
# tree put them 70 to 130 ps behind. Each SRAM gets a buffer at the foot of
# its channel instead, so the tree sees an ordinary sink and balances the time
# behind it with the registers.
# The buffer takes its input from the net that the SRAM pin was on, so that a
# bank's clock gate stays in front of it. A gate is moved beside its buffer,
# because driving the pin up the empty channel breaks the slew limits.
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set buffer_width [$sram_buffer_master getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set x [expr {$mirrored ? $pin_x : $pin_x - $buffer_width}]
  set y [expr {[[$inst getBBox] yMin] - round(($macro_halo + 1.0) * $dbu)}]

  set pin_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram$bank]
  set net [odb::dbNet_create $block clknet_sram$bank]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  if {$pin_net ne $clock_net} {
    set gate [[$pin_net getFirstOutput] getInst]
    set gate_width [[$gate getMaster] getWidth]
    set gate_x [expr {$mirrored ? $x + $buffer_width : $x - $gate_width}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    puts "cts: SRAM clock of bank $bank through [$gate getName]"
  }
}
global_connect
detailed_placement

# TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_skew_target \
  -apply_ndr none

# SLVT CLOCK CELLS
# Repair must not size them back, so they are also kept from it.
set swapped 0
foreach inst [clock_cells $clock_net] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $master_name $clock_vt_suffix slvt_name]} {
    continue
  }
  set slvt [$db findMaster $slvt_name]
  if {$slvt eq "NULL"} {
    puts "cts: no SLVT master for [$inst getName] ($master_name)"
    continue
  }
  $inst swapMaster $slvt
  $inst setDoNotTouch 1
  incr swapped
}
puts "cts: $swapped clock cells on SLVT"

# CLOCK ROUTING RULE
create_ndr -name clock_spacing -spacing [list $clock_ndr_layers *2]
assign_ndr -ndr clock_spacing -all_clocks
report_cts

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair"
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TIMING AT SS AND FF
estimate_parasitics -placement
puts "cts: after repair"
report_clock_latency -scenes slow
report_clock_skew -scenes slow
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min_max -group_path_count 20 > [file rootname $::env(OUT)]_timing.rpt

global_connect

write_db $::env(OUT)
