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

The picture is the routed design of the release run
[19](runs/19-tree-balance.rst), drawn by `make layout-picture`
(`scripts/layout_picture.py`) from the final DEF: the register files in
orange, their fenced read channels hatched green, the VDD and VSS bump
footprints in red and blue, and M7 with the pins on the west, east and
south edges.

The design is **not signed off**, and release 1.0 does not meet the
release bar ([doc/release.rst](doc/release.rst)). The release run (run 19,
`runs/19-tree-balance.rst`) rebuilt everything from a clean clone of commit
`97f6d4d` with an empty `build/`; its sign-off ran at commit `00ec5d3`,
which adds only the views built by that run, the pending list and a
Makefile comment, and
`make signoff` rebuilt nothing there. `signoff run --record` in both modes
at SS, TT and FF passed 28 checks, among them DRC, LVS, routing,
equivalence, the register comparison (rtl), crossings, gate-level
simulation, clocks, power, IR drop, the committed views and the planted
faults, and ended SIGNOFF OPEN. Two classes stay open, each in
`signoff/pending` and under Open items below: slack (setup -4.2 ps at SS
at six clock-gate enables, shift-mode hold -19.3 ps at SS at one AXI
input; functional hold is met) and electrical (slew at 13 pins at SS,
worst 0.354 ns against 0.32). The project's clock-tree check fails on core
insertion (371.0 ps against 350) and skew (132.4 ps against 80) at the
line buffer's register files, whose clocks the ECO delays as useful skew;
the registers alone span 238.5 to 302.3 ps at SS (63.8 ps of skew).

## Targets

Figures are from the release run [19](runs/19-tree-balance.rst) (built
from `97f6d4d`, signed off at `00ec5d3`) unless a row names another source.
Slacks are sign-off's, on its own extraction.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | sign-off `bench` |
| Core clock 1.0 GHz, setup at SS, TT, FF, 5% OCV | slack at least 0 | **-4.2 ps at SS** (6 endpoints, `mc_req_ready` to clock-gate enables), +89.4 ps at TT, +137.1 ps at FF | sign-off `slack` |
| Hold, functional mode | slack at least 0 | +31.4 ps at SS, +23.0 ps at TT, +13.5 ps at FF | sign-off `slack` |
| Scan shift 100 MHz, shift mode | setup and hold at least 0 | setup met; hold **-19.3 ps at SS** (1 endpoint, from `s_axi_bready`), +9.5 ps at TT, +5.6 ps at FF | sign-off `slack` |
| AXI clock 500 MHz, synchronous | setup and hold at least 0 | no `axi_clk` path among the misses in functional mode at SS, TT and FF | sign-off `slack` |
| Insertion delay, core / AXI | 350 / 420 ps | **371.0** / 258.8 ps at SS; core registers alone 302.3 ps | `make checks-final` (`scripts/clock_tree.py`, routed parasitics) |
| Clock skew | at most 80 ps | **core 132.4 ps at SS**, **99.8 at TT**, **81.9 at FF**; core registers alone 63.8, 56.9 and 54.2 ps; AXI 6.3 ps | `make checks-final` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 32.5 ps | sign-off `clocks` |
| Port-register skew | 50 ps | 31.7 ps at SS, 27.5 ps at TT, 25.3 ps at FF | sign-off `clocks` |
| Outline | 1.5 times as tall as wide, 48%, die at most 24,200 um2 | die 127.008 x 190.080 um (24,141.7 um2), 48.25% with taps at the floorplan, 59.87% final | `make checks-final`, sign-off `goals` |
| Signal layers | M1 to M7 | M2 to M7, clock nets M4 to M7 | `flow/config.mk`, `flow/backend.mk` |
| SLVT share | at most 28% | 8.86% synthesized, 6.63% final | `make checks-final` |
| Static IR drop | 3% per rail at 1.25 times the workload power (2.4% at it) | VDD 2.00%, VSS 2.30% at 65.4 mW | sign-off `ir`, [doc/power.rst](doc/power.rst) |
| Slew, capacitance, fanout | Liberty and SDC limits | **13 pins over 0.32 ns at SS** (0.354 ns worst), 0 at TT, 3 at FF (0.321 ns); capacitance met | sign-off `electrical` |
| Cells | about 48,000 (ceiling 96,000) | 46,945 synthesized, 60,916 final without taps | sign-off `size`, `make checks-final` |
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
| `make backend` | Scan chains, clock trees (functional and shift), global and detailed routing, the timing ECO and two further ECO rounds on routed parasitics, each routing only the nets it changed, fill, GDS and views (`flow/backend.mk`), about two hours on 12 threads; each ECO stage and the final one are timed in both modes at slow and fast and stop the build if a met class regresses |
| `make signoff` | The back end to GDS and `make views`, the final stage's timing comparison (printed; it does not stop the sign-off, and in the release run it reports setup at SS lost), then the full `signoff run` with `SIGNOFF_FLAGS` (for example `--record`; about 13 minutes at 12 threads) and the project's checks on the final database (`make checks-final`). From a clean clone it took about two hours at 12 threads before sign-off |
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
- [doc/release.rst](doc/release.rst): release 1.0, what is signed off and what is not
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

