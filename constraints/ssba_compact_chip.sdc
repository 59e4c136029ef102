# CHIP VIEW OF THE DERIVATIVE SSBA_COMPACT
# Release 1.0's chip constraints, with the derate on the derivative's SRAM.
# MODE
# Set ssba_mode to shift before reading this file for scan shift. Port
# budgets count from the clock at ssba_reference_pin, the register clock pin
# nearest the registers' mean arrival, which the hand-off copy sets in its
# first lines.
if {![info exists ssba_mode]} {
  set ssba_mode func
}
if {$ssba_mode ni {func shift}} {
  error "ssba: ssba_mode is $ssba_mode, not func or shift"
}

# CLOCK
set ssba_period [dict get {func 941 shift 5000} $ssba_mode]
create_clock -name clk -period $ssba_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# TEST MODE
# Functional mode holds scan enable low, shift mode high.
set_case_analysis [dict get {func 0 shift 1} $ssba_mode] [get_ports scan_en]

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

set ssba_outside [list -clock clk -reference_pin [get_pins $ssba_reference_pin]]

if {$ssba_mode eq "func"} {
  # RE STREAM
  set ssba_re_inputs [get_ports {re_tvalid re_tdata* re_tuser re_tlast}]
  set_input_delay {*}$ssba_outside -max 380 $ssba_re_inputs
  set_input_delay {*}$ssba_outside -min 0 $ssba_re_inputs
  set_output_delay {*}$ssba_outside -max 420 [get_ports re_tready]
  set_output_delay {*}$ssba_outside -min 0 [get_ports re_tready]

  # RESULT STREAM
  set_input_delay {*}$ssba_outside -max 470 [get_ports res_tready]
  set_input_delay {*}$ssba_outside -min 0 [get_ports res_tready]
  set ssba_res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
  set_output_delay {*}$ssba_outside -max 470 $ssba_res_outputs
  set_output_delay {*}$ssba_outside -min 0 $ssba_res_outputs

  # RESET
  set_input_delay {*}$ssba_outside -max 470 [get_ports rst_n]
  set_input_delay {*}$ssba_outside -min 0 [get_ports rst_n]

  # SCAN
  set ssba_scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay {*}$ssba_outside -max 470 $ssba_scan_inputs
  set_input_delay {*}$ssba_outside -min 0 $ssba_scan_inputs
  set_output_delay {*}$ssba_outside -max 470 [get_ports scan_out*]
  set_output_delay {*}$ssba_outside -min 0 [get_ports scan_out*]
} else {
  # EVERY PORT
  # Shift gives every port 40% of the 5 ns period each way.
  set ssba_inputs [all_inputs -no_clocks]
  set_input_delay {*}$ssba_outside -max 2000 $ssba_inputs
  set_input_delay {*}$ssba_outside -min 0 $ssba_inputs
  set_output_delay {*}$ssba_outside -max 2000 [all_outputs]
  set_output_delay {*}$ssba_outside -min 0 [all_outputs]
}
