# SPEED GRADE SSBA_FAST (RELEASE 2.0)
# The flow's constraints of the 1.2 GHz grade: release 1.0's arrangement by
# clock and interface, at 833 ps, with the port budgets of the specification's
# section "1.2 GHz speed grade". Each budget keeps a fixed part F = 90 ps and
# scales the rest with the period: D' = 90 + (D - 90) x 833/941.

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical-only, so its arcs carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RE STREAM
# 380 ps at 941 gives 347; re_tready's 420 gives 382.
set re_inputs [get_ports {re_tvalid re_tdata* re_tuser re_tlast}]
set_input_delay {*}$outside -max 347 $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs
set_output_delay {*}$outside -max 382 [get_ports re_tready]
set_output_delay {*}$outside -min 0 [get_ports re_tready]

# RESULT STREAM
# 470 ps at 941 gives 426, each way.
set_input_delay {*}$outside -max 426 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
set_output_delay {*}$outside -max 426 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs

# RESET
set_input_delay {*}$outside -max 426 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
# scan_en stays free here so that the flow times and repairs shift and
# functional paths together. The scan ports take the shared 426 ps budget
# and reach registers only once placement has stitched the chains.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 426 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 426 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
