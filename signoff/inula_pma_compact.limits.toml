kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[timing]
max_delay_ns = 7.52

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_frame_updates"
min = 16

[[goal]]
figure = "bench_loop_latency_cycles"
max = 25

[[goal]]
figure = "die_area_um2"
max = 4577000
