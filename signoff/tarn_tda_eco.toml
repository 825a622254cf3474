# Metal-only ECO trial of tarn_tda on a copy of its released database (make eco-trial); not released
include = ["signoff/tarn_tda.limits.toml", "signoff/tarn_tda.common.toml"]

[files]
synth = "build/tarn_tda/synth/tarn_tda.v"
odb = "build/tarn_tda_eco/final/tarn_tda.odb"
gds = "build/tarn_tda_eco/final/tarn_tda.gds"

# Only wiring may change. The spares that the patch uses keep their cells and places, so the base
# layers hold for them too, and an except entry would match no change.
[frozen]
start = "build/tarn_tda/final/tarn_tda.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "metal-only trial: the patch reconnects spare cells and reroutes the nets that it touches"
