source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS OF THE ECO
# Logic and flops take the report unit's RVT cells and the scan flop of the
# netlist. The leaf buffer is SLVT like every clock buffer of release-1.
set flop_master SDFHx1_ASAP7_75t_R
set leaf_buffer_master BUFx8_ASAP7_75t_SL
set reset_buffer_master BUFx2_ASAP7_75t_R
set long_net_buffer BUFx4f_ASAP7_75t_R         ;# both ends of the nets that cross the report unit
# SLVT, because the gate follows the released cone on the res_tready path
set beat3_gate_master AO21x1_ASAP7_75t_SL
set scan_en_buffer_master $scan_en_buffer
set number_bits 16
set number_low 48                         ;# res_tdata bit of record_number[0]

proc um {value} { return [expr {$value / double($::dbu)}] }

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the released netlist keep their escaped names in the database.
proc register_name {base index suffix} {
  return "u_report.${base}\\\[$index\\\]$suffix"
}

# OBJECTS OF RELEASE-1
set data_flops {}
for {set bit 0} {$bit < $number_bits} {incr bit} {
  lappend data_flops [find_inst [register_name res_tdata [expr {$number_low + $bit}] {$_DFFE_PP_}]]
}
# The counter stays with the main group of res_tdata[63:48] flops, on one
# leaf; a bit whose flop lies far from the group gets only its output gate
# beside it.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set data_center [list [median [lmap flop $data_flops { lindex [center $flop] 0 }]] \
  [median [lmap flop $data_flops { lindex [center $flop] 1 }]]]
set group_reach [expr {20 * $dbu}]
set far_bits {}
for {set bit 0} {$bit < $number_bits} {incr bit} {
  lassign [center [lindex $data_flops $bit]] x y
  if {abs($x - [lindex $data_center 0]) + abs($y - [lindex $data_center 1]) >= $group_reach} {
    lappend far_bits $bit
  }
}
puts "eco: res_tdata bits away from the group: [lmap bit $far_bits { expr {$number_low + $bit} }]"
set valid_flop [find_inst {u_report.res_tvalid$_SDFFE_PP0P_}]
set last_flop [find_inst {u_report.res_tlast$_SDFFE_PP0P_}]
set beat_flops [list [find_inst [register_name beat 0 {$_SDFFE_PP0P_}]] [find_inst [register_name beat 1 {$_SDFFE_PP0P_}]]]

# res_tready as the report unit sees it, behind its input buffer
set ready_port_net [[$block findBTerm res_tready] getNet]
set ready_loads [lsearch -all -inline -not [$ready_port_net getITerms] {}]
if {[llength $ready_loads] != 1} {
  error "eco: res_tready should feed one input buffer, it feeds [llength $ready_loads] pins"
}
set ready_net [pin_net [[lindex $ready_loads 0] getInst] Y]

# The report unit's reset leaf: the leaf register's output and the inverter
# that gives the active-high reset.
set reset_leaf [find_inst [string map {u_report. u_reset.} [register_name rst_leaf 3 {$_DFF_P_}]]]
set reset_net {}
foreach iterm [[pin_net $reset_leaf QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
    set reset_net [pin_net $inst Y]
  }
}
if {$reset_net eq ""} {
  error "eco: no inverter behind [$reset_leaf getName]"
}

set full_flop [find_inst {u_report.full$_SDFFE_PP0P_}]

puts "eco: reset [$reset_net getName], ready [$ready_net getName]"

# NETLIST CHANGE
set new_cells {}
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block u_report.record_number_$name]
  if {$net eq "NULL"} {
    error "eco: net u_report.record_number_$name exists already"
  }
  lappend ::new_nets $net
  return $net
}

# new_cell NAME MASTER PIN NET ... connects each pin to a net object
proc new_cell {name master args} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc logic_cell {name master args} {
  return [new_cell u_report.eco1_$name $master {*}$args]
}

set valid_n [pin_net $valid_flop QN]
set last_n [pin_net $last_flop QN]
set full_n [pin_net $full_flop QN]
set beat0_n [pin_net [lindex $beat_flops 0] QN]
set beat1_n [pin_net [lindex $beat_flops 1] QN]

