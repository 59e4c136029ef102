# The 1.2 GHz grade's floorplan: release 1.0's floorplan script with the
# outline fixed in place of sized from a utilization.
source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Nearest track of a layer to a coordinate, in database units.
proc nearest_track {layer_name axis coord} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $coord) < abs($best - $coord)} {
      set best $track
    }
  }
  return $best
}

# CORE SIZE
# The grade takes release 1.0's die and core as given, since it drops into
# release 1.0's place on the chip: 3,539 sites by 504 rows of core with 40
# sites and 8 rows of margin, which is 191.106 x 136.080 um of core in a die
# of 195.426 x 140.400 um. The utilization that follows is reported, not
# targeted.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_obj $found
  }
}
set site_width [$site_obj getWidth]
set row_height [$site_obj getHeight]
set row_step [expr {$row_group * $row_height}]

set core_sites 3539
set core_rows 504
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {$die_margin_sites * $site_width}]
set margin_y [expr {$die_margin_rows * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
if {$core_rows % $row_group != 0} {
  error "floorplan: $core_rows rows are not whole groups of $row_group"
}

set utilization [expr {($cell_area + $macro_area) / ([um $core_width] * [um $core_height])}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (release 1.0's), aspect %.3f, starting utilization %.2f %%" \
  [um $core_width] [um $core_height] [expr {double($core_width) / $core_height}] [expr {100 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um" [um $die_ux] [um $die_uy]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_ux] [um $die_uy]] \
  -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM ROW
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[([0-9]+)\\?\]} $name -> bank] && ![regexp {([0-9]+)} $name -> bank]} {
    error "floorplan: no bank number in $name"
  }
  lappend banks [list [scan $bank %d] $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap entry $banks {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected banks 0 to 7 of $macro_master, found [lmap entry $banks {lindex $entry 0}]"
}

set macro_master_obj [[lindex $banks 0 1] getMaster]
set macro_width [$macro_master_obj getWidth]
set macro_height [$macro_master_obj getHeight]
set channel [expr {$site_width * int(ceil($macro_channel * $dbu / $site_width))}]
set pair_width [expr {2 * $macro_width + $channel}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 4}]
if {$pair_gap < 0} {
  error "floorplan: the SRAM row needs [um [expr {4 * $pair_width}]] um, the core is [um $core_width] um wide"
}

# Slot s holds banks 2s and 2s+1, slot 0 westmost. The even bank is mirrored
# so that both banks of a slot have their pins on the shared channel.
set row_y [expr {$core_uy - $macro_height}]
for {set slot 0} {$slot < 4} {incr slot} {
  set offset [expr {$pair_gap / 2.0 + $slot * ($pair_width + $pair_gap)}]
  set even_x [expr {$core_lx + $site_width * round($offset / $site_width)}]
  set odd_x [expr {$even_x + $macro_width + $channel}]
  set even [lindex $banks [expr {2 * $slot}] 1]
  set odd [lindex $banks [expr {2 * $slot + 1}] 1]
  place_macro -macro_name [$even getName] -location [list [um $even_x] [um $row_y]] -orientation MY
  place_macro -macro_name [$odd getName] -location [list [um $odd_x] [um $row_y]] -orientation R0
}
foreach entry $banks {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: bank %d %s at %.3f %.3f %s" [lindex $entry 0] [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  if {[$box yMax] != $core_uy} {
    error "floorplan: [$inst getName] is not flush with the north core edge"
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# KEEP-OUTS
# Every space in the SRAM row is blocked: the channels carry the SRAM pins'
# wires, and the other gaps are too narrow for tapped rows.
set halo [expr {round($macro_halo * $dbu)}]
set row_bottom [expr {$row_y - $halo}]
set edge $core_lx
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  if {[$box xMin] > $edge} {
    odb::dbBlockage_create $block $edge $row_bottom [$box xMin] $core_uy
  }
  set edge [$box xMax]
}
if {$core_ux > $edge} {
  odb::dbBlockage_create $block $edge $row_bottom $core_ux $core_uy
}
odb::dbBlockage_create $block $core_lx $row_bottom $core_ux $row_y

# PINS
set inset [expr {round($pin_inset * $dbu)}]
set band_bottom [expr {$core_ly + $inset}]
set band_top [expr {$row_bottom - $inset}]
set placed {}

# Streams: RE on the west edge next to ingest, results on the east edge next
# to report, spread over the logic band with the layers alternating.
foreach {prefix x} [list re_ 0 res_ $die_ux] {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  set pitch [expr {double($band_top - $band_bottom) / max(1, $count - 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $stream_pin_layers [expr {$index % [llength $stream_pin_layers]}]]
    set y [nearest_track $layer y [expr {round($band_bottom + $index * $pitch)}]]
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list [um $x] [um $y]] -force_to_die_boundary
    lappend placed [lindex $names $index]
  }
}

set y [nearest_track [lindex $stream_pin_layers 0] y [expr {$core_ly + $inset / 2}]]
place_pin -pin_name rst_n -layer [lindex $stream_pin_layers 0] -location [list 0 [um $y]] -force_to_die_boundary
lappend placed rst_n

# The registers fill the band under the SRAM row, whose middle is nearer the
# south edge than the west or east one, so clk enters at the middle of the
# south edge and its trunk to the tree is shortest there.
set middle [expr {($core_lx + $core_ux) / 2}]
set x [nearest_track $south_pin_layer x $middle]
place_pin -pin_name clk -layer $south_pin_layer -location [list [um $x] 0] -force_to_die_boundary
set x [nearest_track $south_pin_layer x [expr {round($middle + $scan_en_pin_offset * $dbu)}]]
place_pin -pin_name scan_en -layer $south_pin_layer -location [list [um $x] 0] -force_to_die_boundary
lappend placed clk scan_en

# Chain i runs north and back south in the i-th eighth of the core, so its
# input and output sit at the foot of that column.
set column [expr {double($core_width) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach {name share} [list "scan_in\[$chain\]" 0.25 "scan_out\[$chain\]" 0.75] {
    set x [nearest_track $south_pin_layer x [expr {round($core_lx + ($chain + $share) * $column)}]]
    place_pin -pin_name $name -layer $south_pin_layer -location [list [um $x] 0] -force_to_die_boundary
    lappend placed $name
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "floorplan: no side given for ports $missing"
}

write_db $::env(OUT)
