include = ["signoff/sigatoka.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/sigatoka/base/1_synth.v"
odb = "build/backend/db/6_final.odb"
gds = "build/backend/results/asap7/sigatoka/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets that the specification leaves to the design
[[timing.port]]
name = "axi_phase"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