# Count enable: the last beat of a record is transferred
# It is formed beside the port registers and driven across to the counter.
set last_beat_valid [new_net last_beat_valid]
set count_near [new_net count_n_near]
set count_far [new_net count_n_far]
set count_n [new_net count_n]
set count [new_net count]
logic_cell last_beat_valid NOR2x1_ASAP7_75t_R A $valid_n B $last_n Y $last_beat_valid
logic_cell count_n_near NAND2x2_ASAP7_75t_R A $last_beat_valid B $ready_net Y $count_near
logic_cell count_n_far $long_net_buffer A $count_near Y $count_far
logic_cell count_n $long_net_buffer A $count_far Y $count_n
logic_cell count INVx1_ASAP7_75t_R A $count_n Y $count

# Beat 3 load: full, beat 3 and the output register free to advance
set beat3_full [new_net beat3_full]
set advance [new_net advance]
set load3_far [new_net load3_far]
set load3 [new_net load3]
logic_cell beat3_full NOR3x1_ASAP7_75t_R A $full_n B $beat0_n C $beat1_n Y $beat3_full
logic_cell advance OR2x2_ASAP7_75t_R A $valid_n B $ready_net Y $advance
logic_cell load3_far AND2x2_ASAP7_75t_R A $beat3_full B $advance Y $load3_far
logic_cell load3 $long_net_buffer A $load3_far Y $load3

# Reset, buffered for the sixteen next-state gates
set reset_local [new_net reset]
logic_cell reset $reset_buffer_master A $reset_net Y $reset_local

# Clock: a leaf of its own on the parent of the leaf that clocks most of
# res_tdata[63:48], so that no existing leaf takes the new flops' load.
set leaf_counts [dict create]
foreach flop $data_flops {
  dict incr leaf_counts [[pin_net $flop CLK] getName]
}
set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]]
set leaf_driver [driver_of $leaf_net]
set parent_net [pin_net $leaf_driver A]
set number_clock [odb::dbNet_create $block clknet_leaf_eco1_record_number]
$number_clock setSigType CLOCK
set clock_rule [$block findNonDefaultRule clock_spacing]
if {$clock_rule eq "NULL"} {
  error "eco: the clock rule clock_spacing is missing"
}
$number_clock setNonDefaultRule $clock_rule
lappend new_nets $number_clock
set leaf_buffer [new_cell clkbuf_leaf_eco1_record_number $leaf_buffer_master A $parent_net Y $number_clock]
puts "eco: new leaf [$number_clock getName] on [$parent_net getName], beside [$leaf_net getName] ([dict get $leaf_counts [$leaf_net getName]] of the bits)"

# Scan: the new flops go between two res_tdata flops that are neighbours in
# a chain, and the second one's scan input is reconnected.
set chain_from ""
foreach from $data_flops {
  foreach iterm [[pin_net $from QN] getITerms] {
    set to [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [lsearch $data_flops $to] >= 0} {
      set chain_from $from
      set chain_to $to
      break
    }
  }
  if {$chain_from ne ""} break
}
if {$chain_from eq ""} {
  error "eco: no chain passes two neighbouring res_tdata\[63:48\] flops"
}
set scan_en_net [pin_net $chain_to SE]
set scan_en_parent [pin_net [driver_of $scan_en_net] A]
set scan_en_local [new_net scan_en]
new_cell u_report.eco1_scan_en_buffer $scan_en_buffer_master A $scan_en_parent Y $scan_en_local
puts "eco: scan chain [$chain_from getName] -> [$chain_to getName]/SI, scan_en from [$scan_en_parent getName]"

# Counter: bit i toggles when the count enable is high and every lower bit
# is one; lower_zero[i] is high when some bit below i is zero.
set number_n {}
set next {}
for {set bit 0} {$bit < $number_bits} {incr bit} {
  lappend number_n [new_net number_n_$bit]
  lappend next [new_net next_$bit]
}
set toggle [list $count]
set lower_zero [lindex $number_n 0]
for {set bit 1} {$bit < $number_bits} {incr bit} {
  if {$bit > 1} {
    set carry [new_net lower_zero_$bit]
    logic_cell lower_zero_$bit OR2x2_ASAP7_75t_R A $lower_zero B [lindex $number_n [expr {$bit - 1}]] Y $carry
    set lower_zero $carry
  }
  set bit_toggle [new_net toggle_$bit]
  logic_cell toggle_$bit NOR2x1_ASAP7_75t_R A $count_n B $lower_zero Y $bit_toggle
  lappend toggle $bit_toggle
}

