# SETTINGS OF THE 1.2 GHZ GRADE
# Release 1.0's settings, then what the grade changes. The grade's own stage
# scripts source this file; release 1.0's stage scripts that the grade runs
# unchanged read release 1.0's settings with the grade's constraints (SDC).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set fast_dir [file dirname [file normalize [info script]]]

if {![info exists ::env(SDC)]} {
  set sdc_file $repo_dir/constraints/ssba_fast.sdc
}
