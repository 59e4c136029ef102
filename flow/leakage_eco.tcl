source [file join [file dirname [info script]] settings.tcl]
# Leakage recovery on the routed database: logic cells with slack at the slow
# corner move from LVT or SLVT to the RVT cell of the same footprint. The
# three flavors share their layout but for the Vt layers, so no cell moves
# and no wire changes; only the GDS is streamed again. Flops, clock gates and
# every cell on a clock net keep their Vt, so the clock network and its
# loads stay as routed. Leakage is reported at TT 25 C before and after.
load_design $::env(IN) {slow fast typ}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(IN)].spef

set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Total and SRAM leakage at TT in watts. The SRAM view is typical only.
proc leakage_w {} {
  report_power -corner typ -format json -digits 5 > $::report_dir/leakage.json
  set f [open $::report_dir/leakage.json]
  set text [read $f]
  close $f
  foreach group {Total Macro} {
    if {![regexp "\"$group\":\\s*\\{\[^\\}\]*\"leakage\":\\s*(\[0-9.eE+-\]+)" $text -> value]} {
      error "leakage_eco: no $group leakage in the power report"
    }
    lappend values $value
  }
  return $values
}

# Worst setup slack in ps (the command gives seconds).
proc setup_wns {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc hold_wns {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }

# Worst setup slack through an instance's outputs at the slow corner.
proc inst_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
set candidates {}
set kept_clock 0
set kept_seq 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $base]} continue
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
    incr kept_seq
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr kept_clock
    continue
  }
  set target ${base}_ASAP7_75t_R
  if {[get_lib_cells -quiet */$target] eq ""} continue
  lappend candidates [list [$inst getName] $name $target]
}
puts "leakage_eco: [llength $candidates] LVT or SLVT logic cells, $kept_seq sequential and $kept_clock clock cells kept"

set leak_before [leakage_w]
set wns_before [setup_wns]
set hold_before [hold_wns]
report_worst_slack -max
report_worst_slack -min
# No endpoint may end below this after the swaps.
set floor [expr {min($wns_before, $leakage_slack_floor)}]
puts [format "leakage_eco: before, TT leakage %.4g W (SRAMs %.4g W), setup WNS %.1f ps, floor %.1f ps" \
  {*}$leak_before $wns_before $floor]

# ROUNDS
# Each round swaps the cells whose slack is above the round's threshold, then
# puts back every cell swapped in this stage on, or loading, the paths that
# end below the floor, worst first, until none does. A cell put back is not tried again in
# the stage. Lower thresholds follow once slacks are updated.
set swapped [dict create]
set put_back [dict create]

proc swap_rounds {stage candidates thresholds} {
  global swapped put_back floor
  set moved [dict create]
  foreach threshold $thresholds {
    set round_cells {}
    foreach cand $candidates {
      lassign $cand name old new
      if {[dict exists $moved $name] || [dict exists $put_back $stage,$name]} continue
      if {[inst_slack $name] > $threshold} {
        replace_cell $name $new
        dict set moved $name $old
        lappend round_cells $name
      }
    }
    set round [llength $round_cells]
    set reverted 0
    for {set pass 0} {[setup_wns] < $floor && $pass < 200} {incr pass} {
      set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $floor -sort_by_slack]
      if {[llength $path_ends] == 0} break
      set back 0
      foreach path_end $path_ends {
        # The cells on the path, those that load its nets, and those that
        # drive its cells' other inputs. A swapped load changes its pin's
        # capacitance and so the driver's delay, and a swapped side driver
        # gives a slower slew, which the timer carries to the cell's output.
        set suspects {}
        foreach point [[$path_end path] pins] {
          set iterm [sta::sta_to_db_pin $point]
          if {$iterm eq "NULL" || $iterm eq ""} continue
          set inst [$iterm getInst]
          lappend suspects $inst
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
              lappend suspects [$load getInst]
            }
          }
          if {[$iterm isInputSignal]} {
            foreach side [$inst getITerms] {
              set side_net [$side getNet]
              if {![$side isInputSignal] || $side_net eq "NULL"} continue
              foreach driver [$side_net getITerms] {
                if {[$driver isOutputSignal]} {
                  lappend suspects [$driver getInst]
                }
              }
            }
          }
        }
        foreach inst $suspects {
          set name [$inst getName]
          if {[dict exists $moved $name]} {
            replace_cell $name [dict get $moved $name]
            dict unset moved $name
            dict set put_back $stage,$name 1
            incr back
          }
        }
      }
      incr reverted $back
      if {$back == 0} break
    }
    # Where no swapped cell lies on or loads the failing paths, the whole
    # round goes back, and the worst path is shown.
    if {[setup_wns] < $floor} {
      report_checks -path_delay max -fields {slew cap input_pins} -digits 1
      foreach name $round_cells {
        if {[dict exists $moved $name]} {
          replace_cell $name [dict get $moved $name]
          dict unset moved $name
          dict set put_back $stage,$name 1
          incr reverted
        }
      }
    }
    puts [format "leakage_eco: %s, threshold %s ps, %d swapped, %d put back, setup WNS %.1f ps" \
      $stage $threshold $round $reverted [setup_wns]]
  }
  dict for {name old} $moved {
    dict set swapped $name $old
  }
}