## Release 1.0

Release 1.0 is the design at commit `00ec5d3`, built from a clean clone of
`97f6d4d` (run [19](runs/19-tree-balance.rst)). It does not meet the
release bar: `signoff run --release` at `00ec5d3` ended SIGNOFF FAIL on
slack and electrical (29 checks passed), the recorded run without it ended
SIGNOFF OPEN, and the project's clock-tree check fails at the register
files. The release notes
are in [doc/release.rst](doc/release.rst).

## Open items

Every miss stands in `signoff/pending` with its figure, and
[19](runs/19-tree-balance.rst) gives the tool's lines, the diagnosis and
what was tried; runs 16 to 18 hold the earlier attempts.

- Slack: setup -4.2 ps at SS at six clock-gate enables of the scheduler
  from `mc_req_ready` (500 ps budget, gate clock pins 75 ps ahead of the
  registers, 32 copies of the gate). Each ECO round repairs it on routed
  parasitics and its route takes 10 to 30 ps back. Shift-mode hold
  -19.3 ps at SS from `s_axi_bready`: the divider bypass that clocks the
  AXI registers in shift mode was sized for the old, later core tree.
- Electrical: slew up to 0.354 ns at 13 pins at SS (0.321 ns at 3 at FF)
  on nets from read-channel registers to the scheduler, which the ECO
  rounds' repair left over the limit.
- Clock tree (own check): core insertion 371.0 ps against 350 and skew
  132.4 ps against 80 at SS (99.8 at TT, 81.9 at FF), at the line buffer's
  register files, whose clocks the first ECO stage delays by 63 to 70 ps
  as useful skew for read-enable inputs that missed setup by up to 76 ps.
  The registers alone span 238.5 to 302.3 ps (63.8 ps). The read-enable
  path (one register, a 21-load buffer and a gate chain into eight
  register files) needs a fix ahead of the ECO.
- NDR packing after long stalls: the `backpressure` run found that after
  the link stalls behind a flit, a flit can carry two NDR while three or
  more have waited about 30 cycles, against the interface's rule that a
  flit takes the NDRs that are waiting, up to six. The flits after it catch
  up, and the workload's rates are met. Neither the RTL nor the rule was
  changed; the bench checks packing only up to two NDR behind a stall
  ([doc/verification.rst](doc/verification.rst)).
- One mutant (a clock gate's clock inverted on one staging entry) survives
  every zero-delay run; [doc/verification.rst](doc/verification.rst) gives
  the reason and the check that would see it.
- The Liberty views carry no arcs at the AXI ports, whose clock is generated
  inside the block ([doc/integration.rst](doc/integration.rst)).
