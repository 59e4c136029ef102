# TIMING VIEWS
# The grade's Liberty models are written with the clock alone: the chip
# applies its own port budgets, drives, loads and variation. scan_en stays
# free, so the models hold the shift arcs as well.
create_clock -name clk -period 833 [get_ports clk]
