include = ["signoff/tarn_tda_1k.limits.toml", "signoff/tarn_tda_1k.common.toml"]

[files]
synth = "build/tarn_tda_1k/synth/tarn_tda.v"
odb = "build/tarn_tda_1k/final/tarn_tda.odb"
gds = "build/tarn_tda_1k/final/tarn_tda.gds"
