# dmc_sw: the switched-domain partition (lanes, decoder, node-row buffers, pre-slot store)
kind = "block"
kit = "ihp-sg13g2"
cells = 170000                 # twice the partition's own estimate of 85,000 cells

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[limits]
ir_drop_pct = 0.5              # dmc_sw's share of the 1.6% at peak power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"
