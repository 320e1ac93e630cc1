kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[goal]]
figure = "die_area_um2"
max = 665900
