# Sigatoka-MUX

Sigatoka-MUX is the LD-ID flit demultiplexer and response merger of a CXL
memory expander with one x8 port at 64 GT/s. It takes 256-byte M2S flits from
the link layer on the west edge, sorts their requests and write lines into
per-LD queues in SRAM, issues them to the memory controller on the east edge
under weighted round robin and per-LD in-flight limits, and packs the
controller's NDR and DRS responses into S2M flits that return M2S credits. It
is one flat block of about 47,000 cells and 14 register-file macros in ASAP7,
clocked at 1.0 GHz, with four LDs (`LD_COUNT` = 4).

<img src="doc/images/routed.png" width="240" alt="Routed layout: register files (orange), read channels (hatched green), VDD bumps (red) and VSS bumps (blue) over the M7 wiring and the pins on the edges">

The picture is the routed design of the run of record
[18](runs/18-guided-eco.rst), drawn by `make layout-picture`
(`scripts/layout_picture.py`) from the final DEF: the register files in
orange, their fenced read channels hatched green, the VDD and VSS bump
footprints in red and blue, and M7 with the pins on the west, east and
south edges.

The design is **not signed off**. The run of record (run 18d, commit
`6603b73`, `build/signoff/sigatoka`) reused the stages of run 17's final
run from synthesis to detailed routing, whose inputs are unchanged since
commit `639f94b`, and ran a timing ECO that keeps the global-route guides
of every net it does not change, two further ECO rounds on the routed
design's own parasitics, fill, GDS and the hand-off views. A rebuild of
the whole back end from a clean clone was not made in this session.
`signoff run --record` in both modes at SS, TT and FF passed 27
checks, among them DRC, LVS, routing, equivalence, the register comparison
(rtl), crossings, gate-level simulation, power, IR drop, the committed
views and the planted faults, and ended SIGNOFF OPEN. Three classes stay
open, each in `signoff/pending` and under Open items below: slack (setup
-2.0 ps at SS at two clock-gate enables, shift-mode hold -3.3 ps at FF at
one endpoint; functional hold is met), clocks (port-register skew 50.6 ps
against 50 at 30 registers at SS) and electrical (slew at 8 pins at SS,
worst 0.355 ns against 0.32). The project's clock-tree check fails on core
insertion (358.1 ps against 350) and skew (104.9 ps against 80). Release
1.0 has not been made.

## Targets

Figures are from the run of record [18](runs/18-guided-eco.rst) (commit
`6603b73`) unless a row names another source. Slacks are sign-off's, on its
own extraction.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | sign-off `bench` |
| Core clock 1.0 GHz, setup at SS, TT, FF, 5% OCV | slack at least 0 | **-2.0 ps at SS** (2 endpoints, `mc_req_ready` to clock-gate enables), +85.8 ps at TT, +132.3 ps at FF | sign-off `slack` |
| Hold, functional mode | slack at least 0 | +32.2 ps at SS, +22.3 ps at TT, +14.0 ps at FF | sign-off `slack` |
| Scan shift 100 MHz, shift mode | setup and hold at least 0 | setup met; hold +11.5 ps at SS, +16.3 ps at TT, **-3.3 ps at FF** (1 endpoint, from `rst_n`); output hold met | sign-off `slack` |
| AXI clock 500 MHz, synchronous | setup and hold at least 0 | no `axi_clk` path among the misses in functional mode at SS, TT and FF | sign-off `slack` |
| Insertion delay, core / AXI | 350 / 420 ps | **358.1** / 263.8 ps at SS | `make checks-final` (`scripts/clock_tree.py`, routed parasitics) |
| Clock skew | at most 80 ps | **core 104.9 ps at SS**, 97.0 at TT, 93.4 at FF; AXI 6.7 ps | `make checks-final` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 33.6 ps | sign-off `clocks` |
| Port-register skew | 50 ps | **50.6 ps at SS** at 30 of 3,850 registers; 47.9 ps at TT, 46.7 ps at FF | sign-off `clocks` |
| Outline | 1.5 times as tall as wide, 48%, die at most 24,200 um2 | die 127.008 x 190.080 um (24,141.7 um2), 48.25% with taps at the floorplan, 60.11% final | `make checks-final`, sign-off `goals` |
| Signal layers | M1 to M7 | M2 to M7, clock nets M4 to M7 | `flow/config.mk`, `flow/backend.mk` |
| SLVT share | at most 28% | 8.86% synthesized, 6.62% final | `make checks-final` |
| Static IR drop | 3% per rail at 1.25 times the workload power (2.4% at it) | VDD 1.99%, VSS 2.29% at 65.7 mW | sign-off `ir`, [doc/power.rst](doc/power.rst) |
| Slew, capacitance, fanout | Liberty and SDC limits | **8 pins over 0.32 ns at SS** (0.355 ns worst), 3 at TT, 3 at FF; capacitance met | sign-off `electrical` |
| Cells | about 48,000 (ceiling 96,000) | 46,945 synthesized, 61,516 final with taps and repair | sign-off `size`, `make checks-final` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 100% | sign-off `mutants` |
| DRC, LVS, routing | no violation beyond a stock block's | DRC, LVS and routing pass, 0 router violations | sign-off |

