# Grid definitions, sourced by the grid stage after settings.tcl.

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails on M1 and M2 follow the rows, and the mesh climbs to the M9 straps,
# which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays are too dense for the GDS check of wires.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
# The SRAM supply pins are full-width M4 bars. Closely spaced M5 straps tie
# them together, and M6 and M7 straps over each macro carry its current up
# to the M8 mesh, since the core's M6 and M7 straps alone leave each SRAM
# fed through a few thin M6 runs.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid sram -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_stripe -grid sram -layer M6 {*}$macro_m6_strap
add_pdn_stripe -grid sram -layer M7 {*}$macro_m7_strap
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}