# LVT and SLVT to RVT first, then the SLVT cells left to LVT.
swap_rounds to_rvt $candidates $leakage_thresholds
set slvt_left {}
foreach cand $candidates {
  lassign $cand name old new
  if {![dict exists $swapped $name] && [regexp {^(.*)_ASAP7_75t_SL$} $old -> base]} {
    if {[get_lib_cells -quiet */${base}_ASAP7_75t_L] ne ""} {
      lappend slvt_left [list $name $old ${base}_ASAP7_75t_L]
    }
  }
}
puts "leakage_eco: [llength $slvt_left] SLVT cells left, tried at LVT"
swap_rounds to_lvt $slvt_left $leakage_thresholds_lvt

set wns_after [setup_wns]
if {$wns_after < $floor} {
  error [format "leakage_eco: setup WNS %.1f ps is below the floor of %.1f ps" $wns_after $floor]
}
# The swaps slow cells down, which helps hold, but a lighter pin load also
# speeds up the cell that drives it: no hold miss may appear.
set hold_after [hold_wns]
if {$hold_after < min($hold_before, 0.0)} {
  error [format "leakage_eco: hold WNS %.1f ps, against %.1f ps before" $hold_after $hold_before]
}
set leak_after [leakage_w]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set f [open $report_dir/leakage_eco.rpt w]
puts $f "Leakage recovery on [file tail $::env(IN)], written by flow/leakage_eco.tcl"
set to_rvt 0
set to_lvt 0
dict for {name old} $swapped {
  if {[string match *_ASAP7_75t_R [[[$block findInst $name] getMaster] getName]]} {
    incr to_rvt
  } else {
    incr to_lvt
  }
}
puts $f [format "of %d LVT and SLVT logic cells: %d moved to RVT, %d SLVT moved to LVT" \
  [llength $candidates] $to_rvt $to_lvt]
lassign $leak_before total_before sram_before
lassign $leak_after total_after sram_after
set cells_before [expr {$total_before - $sram_before}]
set cells_after [expr {$total_after - $sram_after}]
puts $f [format "TT 25 C leakage of the standard cells: before %.4g W, after %.4g W (%.1f%% less)" \
  $cells_before $cells_after [expr {100.0 * (1.0 - $cells_after / $cells_before)}]]
puts $f [format "TT 25 C leakage with the SRAMs' typical view: before %.4g W, after %.4g W" \
  $total_before $total_after]
puts $f [format "setup WNS at SS: before %.1f ps, after %.1f ps" $wns_before $wns_after]
puts $f [format "hold WNS over SS and FF: before %.1f ps, after %.1f ps" $hold_before $hold_after]
close $f
puts "leakage_eco: [dict size $swapped] cells moved"

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
file copy -force [file rootname $::env(IN)].spef [file rootname $::env(OUT)].spef
