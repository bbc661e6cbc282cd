# Jalandhar-WPE limits
kind = "block"
kit = "ihp-sg13g2"
cells = 112000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Port budgets by interface
[[timing.port]]
name = "s_px_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "m_tok_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of the abutting blocks
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Outline frozen with the RTL: 2,979.36 x 1,863.54 um (1.6:1 from 62% starting
# utilization), inside the 7 mm2 allotment
[[goal]]
figure = "die_area_um2"
min = 5545000
max = 5560000

# Throughput
[[goal]]
figure = "bench_samples_per_lane_kcycle"
min = 970
