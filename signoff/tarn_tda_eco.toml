# Metal-only ECO trial of tarn_tda on a copy of its released database (make eco-trial); not released
include = ["signoff/tarn_tda.limits.toml", "signoff/tarn_tda.common.toml"]

[files]
synth = "build/tarn_tda/synth/tarn_tda.v"
odb = "build/tarn_tda_eco/final/tarn_tda.odb"
gds = "build/tarn_tda_eco/final/tarn_tda.gds"

# Only wiring may change. The spares that the patch uses keep their cells and places, but their
# pins leave the ties for the patched net.
[frozen]
start = "build/tarn_tda/final/tarn_tda.odb"
keep = ["base_layers", "pins", "outline", "ports"]
except = []
reason = "the spare cells that the trial patch reconnects"