set scan_previous [pin_net $chain_from QN]
set number_flops {}
for {set bit 0} {$bit < $number_bits} {incr bit} {
  set keep [new_net keep_$bit]
  logic_cell keep_$bit XOR2x1_ASAP7_75t_R A [lindex $number_n $bit] B [lindex $toggle $bit] Y $keep
  logic_cell next_$bit NOR2x1_ASAP7_75t_R A $reset_local B $keep Y [lindex $next $bit]
  lappend number_flops [new_cell [register_name record_number $bit {$_SDFFE_PP0P_}] $flop_master \
    CLK $number_clock D [lindex $next $bit] SE $scan_en_local SI $scan_previous QN [lindex $number_n $bit]]
  set scan_previous [lindex $number_n $bit]
}
[$chain_to findITerm SI] connect $scan_previous
puts "eco: reconnected [$chain_to getName]/SI to [$scan_previous getName]"

# Beat 3 of res_tdata: the released cone gives 0 there, so the number is
# ORed in behind it.
for {set bit 0} {$bit < $number_bits} {incr bit} {
  set flop [lindex $data_flops $bit]
  set cone_net [pin_net $flop D]
  set number [new_net number_$bit]
  set data_next [new_net data_next_$bit]
  if {$bit in $far_bits} {
    logic_cell number_$bit INVx3_ASAP7_75t_R A [lindex $number_n $bit] Y $number
    logic_cell beat3_data_$bit $beat3_gate_master A1 $load3_far A2 $number B $cone_net Y $data_next
  } else {
    logic_cell number_$bit INVx1_ASAP7_75t_R A [lindex $number_n $bit] Y $number
    logic_cell beat3_data_$bit $beat3_gate_master A1 $load3 A2 $number B $cone_net Y $data_next
  }
  [$flop findITerm D] connect $data_next
}

# PLACEMENT INTO FILLER AND DECAP GAPS
# Every new cell takes sites that a filler or decap of release-1 holds, as
# near as they allow to the cells it connects to. Nothing else moves.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set row_bottom [lindex $rows 0 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fill cells of each row by x, then the row's free spans of touching fill cells
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  set index [expr {([$box yMin] - $row_bottom) / $row_height}]
  dict lappend fill_by_row $index [list [$box xMin] [$box xMax] $inst]
}
set spans [dict create]
dict for {index cells} $fill_by_row {
  set row_spans {}
  set start -1
  set end -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell low high
    if {$low == $end} {
      set end $high
    } else {
      if {$start >= 0} {
        lappend row_spans [list $start $end]
      }
      set start $low
      set end $high
    }
  }
  lappend row_spans [list $start $end]
  dict set spans $index $row_spans
}

# place_near INST X Y: the free position whose centre is nearest to (X, Y)
proc place_near {inst x y} {
  global spans rows row_height row_bottom site_width used
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost 1e18
  set home [expr {int(($y - $height / 2 - $row_bottom) / $row_height)}]
  for {set reach 0} {$reach < 200 && [llength $best] == 0} {incr reach 20} {
    for {set index [expr {$home - $reach - 20}]} {$index <= $home + $reach + 20} {incr index} {
      if {![dict exists $spans $index]} continue
      set row_y [expr {$row_bottom + $index * $row_height}]
      set span_number 0
      foreach span [dict get $spans $index] {
        lassign $span low high
        if {$high - $low >= $width} {
          set origin [lindex $rows $index 1]
          set left [expr {$x - $width / 2}]
          set left [expr {$origin + round(double($left - $origin) / $site_width) * $site_width}]
          set left [expr {max($low, min($left, $high - $width))}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $span_number $left]
          }
        }
        incr span_number
      }
    }
  }
  if {[llength $best] == 0} {
    error "eco: no gap for [$inst getName] near [um $x] [um $y]"
  }
  lassign $best index span_number left
  lassign [lindex [dict get $spans $index] $span_number] low high
  set pieces {}
  if {$left > $low} {
    lappend pieces [list $low $left]
  }
  if {$left + $width < $high} {
    lappend pieces [list [expr {$left + $width}] $high]
  }
  dict set spans $index [lreplace [dict get $spans $index] $span_number $span_number {*}$pieces]
  set row_y [expr {$row_bottom + $index * $row_height}]
  $inst setOrient [lindex $rows $index 3]
  $inst setLocation $left $row_y
  dict lappend used $index [list $left [expr {$left + $width}]]
  return [expr {$best_cost / double($::dbu)}]
}

