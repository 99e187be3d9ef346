kind = "block"
kit = "asap7"
cells = 168000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 0.6
fakeram7_64x256 = 2.5

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
input_ns = [0.300, 0.652]
against = "pin"

[[timing.port]]
name = "coef_*"
modes = ["func"]
output_ns = [0.0, 0.340]
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_block_cycles"
max = 4250

[[goal]]
figure = "macro_area_um2"
min = 25580

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 5.95
max = 6.05

# Outline at 62% starting utilization of the netlist frozen at d6e30d7 (672.30 x 112.05 um)
[[goal]]
figure = "die_area_um2"
max = 75332
