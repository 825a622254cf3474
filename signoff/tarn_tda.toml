include = ["signoff/tarn_tda.limits.toml", "signoff/tarn_tda.common.toml"]

[files]
synth = "build/tarn_tda/synth/tarn_tda.v"
odb = "build/tarn_tda/final/tarn_tda.odb"
gds = "build/tarn_tda/final/tarn_tda.gds"
