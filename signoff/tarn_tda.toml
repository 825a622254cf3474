# Release 1.3 of tarn_tda: release 1.2's top, rebuilt from its own commit, with the metal-only ECO
# of the lock-lost flag. The equivalence reference is the synthesis of the new RTL.
include = ["signoff/tarn_tda.limits.toml", "signoff/tarn_tda.common.toml"]

[files]
synth = "build/tarn_tda/synth/tarn_tda.v"
odb = "build/tarn_tda/final/tarn_tda.odb"
gds = "build/tarn_tda/final/tarn_tda.gds"

# The spares that the patch uses keep their cells and places, so the base layers hold for them
# too, and an except entry would match no change.
[frozen]
start = "build/base/build/tarn_tda/final/tarn_tda.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "metal-only ECO on release 1.2's masks: spare cells are rewired and only the nets that the patch touches are routed again"