Bold figures miss their limit. The IR figure uses the specification's
macro power, since the macros carry no power data of their own.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, and the
`signoff` command, which is the project's sign-off and is required. Only a
`signoff run` that ends in SIGNOFF PASS signs the design off. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, coverage, the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_placed.py` |
| `make bench` | The testbench under `signoff` |
| `make model` | The two Murphi models (outside CI) |
| `make flow-place` | Synthesis through global placement |
| `make backend` | Scan chains, clock trees (functional and shift), global and detailed routing, the timing ECO and two further ECO rounds on routed parasitics, each routing only the nets it changed, fill, GDS and views (`flow/backend.mk`), about three hours on 12 threads; each ECO stage and the final one are timed in both modes at slow and fast and stop the build if a met class regresses |
| `make signoff` | The back end to GDS and `make views`, the final stage's timing comparison (printed; it does not stop the sign-off, and in the run of record it reports setup at SS lost), then the full `signoff run` (about 17 minutes) and the project's checks on the final database (`make checks-final`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes, with headed copies for review; `make views-commit` copies those into `views/`, which sign-off's `rebuilt` check compares |
| `make layout-picture` | The layout picture above, from the final DEF |
| `make checks` | The project's own checks: SLVT share, utilization, four-state reset, clock tree, clock slew, scan flush |
| `make check-faults` | Each own check on its bad input under `tests/cases`, where it must fail |
| `make -j3 power-report` | [doc/power.rst](doc/power.rst) and its drop maps from the final database and a full sign-off run (`POWER_ODB`, `POWER_SIGNOFF`), with the power check on other bench runs for comparison, about 13 minutes |

The design is one flat block, so there is no flat-timing step across a
hierarchy: sign-off times the whole netlist at once. The flow's own `make
lvs` does not run with the installed kit; LVS is `signoff`'s.

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers, flit formats, credits, resets and errors
- [doc/units.rst](doc/units.rst): the pipeline and the unit boundaries
- [doc/floorplan.rst](doc/floorplan.rst): outline, pins, macros, power grid and bumps
- [doc/power.rst](doc/power.rst): peak-workload power, static IR drop and bump currents (generated)
- [doc/integration.rst](doc/integration.rst): what the integrator must provide
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst) and [doc/models.rst](doc/models.rst): bench and protocol models
- [runs/](runs/index.rst): the run table and the records of the runs that decided something

## RTL freeze

The RTL was frozen at commit `7fd0c6a`. Two changes followed, each named
with its report in the commit message: `LD_COUNT` other than 4 now stops
elaboration, and the credit pool's count arrays are packed, since Yosys had
widened them and the register comparison could not match them by name
([17](runs/17-closure.rst)). Coverage (90% of lines and branches) and the
mutants stay in CI.

## Open items

Every miss stands in `signoff/pending` with its figure, and
[18](runs/18-guided-eco.rst) gives the tool's lines, the diagnosis and what
was tried.

- Slack: setup -2.0 ps at SS at two clock-gate enables of the scheduler
  from `mc_req_ready`, and shift-mode hold -3.3 ps at FF from `rst_n` to
  `u_ld_scheduler.head_valid`. The ECO now routes only the nets it changed
  and keeps every other net's guides, and two further rounds repair on the
  routed design's own parasitics; each round's route still moves a repaired
  path by up to 17 ps. A fourth round was not run.
- Clock tree: core insertion 358.1 ps against 350 and skew 104.9 ps
  against 80 at SS, and the port-register skew in sign-off's `clocks`
  (50.6 ps against 50). The root buffer drives the 16 level-2 buffers on
  one net, and three of them arrive 27 to 78 ps after the rest. An earlier
  statement that the ECO's reroute caused this skew was wrong: the clock
  wires are now kept as routed and the skew stays. Balancing the root net
  needs the tree stage and everything after it run again.
- Electrical: slew up to 0.36 ns at the inputs of two `scan_en` level-1
  buffers on one level-2 net, and at a few register outputs in the read
  channels, which the resizer did not repair.
- A second mutant survives in this sign-off run: bit 0 of `window_space` in
  `rtl/response_merger.sv:151` stuck at 0, which by reading the RTL only
  lowers the NDR fetch rate when one window slot is free. No bench run
  measures that rate closely enough; it has no better test yet.
- One mutant (a clock gate's clock inverted on one staging entry) survives
  every zero-delay run; [doc/verification.rst](doc/verification.rst) gives
  the reason and the check that would see it.
- The Liberty views carry no arcs at the AXI ports, whose clock is generated
  inside the block ([doc/integration.rst](doc/integration.rst)).
- Release 1.0 (a clean-clone `make signoff` and `signoff run --release`) has
  not been made; it cannot pass while the items above are open, and the
  clean-clone run of the whole back end (about four hours with sign-off)
  did not fit this session beside the ECO work.
