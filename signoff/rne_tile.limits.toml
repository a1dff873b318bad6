# RNE tile limits

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the specified 62% starting utilization with one sample buffer,
# fixed after the tile area work: the tile is drawn 256 times on the die,
# so its area sets die cost
[[goal]]
figure = "die_area_um2"
max = 7480
