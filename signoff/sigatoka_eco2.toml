# Release 2.1: the STATUS exit bits, a metal-only ECO on release 2.0's final database (eco/)
include = ["signoff/sigatoka.limits.toml", "signoff/bumps.toml", "signoff/common.toml", "signoff/rebuilt_eco2.toml"]
name = "sigatoka-eco2"
design = "build/eco2/source/design.json"

[files]
synth = "build/eco2/flow/results/asap7/sigatoka/base/1_synth.v"
odb = "build/eco2/backend/db/6_final.odb"
gds = "build/eco2/backend/results/asap7/sigatoka/base/6_final.gds"
