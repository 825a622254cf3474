# Register trial of the metal-only ECO on tarn_tda (make eco-register-trial); not released
# The equivalence reference is the synthesis of the RTL with eco/register_trial.patch applied, and
# the bench runs on that RTL, so the design description is the trial's own. The rest follows
# tarn_tda.common.toml, which names the release's design and so cannot be included here.
include = ["signoff/tarn_tda.limits.toml"]

design = "build/tarn_tda_register_trial/tarn_tda.json"
patience = 4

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
hold = { scan_en = 0, test_mode = 0, "u_chain_*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added in the physical flow, which also joins the partitions' scan inputs to the top's chains; with scan_en low a partition ignores its scan inputs"

# The window is full load by default; the idle-power script sets the idle one.
[power]
workload = "case=workload"
from_ns = "$power_from"
to_ns = "$power_to"
# The block is fed at both ends of each TopMetal2 strap, on the west and east edges.
sources.VDD = [
  ["TopMetal2", 1.00, 52.56], ["TopMetal2", 2652.44, 52.56],
  ["TopMetal2", 1.00, 112.56], ["TopMetal2", 2652.44, 112.56],
  ["TopMetal2", 1.00, 172.56], ["TopMetal2", 2652.44, 172.56],
  ["TopMetal2", 1.00, 232.56], ["TopMetal2", 2652.44, 232.56],
  ["TopMetal2", 1.00, 292.56], ["TopMetal2", 2652.44, 292.56],
  ["TopMetal2", 1.00, 352.56], ["TopMetal2", 2652.44, 352.56],
  ["TopMetal2", 1.00, 412.56], ["TopMetal2", 2652.44, 412.56],
  ["TopMetal2", 1.00, 472.56], ["TopMetal2", 2652.44, 472.56],
  ["TopMetal2", 1.00, 532.56], ["TopMetal2", 2652.44, 532.56],
  ["TopMetal2", 1.00, 592.56], ["TopMetal2", 2652.44, 592.56],
  ["TopMetal2", 1.00, 652.56], ["TopMetal2", 2652.44, 652.56],
  ["TopMetal2", 1.00, 712.56], ["TopMetal2", 2652.44, 712.56],
  ["TopMetal2", 1.00, 772.56], ["TopMetal2", 2652.44, 772.56],
  ["TopMetal2", 1.00, 832.56], ["TopMetal2", 2652.44, 832.56],
  ["TopMetal2", 1.00, 892.56], ["TopMetal2", 2652.44, 892.56],
  ["TopMetal2", 1.00, 952.56], ["TopMetal2", 2652.44, 952.56],
  ["TopMetal2", 1.00, 1012.56], ["TopMetal2", 2652.44, 1012.56],
  ["TopMetal2", 1.00, 1072.56], ["TopMetal2", 2652.44, 1072.56],
  ["TopMetal2", 1.00, 1132.56], ["TopMetal2", 2652.44, 1132.56],
  ["TopMetal2", 1.00, 1192.56], ["TopMetal2", 2652.44, 1192.56],
  ["TopMetal2", 1.00, 1252.56], ["TopMetal2", 2652.44, 1252.56],
  ["TopMetal2", 1.00, 1312.56], ["TopMetal2", 2652.44, 1312.56],
  ["TopMetal2", 1.00, 1372.56], ["TopMetal2", 2652.44, 1372.56],
  ["TopMetal2", 1.00, 1432.56], ["TopMetal2", 2652.44, 1432.56],
  ["TopMetal2", 1.00, 1492.56], ["TopMetal2", 2652.44, 1492.56],
  ["TopMetal2", 1.00, 1552.56], ["TopMetal2", 2652.44, 1552.56],
  ["TopMetal2", 1.00, 1612.56], ["TopMetal2", 2652.44, 1612.56],
  ["TopMetal2", 1.00, 1672.56], ["TopMetal2", 2652.44, 1672.56],
  ["TopMetal2", 1.00, 1732.56], ["TopMetal2", 2652.44, 1732.56],
]
sources.VSS = [
  ["TopMetal2", 1.00, 22.56], ["TopMetal2", 2652.44, 22.56],
  ["TopMetal2", 1.00, 82.56], ["TopMetal2", 2652.44, 82.56],
  ["TopMetal2", 1.00, 142.56], ["TopMetal2", 2652.44, 142.56],
  ["TopMetal2", 1.00, 202.56], ["TopMetal2", 2652.44, 202.56],
  ["TopMetal2", 1.00, 262.56], ["TopMetal2", 2652.44, 262.56],
  ["TopMetal2", 1.00, 322.56], ["TopMetal2", 2652.44, 322.56],
  ["TopMetal2", 1.00, 382.56], ["TopMetal2", 2652.44, 382.56],
  ["TopMetal2", 1.00, 442.56], ["TopMetal2", 2652.44, 442.56],
  ["TopMetal2", 1.00, 502.56], ["TopMetal2", 2652.44, 502.56],
  ["TopMetal2", 1.00, 562.56], ["TopMetal2", 2652.44, 562.56],
  ["TopMetal2", 1.00, 622.56], ["TopMetal2", 2652.44, 622.56],
  ["TopMetal2", 1.00, 682.56], ["TopMetal2", 2652.44, 682.56],
  ["TopMetal2", 1.00, 742.56], ["TopMetal2", 2652.44, 742.56],
  ["TopMetal2", 1.00, 802.56], ["TopMetal2", 2652.44, 802.56],
  ["TopMetal2", 1.00, 862.56], ["TopMetal2", 2652.44, 862.56],
  ["TopMetal2", 1.00, 922.56], ["TopMetal2", 2652.44, 922.56],
  ["TopMetal2", 1.00, 982.56], ["TopMetal2", 2652.44, 982.56],
  ["TopMetal2", 1.00, 1042.56], ["TopMetal2", 2652.44, 1042.56],
  ["TopMetal2", 1.00, 1102.56], ["TopMetal2", 2652.44, 1102.56],
  ["TopMetal2", 1.00, 1162.56], ["TopMetal2", 2652.44, 1162.56],
  ["TopMetal2", 1.00, 1222.56], ["TopMetal2", 2652.44, 1222.56],
  ["TopMetal2", 1.00, 1282.56], ["TopMetal2", 2652.44, 1282.56],
  ["TopMetal2", 1.00, 1342.56], ["TopMetal2", 2652.44, 1342.56],
  ["TopMetal2", 1.00, 1402.56], ["TopMetal2", 2652.44, 1402.56],
  ["TopMetal2", 1.00, 1462.56], ["TopMetal2", 2652.44, 1462.56],
  ["TopMetal2", 1.00, 1522.56], ["TopMetal2", 2652.44, 1522.56],
  ["TopMetal2", 1.00, 1582.56], ["TopMetal2", 2652.44, 1582.56],
  ["TopMetal2", 1.00, 1642.56], ["TopMetal2", 2652.44, 1642.56],
  ["TopMetal2", 1.00, 1702.56], ["TopMetal2", 2652.44, 1702.56],
]

[vars]
power_from = "full_from_ns"
power_to = "full_to_ns"

[files]
synth = "build/tarn_tda_register_trial/rtl_synth/synth/tarn_tda.v"
odb = "build/tarn_tda_register_trial/final/tarn_tda.odb"
gds = "build/tarn_tda_register_trial/final/tarn_tda.gds"

# The spare flop, its cluster's tie-high and the moved load keep their cells and places, so the
# base layers hold for them too.
[frozen]
start = "build/tarn_tda/final/tarn_tda.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "metal-only trial: a spare flop becomes a register copy and only the nets that the patch touches are routed again"
