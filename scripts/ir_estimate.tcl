source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
# Static IR estimate of a routed database, to compare grids before a layout
# run. It is the flow's own estimate and no sign-off: the figures of record
# come from the sign-off command.
#
#   IN      routed database
#   POWER   instance powers, a TSV with the columns instance, cell and total_w
#           (the sign-off power report's instances.tsv)
#   GRID    optional: a Tcl file that sets grid variables and sources
#           flow/pdn_grid.tcl; the database's grid is then rebuilt with it
#   OUT     folder for the voltage files
#
# Each SRAM takes its Liberty power plus sram_extra_w, as the specification's
# IR budget states. M8 and M9 take 0.401 ohm a square, and every M9 strap of
# each net feeds it along its length.
set sram_extra_w 1.2e-3
read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $::env(OUT)

if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
  foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source $::env(GRID)
  pdngen
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

set f [open $::env(POWER)]
gets $f header
set columns [split $header \t]
set name_column [lsearch $columns instance]
set cell_column [lsearch $columns cell]
set power_column [lsearch $columns total_w]
if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
  error "ir_estimate: $::env(POWER) lacks the columns instance, cell and total_w"
}
set powers [dict create]
while {[gets $f line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields $power_column]
  if {[lindex $fields $cell_column] eq $macro_master} {
    set power [expr {$power + $sram_extra_w}]
  }
  dict set powers [string map {\\ {}} [lindex $fields $name_column]] $power
}
close $f
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name] && [dict get $powers $name] > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr matched
  }
}
puts "ir_estimate: powers of $matched instances"

foreach net_name [list $power_net $ground_net] volts {0.7 0.0} {
  set vsrc $::env(OUT)/$net_name.vsrc
  set v [open $vsrc w]
  set points 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        for {set y [expr {[$box yMin] / 1000.0 + 0.8}]} {$y < [$box yMax] / 1000.0} {set y [expr {$y + 1.6}]} {
          puts $v [format "%.3f,%.3f,1.6,%s" $x $y $volts]
          incr points
        }
      }
    }
  }
  close $v
  if {$points == 0} {
    error "ir_estimate: $net_name has no M9 pin to feed it"
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(OUT)/$net_name.voltage.csv
}
