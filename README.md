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
[17](runs/17-closure.rst), drawn by `make layout-picture`
(`scripts/layout_picture.py`) from the final DEF: the register files in
orange, their fenced read channels hatched green, the VDD and VSS bump
footprints in red and blue, and M7 with the pins on the west, east and
south edges.

The design is **not signed off**. The run of record (commit `639f94b`,
`build/signoff/sigatoka`) rebuilt it from synthesis through scan, the
clock trees, routing, the timing ECO, fill, GDS and the hand-off views,
and `signoff run --record` in both modes at SS, TT and FF passed 25
checks, among them DRC, LVS, routing, equivalence, crossings, gate-level
simulation, power, the committed views and the planted faults. The
register comparison with the RTL (rtl) and IR drop (ir) passed every item
and failed only on their rows in `signoff/pending`, which were written for
the earlier misses and are now removed. Three stay open and are listed
in `signoff/pending` and under Open items below: slack (setup -24.1 ps at
SS, hold -26.1 ps at FF), clocks (port-register skew 50.7 ps against 50 at
nine registers) and electrical (data-net slew at 112 pins). The project's
clock-tree check fails on core insertion and skew. Release 1.0 has not been
made.

## Targets

Figures are from the run of record [17](runs/17-closure.rst) (commit
`639f94b`) unless a row names another source. Slacks are sign-off's, on its
own extraction.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | sign-off `bench` |
| Core clock 1.0 GHz, setup at SS, TT, FF, 5% OCV | slack at least 0 | **-24.1 ps at SS** (57 endpoints), +122.7 ps at TT, +169.1 ps at FF | sign-off `slack` |
| Hold, functional mode | slack at least 0 | +26.3 ps at SS, **-4.3 ps at TT, -26.1 ps at FF** (47 endpoints) | sign-off `slack` |
| Scan shift 100 MHz, shift mode | setup and hold at least 0 | setup met; hold +22.5 ps at SS, **-26.1 ps at FF** (48 endpoints); output hold met | sign-off `slack` |
| AXI clock 500 MHz, synchronous | setup and hold at least 0 | no `axi_clk` path among the misses in functional mode at SS, TT and FF | sign-off `slack` path reports |
| Insertion delay, core / AXI | 350 / 420 ps | **370.8** / 260.1 ps at SS | `make checks-final` (`scripts/clock_tree.py`, routed parasitics) |
| Clock skew | at most 80 ps | **core 110.3 ps at SS**, 101.0 at TT, 97.1 at FF; AXI 6.3 ps | `make checks-final` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 39.1 ps | sign-off `clocks` |
| Port-register skew | 50 ps at SS | **50.7 ps** at 9 of 3,850 registers | sign-off `clocks` |
| Outline | 1.5 times as tall as wide, 48%, die at most 24,200 um2 | die 127.008 x 190.080 um (24,141.7 um2), 48.25% with taps at the floorplan, 59.80% final | `make checks-final`, sign-off `goals` |
| Signal layers | M1 to M7 | M2 to M7, clock nets M4 to M7 | `flow/config.mk`, `flow/backend.mk` |
| SLVT share | at most 28% | 8.86% synthesized, 6.59% final | `make checks-final` |
| Static IR drop | 3% per rail at 1.25 times the workload power (2.4% at it) | VDD 2.00%, VSS 2.28% at 65.6 mW | sign-off `ir`, [doc/power.rst](doc/power.rst) |
| Slew, capacitance, fanout | Liberty and SDC limits | **112 pins over 0.32 ns at SS** (0.541 ns worst), 14 at TT, 3 at FF | sign-off `electrical` |
| Cells | about 48,000 (ceiling 96,000) | 46,945 synthesized, 60,613 placed with taps and repair | sign-off `size`, `placement` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% | sign-off `mutants` |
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
| `make backend` | Scan chains, clock trees (functional and shift), global and detailed routing, the timing ECO, fill, GDS and views (`flow/backend.mk`), about 80 minutes on 12 threads; each ECO stage and the final one are timed in both modes at slow and fast and stop the build if a met class regresses |
| `make signoff` | `make backend` and `make views`, then the full `signoff run` (about 17 minutes) and the project's checks on the final database (`make checks-final`) |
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
[17](runs/17-closure.rst) gives the tool's lines, the diagnosis and what was
tried.

- Slack: setup -24.1 ps at SS (57 endpoints) and hold -26.1 ps at FF in both
  modes (47 and 48 endpoints). The timing ECO repairs on the routed
  parasitics and then routes every net again, since an incremental global
  route stopped with GRT-0116, and the new routes undo up to 30 ps of the
  repair in either direction. Three rounds have missed (runs 16, A and the
  final run); a metal-only ECO that keeps the other wires is the next step.
- Clock tree: core insertion 370.8 ps against 350 and skew 110.3 ps against
  80 at SS, with the tree cells held in place. Run A's database, built by
  the same tree stage, read 331.6 ps and 65.9 ps; in the final run the
  clock nets were routed again around 6,636 hold cells.
- Clocks: port-register skew 50.7 ps against 50 at nine of the response
  merger's port registers at SS.
- Electrical: data-net slew up to 0.541 ns at 112 pins at SS, on nets that
  the ECO's last route lays anew after the slew repair.
- One mutant (a clock gate's clock inverted on one staging entry) survives
  every zero-delay run; [doc/verification.rst](doc/verification.rst) gives
  the reason and the check that would see it.
- The Liberty views carry no arcs at the AXI ports, whose clock is generated
  inside the block ([doc/integration.rst](doc/integration.rst)).
- Release 1.0 (a clean-clone `make signoff` and `signoff run --release`) has
  not been made; it cannot pass while the items above are open.
