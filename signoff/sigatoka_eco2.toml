# Release 2.1: the STATUS exit bits, a metal-only ECO on release 2.0's final database (eco/)
include = ["signoff/sigatoka.limits.toml", "signoff/bumps.toml", "signoff/common.toml", "signoff/rebuilt_eco2.toml"]
name = "sigatoka-eco2"
design = "build/eco2/source/design.json"

[files]
synth = "build/eco2/flow/results/asap7/sigatoka/base/1_synth.v"
odb = "build/eco2/backend/db/6_final.odb"
gds = "build/eco2/backend/results/asap7/sigatoka/base/6_final.gds"

# Release 2.0's final database is the start. The ECO connects spare cells
# that 2.0 already holds and routes their nets again, so every cell keeps its
# master and place, the fill stays, and the ports, pin shapes and order, the
# outline and the clock tree come through as they were. The router works on
# M2 to M7 and reaches the pins with V1 vias, whose lower enclosures lie on
# M1, so the power grid's M8 and M9 with the vias to and between them and
# V0 below the router keep every shape.
[frozen]
start = "build/backend/db/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on release 2.0's base layers, which adds the STATUS exit bits from spare cells alone"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets, the held nets over the used spares' pins and the nets of
# a router marker, a small share of the 62,000 signal nets
[[goal]]
figure = "nets_rerouted"
max = 300

# No margin given away: setup and hold at least release 2.0's worst slacks
[[goal]]
figure = "setup_slack_ns"
min = 0.0217

[[goal]]
figure = "hold_slack_ns"
min = 0.00486

# Release 2.0's power, area and header-only goals stand
[[goal]]
figure = "power_mw"
max = 64.0

[[goal]]
figure = "cell_area_um2"
max = 9400

[[goal]]
figure = "bench_headers8_requests_per_cycle"
min = 0.798

# The spare checks learn the used spares from an ECO list and must still
# fail on an unused spare with an open input and on a used flop off scan_en.
# The case is written from the placed database of the flow.
[[fault]]
patch = "tests/cases/spares_used_open.patch"
command = "sh tests/cases/spares_used.sh"
says = "1 inputs not tied"
needs = ["build/flow/db/3_place.odb", "build/flow/db/2_taps.odb"]

[[fault]]
patch = "tests/cases/spares_used_enable.patch"
command = "sh tests/cases/spares_used.sh"
says = "1 of 96 spare flops with SE off scan_en"
needs = ["build/flow/db/3_place.odb", "build/flow/db/2_taps.odb"]
