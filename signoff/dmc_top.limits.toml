# dmc_top: the always-on top level, with dmc_sw as a hardened block
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the top level's own estimate of 15,000 cells

[[timing.clock]]
name = "clk_pix"
modes = ["func", "off"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "off"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["func", "off"]
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = ["pix_i_*"]
modes = ["func", "off"]
input_ns = [0.2, 3.2]

[[timing.port]]
name = ["pix_o_*"]
modes = ["func", "off"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["plane_*"]
modes = ["func", "off"]
input_ns = [0.2, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "off"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.1              # 2% at 1.25 times peak power is 1.6% at peak, of which 0.5% is dmc_sw's

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# outline at the specification's 62% utilization: 4.05 mm2 of standard cells
# (both levels, final) and SRAMs over 0.62 is 6.53 mm2 of core, or about
# 6.78 mm2 of die at 1.6:1 with its 20 um margin, inside the 7 mm2 bound
[[goal]]
figure = "die_area_um2"
max = 6800000

[[goal]]
figure = "bench_lane_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 14
