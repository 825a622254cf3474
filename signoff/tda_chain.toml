include = "signoff/tda_chain.limits.toml"
design = "designs/tda_chain.json"

[files]
synth = "build/tda_chain/synth/tda_chain.v"
odb = "build/tda_chain/final/tda_chain.odb"
gds = "build/tda_chain/final/tda_chain.gds"

# Partition port budgets: both sides of every port are registered near the pin, so each side
# gets half the period in func; shift takes the block's 10 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/tda_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tda_chain_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# event tables of the top, which the testbench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan is stitched after synthesis; function is compared with shift held off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added in the physical flow"

# The window is full load by default; the idle-power script sets the idle one.
[power]
workload = "case=workload"
from_ns = "$power_from"
to_ns = "$power_to"

[vars]
power_from = "full_from_ns"
power_to = "full_to_ns"
