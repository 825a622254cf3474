include = "signoff/tarn_tda.limits.toml"
design = "designs/tarn_tda.json"
patience = 4

[files]
synth = "build/tarn_tda/synth/tarn_tda.v"
odb = "build/tarn_tda/final/tarn_tda.odb"
gds = "build/tarn_tda/final/tarn_tda.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarn_tda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarn_tda_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tda_chain"
lef = "build/tda_chain/views/tda_chain.lef"
gds = "build/tda_chain/final/tda_chain.gds"
lib = { slow = "build/tda_chain/views/tda_chain_slow.lib", fast = "build/tda_chain/views/tda_chain_fast.lib", typical = "build/tda_chain/views/tda_chain_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added in the physical flow"

[power]
workload = "case=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
