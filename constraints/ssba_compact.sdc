# DERIVATIVE SSBA_COMPACT (RELEASE 3.0)
# The flow's constraints of the derivative with eight fakeram7_128x64: release
# 1.0's, with the derate of the typical-only SRAM view on the new macro. The
# period and the port budgets are release 1.0's (the specification's section
# "Derivative with 128-word SRAMs").

# CLOCK
create_clock -name clk -period 941 [get_ports clk]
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

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RE STREAM
set re_inputs [get_ports {re_tvalid re_tdata* re_tuser re_tlast}]
set_input_delay {*}$outside -max 380 $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs
set_output_delay {*}$outside -max 420 [get_ports re_tready]
set_output_delay {*}$outside -min 0 [get_ports re_tready]

# RESULT STREAM
set_input_delay {*}$outside -max 470 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
set_output_delay {*}$outside -max 470 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs

# RESET
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
# scan_en stays free here so that the flow times and repairs shift and
# functional paths together. The scan ports take the shared 470 ps budget
# and reach registers only once placement has stitched the chains.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