set used [dict create]
set placements {}
proc near {inst anchor} {
  lassign [center $anchor] x y
  lappend ::placements [list $inst $x $y]
}
proc near_point {inst point} {
  lappend ::placements [list $inst {*}$point]
}

for {set bit 0} {$bit < $number_bits} {incr bit} {
  set flop [lindex $data_flops $bit]
  lassign [center $flop] x y
  set point [list $x $y]
  if {$bit in $far_bits} {
    set point $data_center
  }
  near_point [lindex $number_flops $bit] $point
  foreach role {keep next lower_zero toggle} {
    set inst [$block findInst u_report.eco1_${role}_$bit]
    if {$inst ne "NULL"} {
      near_point $inst $point
    }
  }
  near [$block findInst u_report.eco1_beat3_data_$bit] $flop
  if {$bit in $far_bits} {
    near_point [$block findInst u_report.eco1_number_$bit] $data_center
  } else {
    near [$block findInst u_report.eco1_number_$bit] $flop
  }
}
foreach role {last_beat_valid count_n_near count_n_far} {
  near [$block findInst u_report.eco1_$role] $valid_flop
}
foreach role {beat3_full advance load3_far} {
  near [$block findInst u_report.eco1_$role] [lindex $beat_flops 0]
}
foreach name {u_report.eco1_count u_report.eco1_count_n u_report.eco1_load3 u_report.eco1_reset u_report.eco1_scan_en_buffer clkbuf_leaf_eco1_record_number} {
  near_point [$block findInst $name] $data_center
}
if {[llength $placements] != [llength $new_cells]} {
  error "eco: [llength $new_cells] new cells, [llength $placements] with a place"
}

# Widest cells first, so that the flops find room beside their bits
set placements [lsort -command {apply {{a b} {
  expr {[[[lindex $b 0] getMaster] getWidth] - [[[lindex $a 0] getMaster] getWidth]}
}}} $placements]
set distance 0.0
foreach placement $placements {
  lassign $placement inst x y
  set distance [expr {$distance + [place_near $inst $x $y]}]
}
puts [format "eco: %d cells placed, %.1f um from their anchors in all" [llength $placements] $distance]

# The fill cells under the new cells give way
set removed 0
dict for {index intervals} $used {
  foreach cell [dict get $fill_by_row $index] {
    lassign $cell low high inst
    foreach interval $intervals {
      lassign $interval left right
      if {$low < $right && $high > $left} {
        puts "eco: removed [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
puts "eco: $removed fill cells removed"

# Refill what the new cells left of each gap
set fill_before 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} { incr fill_before }
}
filler_placement [concat $decap_cells $filler_cells]
set fill_after 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} { incr fill_after }
}
puts "eco: [expr {$fill_after - $fill_before}] fill cells added in the gaps' remainders"
global_connect
check_placement -verbose

# NETS TO ROUTE
# New nets and released nets that gained or lost a pin.
set changed_nets [list $valid_n $last_n $full_n $beat0_n $beat1_n $ready_net $reset_net \
  $parent_net $scan_en_parent [pin_net $chain_from QN]]
foreach flop $data_flops {
  lappend changed_nets [[[lindex [$block findInst u_report.eco1_beat3_data_[lsearch $data_flops $flop]] 0] findITerm B] getNet]
}
set net_file [open [file rootname $::env(OUT)].nets w]
foreach net [lsort -unique [concat $changed_nets $new_nets]] {
  puts $net_file [$net getName]
}
close $net_file
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added, [llength [lsort -unique $changed_nets]] released nets changed"

write_db $::env(OUT)
