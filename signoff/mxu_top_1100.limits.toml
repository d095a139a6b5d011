# Monteria-MXU engine: 1.1 GHz speed grade, limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                     # ceiling: twice the 14,000-cell estimate of the engine's own logic

[limits]
ir_drop_pct = 2.0                 # the engine's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 1.0                # bound on paths between clk and aclk and from the reset inputs; the
                                  # handshakes settle over two destination cycles, so it stays as at 1.0 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Outline of the 1.0 GHz grade (648.05 um by 137.7 um), kept so that either
# grade fits the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 89300

[[goal]]
figure = "plane_rate"
value = "bench_ideal_cycles / bench_cycles"
min = 0.95
