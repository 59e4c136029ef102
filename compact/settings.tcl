# SETTINGS OF THE DERIVATIVE WITH 128-WORD SRAMS (RELEASE 3.0)
# Read last by the flow's settings when SETTINGS names this file, so every
# stage script runs with release 1.0's settings and these changes: the
# 128-word macro, its LEF and its typical-only Liberty at every corner, and
# the derivative's constraints.
set compact_dir [file dirname [file normalize [info script]]]

set macro_master fakeram7_128x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
foreach corner_files {lib_files fast_lib_files typ_lib_files} {
  set $corner_files [lmap file [set $corner_files] {
    string map [list /fakeram_256x64.lib /$macro_master.lib] $file
  }]
}
if {![info exists ::env(SDC)]} {
  set sdc_file $repo_dir/constraints/ssba_compact.sdc
}
