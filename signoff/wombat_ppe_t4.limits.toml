kind = "block"
kit = "ihp-sg13g2"
cells = 69000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "hdr_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_frame"
max = 38

[[goal]]
figure = "die_area_um2"
max = 2825000
