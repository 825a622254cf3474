include = ["signoff/tda_chain.limits.toml", "signoff/tda_chain.common.toml"]

[files]
synth = "build/tda_chain/synth/tda_chain.v"
odb = "build/tda_chain/final/tda_chain.odb"
gds = "build/tda_chain/final/tda_chain.gds"
