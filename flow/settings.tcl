set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

# PLATFORM
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]

# TIMING LIBRARIES
# kit_libs CORNER lists every Vt of the kit at one corner, then the SRAM view,
# which is typical only and serves every corner (its derate is in the
# constraints).
proc kit_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x64.lib
  return $files
}
# Slow corner (SS, 0.63 V, 100 C) for setup and repair; fast corner (FF) for
# hold from the clock tree on; typical corner (TT, 0.7 V, 25 C) for the
# leakage figures and the typical view.
set lib_files [kit_libs SS]
set fast_lib_files [kit_libs FF]
set typ_lib_files [kit_libs TT]

# Cells under 1x drive are kept out of repair, as on the platform. Flops and
# clock gates come only from the netlist and the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set sdc_file $repo_dir/constraints/ssba.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set clock_wire_layer M5
set m8_resistance 8.4e-3                  ;# both from the extraction rules
set m9_resistance 8.9e-3

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.54
set core_aspect 1.4                       ;# width over height
set die_margin_sites 40                   ;# 2.16 um each side
set die_margin_rows 8
set row_group 8                           ;# core height in steps of 8 rows keeps the SRAM pins on M4 tracks
set macro_master fakeram_256x64
set macro_channel 8.0
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 14.0

# PINS
set stream_pin_layers {M4 M6}
set south_pin_layer M5
set pin_inset 4.0                          ;# stream pins keep this far from the band's ends
set scan_en_pin_offset 4.0                 ;# east of clk

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
# Most of the cells' drop is on the 18 nm rails and their via stacks up to
# M5, so the M5 straps stand 5.4 um apart. M8 and M9 carry no signals and
# stand at 10.8 um, and the block's supply pins are the M9 straps.
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7}
set m7_strap {-width 0.544 -spacing 0.256 -pitch 21.6 -offset 5.4}
set m8_strap {-width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4}
set m9_strap {-width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4}
set macro_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54}
set macro_m6_strap {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08}
set macro_m7_strap {-width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.35}
set macro_grid_halo 1.0                    ;# under the row halo, so the rails below the SRAMs reach a strap
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# SCAN
set scan_chain_count 8
set scan_flop_pattern {^SDF[HL]x[0-9]+_}
set scan_tie_master TIELOx1_ASAP7_75t_R
set scan_en_buffer BUFx6f_ASAP7_75t_R
set scan_en_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_en_fanout 16

# PLACEMENT
set place_density 0.57
set region_density_limit 0.65
set density_window 10.0

# CLOCK TREE
# The tree is built from RVT buffers and then moved to SLVT with the clock
# gates, which keeps the footprints and shortens every level alike.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set sram_clock_buffer BUFx12f_ASAP7_75t_R   ;# two 25 fF SRAM clock pins and their channel
set clock_vt_suffix _SL
set clock_skew_target 40                  ;# ps at SS
set insertion_limit 350                   ;# ps at SS, every flop and SRAM clock pin
# The kit allows no double width on M5 to M7 (M5 steps from 24 to 120 nm,
# M6 and M7 from 32 to 160 nm), so the clock rule doubles the spacing alone.
set clock_ndr_layers M5:M7
set macro_clock_pin clk
set hold_margin 10                        ;# ps, at either corner
set slew_margin 5                         ;# percent under the Liberty and SDC limits, at the route stage
set cap_margin 5                          ;# percent, likewise

# ROUTING
set route_layer_adjustment 0.25
# Every gap takes a decap or filler of its neighbours' Vt.
set decap_cells {}
set filler_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# LEAKAGE RECOVERY
# Cells swap to RVT (and SLVT cells left over to LVT) in rounds of falling slack thresholds (ps at SS); no
# path may end below the floor or the routed WNS, whichever is lower.
set leakage_thresholds {300 200 150 100 70 50 35}
set leakage_thresholds_lvt {100 50 35}      ;# SLVT cells left, to LVT
set leakage_slack_floor 15                 ;# the flow reads about 7 ps under sign-off (route-1)

# TOOL
set_thread_count 4

# LOADING
# Each stage reads a netlist (.v) or a database, with the constraints and wire
# values, at the slow corner or at both.
proc load_design {path {corners slow}} {
  global lib_files fast_lib_files typ_lib_files tech_lef cell_lefs macro_lefs sdc_file platform_dir dont_use_cells
  global signal_layers clock_layers clock_wire_layer m8_resistance m9_resistance

  if {$corners eq "slow"} {
    foreach lib $lib_files {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      set files [dict get [dict create slow $lib_files fast $fast_lib_files typ $typ_lib_files] $corner]
      foreach lib $files {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {[file extension $path] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $path
    link_design ssba
  } else {
    read_db $path
  }
  read_sdc $sdc_file
  set_dont_use $dont_use_cells

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  }
}

# DERIVATIVES
# A derivative that runs these scripts names its own settings file in
# SETTINGS, read last, so that it overrides only what it changes. The
# released configurations set none.
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}
