include = ["signoff/reschen_raw.limits.toml", "signoff/reschen_raw.common.toml"]
design = "designs/reschen_raw.json"
patience = 4

[files]
synth = "build/flow/reschen_raw/1_synth.v"
odb = "build/flow/reschen_raw/6_final.odb"
gds = "build/flow/reschen_raw/6_final.gds"
