kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# WEST SAMPLE STREAM
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# EAST RESULTS
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# SOUTH AXI4-LITE
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# INTERRUPT
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.9]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_frame_cycles"
max = 14800

[[goal]]
figure = "bench_max_result_latency"
max = 12

# OUTLINE
# Fixed at RTL freeze from 56% starting utilization: core 2,272.32 x 1,512.00 um
# (1.503:1) inside 10.08 um side and 11.34 um top and bottom margins.
[[goal]]
figure = "die_area_um2"
max = 3520000
