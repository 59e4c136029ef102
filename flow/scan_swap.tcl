source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# SCAN INPUT TIE
# Until the chains are stitched after global placement, every SI hangs on
# one tie cell, which the stitch removes again.
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_master] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
foreach iterm [$tie getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $tie_net
  }
}

# FLOP SWAP
# DFFHQN and SDFH both drive QN only, so the twin keeps the function and the
# polarity of every net. The ASAP7 scan flops have no Q output and no
# asynchronous set or reset, so other flops stop the flow.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

if {[llength $refused] > 0} {
  error "scan_swap: [llength $refused] flops have no scan twin: [lrange $refused 0 19]"
}
puts "scan_swap: $swapped flops replaced by scan flops"

write_db $::env(OUT)
