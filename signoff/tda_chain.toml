include = "signoff/tda_chain.limits.toml"
design = "designs/tda_chain.json"

[files]
synth = "build/tda_chain/synth/tda_chain.v"
odb = "build/tda_chain/final/tda_chain.odb"
gds = "build/tda_chain/final/tda_chain.gds"

[[mode]]
name = "func"
sdc = ["constraints/tda_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tda_chain_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan is stitched after synthesis; function is compared with shift held off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added in the physical flow"

[power]
workload = "case=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
