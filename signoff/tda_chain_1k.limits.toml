# tda_chain_1k: the single-SRAM derivative of tda_chain, one carrier in one direction, hardened and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# derivative outline: 53% placed utilization with one 1024x32 SRAM (416.64 x 336.46 um) in place of two 512x32, at least 1,273 um wide
[[goal]]
figure = "die_area_um2"
max = 928000
