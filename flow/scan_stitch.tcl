set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|TIE)} [[$inst getMaster] getName]]
}

# Removes the buffers, inverters and tie cells that a net without loads
# leaves behind, and the nets in front of them.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    set upstream {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach upstream_net $upstream {
      remove_dangling $upstream_net
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Input pins behind a net, looking through the buffers and inverters that
# global placement put on it.
proc sinks_of {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $inst] && ![string match TIE* $master_name]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend sinks {*}[sinks_of [$pin getNet] [expr {$inverted ^ [string match *INV* $master_name]}]]
        }
      }
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Cuts the pins into the given number of groups, each time at the median of
# the wider side, so every group is compact and about equally large.
proc split_groups {pins count} {
  if {$count <= 1} {
    return [list $pins]
  }
  set points [lmap pin $pins {list {*}[center [$pin getInst]] $pin}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]

  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# One level of the scan enable tree: a buffer at the centroid of each group.
proc buffer_level {sinks level master} {
  global db block scan_en_fanout
  set inputs {}
  set count 0
  set groups [expr {([llength $sinks] + $scan_en_fanout - 1) / $scan_en_fanout}]
  foreach group [split_groups $sinks $groups] {
    set name scan_en_${level}_$count
    # A net and an instance of one name make the written netlist illegal
    # Verilog, so the buffer takes a name of its own.
    set buffer [odb::dbInst_create $block [$db findMaster $master] buffer_$name]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $net
      } elseif {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    incr count
  }
  return $inputs
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name]} {
    continue
  }
  if {[string match SDFL* $master_name]} {
    error "scan_stitch: [$inst getName] is clocked on the falling edge, and the chains have no lockup latches"
  }
  lappend flops [list {*}[center $inst] $inst]
}
if {[llength $flops] < $scan_chain_count} {
  error "scan_stitch: [llength $flops] scan flops for $scan_chain_count chains"
}

# CHAIN ORDER
# The flops are cut by x into one column a chain, with equal counts. Each
# chain climbs the west half of its column and comes back down the east half,
# row band by row band, so it starts and ends at its pins on the south edge.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * [llength $flops] / $scan_chain_count}]
  set last [expr {($chain + 1) * [llength $flops] / $scan_chain_count - 1}]
  set column [lrange $flops $first $last]
  set split [expr {[llength $column] / 2}]

  set order {}
  foreach half [list [lrange $column 0 [expr {$split - 1}]] [lrange $column $split end]] direction {1 -1} {
    set keyed {}
    foreach flop $half {
      lassign $flop x y inst
      set row [expr {($y - [$core yMin]) / $band}]
      lappend keyed [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend order {*}[lmap entry $keyed {lindex $entry 2}]
  }
  lappend chains $order
}

# STITCH
# SDFH has only QN, so every stage inverts the shifted data: a chain of n
# flops delivers scan_in inverted n times at scan_out.
set old_inputs {}
foreach flop $flops {
  set si [[lindex $flop 2] findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend old_inputs [$si getNet]
    $si disconnect
  }
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set index 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$index]
      $qn connect $net
    }
    incr index
  }

  set old_output [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_output ne "NULL"} {
    remove_dangling $old_output
  }
  puts "scan_stitch: chain $chain has [llength [lindex $chains $chain]] flops"
}

foreach net [lsort -unique $old_inputs] {
  remove_dangling $net
}

# SCAN ENABLE TREE
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks [sinks_of $scan_en_net]
foreach iterm $sinks {
  set net [$iterm getNet]
  $iterm disconnect
  remove_dangling $net
}
set scan_en_net [[$block findBTerm scan_en] getNet]

# Levels are added until one buffer is left, so the port drives a single root.
set sinks [buffer_level $sinks 0 $scan_en_buffer]
set level 1
while {[llength $sinks] > 1} {
  set sinks [buffer_level $sinks $level $scan_en_trunk_buffer]
  incr level
}
foreach iterm $sinks {
  $iterm connect $scan_en_net
}
puts "scan_stitch: scan_en buffered in $level levels"
