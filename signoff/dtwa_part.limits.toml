# dtwa_part, the lane partition: limits of the specification
kind = "block"
kit = "sky130hd"
cells = 26000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# outline at RTL freeze: 767.04 x 383.52 um, a 2:1 rectangle at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 294200
