# SHIFT MODE OF THE DERIVATIVE SSBA_COMPACT
# Release 1.0's shift mode, with the derate on the derivative's SRAM.
# TEST MODE
# Shift mode holds scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical-only, so its arcs carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port takes 40% of the shift period each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
