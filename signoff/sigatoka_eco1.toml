# Release 1.1: the NDR packing ECO on release 1.0's routed database (eco/)
include = ["signoff/sigatoka.limits.toml", "signoff/bumps.toml", "signoff/common.toml", "signoff/rebuilt_eco1.toml"]
name = "sigatoka-eco1"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/flow/results/asap7/sigatoka/base/1_synth.v"
odb = "build/eco/backend/db/6_final.odb"
gds = "build/eco/backend/results/asap7/sigatoka/base/6_final.gds"

# Release 1.0's final database is the start. The ECO changes logic and
# placement inside the response merger only, so the ports, the pin shapes
# and their order, the outline and the clock tree must come through as they
# were.
[frozen]
start = "build/backend/db/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO of the response merger's NDR fetch logic, which touches no port, pin, outline or clock-tree cell"

# Bounds of the ECO (eco/): the 23 changed endpoints' cones hold 270 cells,
# of which equal gates of the database serve some, plus buffers at far
# leaves and the repair's cells; every other cell is held in place; the
# changed nets, those over the new cells' pins and those of a router
# marker are routed again, a few percent of the 62,000 signal nets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
