# Settings of tda_chain that its sign-off configurations share: the release and the metal-only ECO

design = "designs/tda_chain.json"

# Partition port budgets in func, revised once from the first flat timing across both levels
# (Port budgets, Worst slack per context): the loosest under "*", the tighter groups named after it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.90]
output_ns = [0.0, 4.90]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 4.45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0, 4.45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.30]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "carrier_en"
modes = ["func"]
input_ns = [0.0, 5.30]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "strap_*"
modes = ["func"]
input_ns = [0.0, 5.30]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sw_strobe"
modes = ["func"]
input_ns = [0.0, 4.15]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sw_action*"
modes = ["func"]
input_ns = [0.0, 4.15]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 5.40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 5.40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 5.80]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "chain_active"
modes = ["func"]
output_ns = [0.0, 5.80]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.45]
driver = "sg13g2_buf_4"
load_ff = 20

# Shift takes the block's 10 ns.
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
