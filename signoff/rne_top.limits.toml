# RNE top limits

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x28 = 1.0

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_symbols_per_cycle"
min = 6.4

# Die outline at the specified 62% tile and 56% strip utilization, with the
# one-sample-buffer tile and the SRAM column at its minimum gaps; one macro
# grid step over the measured outline
[[goal]]
figure = "die_area_um2"
max = 147980
