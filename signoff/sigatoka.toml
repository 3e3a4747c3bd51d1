include = ["signoff/sigatoka.limits.toml", "signoff/bumps.toml", "signoff/common.toml", "signoff/rebuilt.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/sigatoka/base/1_synth.v"
odb = "build/backend/db/6_final.odb"
gds = "build/backend/results/asap7/sigatoka/base/6_final.gds"
