source [file join [file dirname [info script]] settings.tcl]
load_design $::env(IN)

source [file join $flow_dir pdn_grid.tcl]

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(OUT)
