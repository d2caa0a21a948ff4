kind = "block"
kit = "sky130hd"
cells = 62000

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 23.528

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.764
