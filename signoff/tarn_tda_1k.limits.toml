# tarn_tda_1k: four tda_chain_1k partitions and the top logic (the single-SRAM derivative)
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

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

# fronthaul converter bus, west edge
[[timing.port]]
name = "fh_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

# antenna converter bus, east edge
[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# steering word, south edge
[[timing.port]]
name = "vcxo_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# straps, south edge
[[timing.port]]
name = "strap_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# reset and test controls, south edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# sustained workload: mean cycles between samples on the slower output bus
[[goal]]
figure = "bench_cycles_per_sample"
max = 5.0

# derivative outline: four tda_chain_1k partitions at 53% utilization, channels of at most 60 um, the spine, near 1.5:1
[[goal]]
figure = "die_area_um2"
max = 4570000
