include = ["signoff/tda_chain_1k.limits.toml", "signoff/tda_chain_1k.common.toml"]

[files]
synth = "build/tda_chain_1k/synth/tda_chain.v"
odb = "build/tda_chain_1k/final/tda_chain.odb"
gds = "build/tda_chain_1k/final/tda_chain.gds"
