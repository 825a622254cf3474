# Metal-only ECO trial of tda_chain_1k on a copy of its final database (make eco-trial DERIVATIVE=1k); not released
include = ["signoff/tda_chain_1k.limits.toml", "signoff/tda_chain_1k.common.toml"]

[files]
synth = "build/tda_chain_1k/synth/tda_chain.v"
odb = "build/tda_chain_1k_eco/final/tda_chain.odb"
gds = "build/tda_chain_1k_eco/final/tda_chain.gds"

# Only wiring may change. The spares that the patch uses keep their cells and places, so the base
# layers hold for them too, and an except entry would match no change.
[frozen]
start = "build/tda_chain_1k/final/tda_chain.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "metal-only trial: the patch reconnects spare cells and reroutes the nets that it touches"
