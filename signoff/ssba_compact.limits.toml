kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.2

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["re_tready"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_ssb_cycles"
max = 2000

[[goal]]
figure = "die_area_um2"
max = 22900

[[goal]]
figure = "power_mw"
max = 40.0
