kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["clk_pix", "clk_fab"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["pass_in_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["pass_out_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_pixel_rate_mpps"
min = 250.0

[[goal]]
figure = "bench_record_overflows"
max = 0

[[goal]]
figure = "die_area_um2"
max = 5602762.0
