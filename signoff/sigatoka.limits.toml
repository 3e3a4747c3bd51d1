# Sigatoka-MUX limits from the specification
kind = "block"
kit = "asap7"

# Planned size: twice the specification's estimate of about 48,000 cells,
# since synthesis settings alone move the count by half; sign-off holds the
# synthesized count to its size ratio times this setting
cells = 96000

# Static IR drop at most 3% per rail at 1.25 times the peak-workload power,
# which is 3 / 1.25 = 2.4% at the workload's own power
[limits]
ir_drop_pct = 2.4

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# Macro power at full rate, from the specification
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# One flit every four cycles in each direction
[[goal]]
figure = "bench_rx_cycles_per_flit"
max = 4.0

[[goal]]
figure = "bench_tx_cycles_per_flit"
max = 4.0

# Request at the east port within 10 cycles of its flit's last beat, uncontended
[[goal]]
figure = "bench_request_latency_cycles"
max = 10

# Outline fixed at RTL freeze: a rectangle 1.5 times as tall as wide at 48%
# starting utilization gives a die of 127.008 x 190.080 um (24,141.7 um2);
# the bound allows the site and track rounding of that outline only
[[goal]]
figure = "die_area_um2"
max = 24200
