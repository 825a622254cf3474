# Metal-only ECO trial of tda_chain on a copy of its released database (make eco-trial); not released
include = ["signoff/tda_chain.limits.toml", "signoff/tda_chain.common.toml"]

[files]
synth = "build/tda_chain/synth/tda_chain.v"
odb = "build/tda_chain_eco/final/tda_chain.odb"
gds = "build/tda_chain_eco/final/tda_chain.gds"

# Only wiring may change. The spares that the patch uses keep their cells and places, so the base
# layers hold for them too, and an except entry would match no change.
[frozen]
start = "build/tda_chain/final/tda_chain.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "metal-only trial: the patch reconnects spare cells and reroutes the nets that it touches"
