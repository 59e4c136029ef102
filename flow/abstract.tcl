source [file join [file dirname [info script]] settings.tcl]
# Views of the finished block for the chip: one Liberty timing model for the
# corner CORNER (slow, typ or fast), with the parasitics of its own RC corner
# (SPEF), and, at the slow corner, the LEF abstract. Each corner runs in a
# session of its own, since with several corners loaded a model can take
# another corner's delays. The constraints hold the clock alone
# (constraints/ssba_model.sdc): no port budget, drive or OCV.
set corner $::env(CORNER)
set files [dict get [dict create slow $lib_files fast $fast_lib_files typ $typ_lib_files] $corner]
foreach lib $files {
  read_liberty $lib
}
read_db $::env(IN)
read_sdc $::env(MODEL_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUT)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
