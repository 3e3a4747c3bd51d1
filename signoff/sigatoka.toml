include = ["signoff/sigatoka.limits.toml", "signoff/bumps.toml", "signoff/common.toml", "signoff/rebuilt.toml"]
design = "build/source/design.json"

[files]
synth = "build/flow/results/asap7/sigatoka/base/1_synth.v"
odb = "build/backend/db/6_final.odb"
gds = "build/backend/results/asap7/sigatoka/base/6_final.gds"

# The block is built from the release's patched sources (build/source) in
# release 1.1's footprint: the die, the core rows, the pins in their shapes
# and order and the register files' places come from 1.1's final DEF
# (flow/footprint_1_1.def), which holds no other cell, so placement here
# compares the register files alone
[frozen]
start = "flow/footprint_1_1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the block keeps release 1.1's outline, pins and register-file places, so that a chip built around 1.1 takes it unchanged"

# Power at the workload 4% below release 1.1's 66.75 mW, which is about 7%
# of the 40.3 mW that the cells draw beside the register files' fixed figure
[[goal]]
figure = "power_mw"
max = 64.0

# Cell area 1.8% below release 1.1's 9,568.6 um2, with the spare cells and
# the base-layer fixes counted in
[[goal]]
figure = "cell_area_um2"
max = 9400

# Header-only traffic keeps release 1.1's request rate, which the bench's own
# checks would let fall
[[goal]]
figure = "bench_headers8_requests_per_cycle"
min = 0.798

# No margin given away: setup and hold at least release 1.1's worst slacks
[[goal]]
figure = "setup_slack_ns"
min = 0.0025

[[goal]]
figure = "hold_slack_ns"
min = 0.00229
