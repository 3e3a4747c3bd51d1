# Sigatoka-MUX

Sigatoka-MUX is the LD-ID flit demultiplexer and response merger of a CXL
memory expander with one x8 port at 64 GT/s. It takes 256-byte M2S flits from
the link layer on the west edge, sorts their requests and write lines into
per-LD queues in SRAM, issues them to the memory controller on the east edge
under weighted round robin and per-LD in-flight limits, and packs the
controller's NDR and DRS responses into S2M flits that return M2S credits. It
is one flat block of about 47,000 cells and 14 register-file macros in ASAP7,
clocked at 1.0 GHz, with four LDs (`LD_COUNT` = 4).

<img src="doc/images/routed.png" width="240" alt="Routed layout: the three register-file columns and their read channels (hatched green) under the signal wiring on M3 and M5 to M7">

The picture is the routed design (M3 and M5 to M7 and the macro column regions, from the final DEF),
drawn by `scripts/layout_picture.py` from the run of record
[16](runs/16-signoff.rst).

The design is **not signed off**. It has been taken from RTL through
scan, a hand-built clock tree, routing with no router violation, a timing
ECO, fill, GDS and the hand-off views (LEF, Liberty at slow, typical and
fast, netlist, SPEF and SDC), and `signoff run` has been made in full in
both modes at SS, TT and FF. Its verdict is SIGNOFF OPEN: 23 checks pass
(among them DRC, LVS, routing, equivalence, crossings, gate-level
simulation, power, SDC and constraints), and rtl, ir, slack, clocks and
electrical fail and are listed in `signoff/pending` and under Open items
below.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench`, run of record ([16](runs/16-signoff.rst)) |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | [16](runs/16-signoff.rst) |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | [16](runs/16-signoff.rst) |
| Core clock 1.0 GHz, setup at SS, TT, FF, 5% OCV | slack at least 0 | -45.1 ps at SS (14 endpoints, register-file read enable), +79.6 ps at TT, +129.0 ps at FF | [16](runs/16-signoff.rst) |
| Hold, functional mode | slack at least 0 | -36.2 ps at SS, -41.5 ps at TT, -43.7 ps at FF (513 endpoints) | [16](runs/16-signoff.rst) |
| Scan shift 100 MHz, shift mode | setup and hold at least 0 | setup met; hold -74.2 ps at FF (612 endpoints), output hold -80.3 ps | [16](runs/16-signoff.rst), [15](runs/15-shift-hold.rst) |
| Insertion delay, core / AXI | 350 / 420 ps | 346.5 / 467.0 ps at SS, routed parasitics (`scripts/clock_tree.py`) | [16](runs/16-signoff.rst) |
| Clock skew | at most 80 ps | core 110.1 ps at SS (55.9 ps before the last hold ECO), AXI 5.0 ps | [16](runs/16-signoff.rst) |
| Outline | 1.5 times as tall as wide, 48% | core 122.688 x 185.760 um, 48.14% with taps at the floorplan, 55.95% final | `make check-utilization-floorplan`, [16](runs/16-signoff.rst) |
| Signal layers | M1 to M7 | M2 to M7, clock nets M4 to M7 | `flow/config.mk`, `flow/backend.mk` |
| SLVT share | at most 28% | 8.80% synthesized, 6.10% final | `make check-slvt`, [16](runs/16-signoff.rst) |
| Static IR drop at 1.25 times the workload power | 3% (2.4% at the workload power) | VSS 2.75% (19.3 mV), VDD within, at 62.4 mW | [16](runs/16-signoff.rst) |
| Cells | about 48,000 (ceiling 96,000) | 46,577 synthesized, 53,510 final without taps and fill | [16](runs/16-signoff.rst) |
| Coverage | 90% of lines and branches | 100% lines, 98.6% branches | sign-off `coverage` in CI |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% | sign-off `mutants` in CI |
| DRC, LVS, routing | no violation beyond a stock block's | DRC, LVS and routing pass | [16](runs/16-signoff.rst) |

Slacks are sign-off's, on its own extraction, unless a row names another
source. The IR figure uses the specification's macro power, since the
macros carry no power data of their own.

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
| `make backend` | Scan chains, clock tree, global and detailed routing, the timing ECO, fill, GDS and views (`flow/backend.mk`), about 75 minutes on 12 threads |
| `make signoff` | `make backend`, then the full `signoff run` and the project's checks on the final database (`make checks-final`) |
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

The RTL is frozen at commit `7fd0c6a`, the last change under `rtl/`, with
coverage (90% of lines and branches) and the mutants in CI. Any later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Open items

Every miss stands in `signoff/pending` with its figure; records 14 to 16
under `runs/` give the tool's lines and the diagnosis.

- Slack: functional setup -45.1 ps at SS (register-file read enable) and
  hold -43.7 ps at FF (513 endpoints) after the last ECO, whose hold session
  legalized without holding the clock cells and moved part of the tree
  (core skew rose from 55.9 to 110.1 ps). Shift-mode hold and output hold
  miss by up to -80.3 ps; the repair that mended them broke functional
  setup and is off.
- Electrical: slew up to 0.48 ns at the clock gates' SE pins (209 pins at
  SS), since the resizer leaves the `scan_en` nets alone.
- Clock tree: AXI insertion 467.0 ps against 420 (the divider register must
  sit at the mean arrival for its `axi_phase` port path); core skew as above.
- IR drop: VSS 2.75% against 2.4% at 62.4 mW.
- RTL comparison: synthesis stores `u_credit_pool.line_free` (4 x 8 bits)
  as two 16-bit registers, and the register-by-register comparison with the
  RTL fails on 32 of them; equivalence with the synthesized netlist and
  gate-level simulation pass.
- The remaining mutant (a clock gate's clock inverted on one staging entry)
  cannot be caught by zero-delay simulation, and the test-mode arms of the
  clock mux, divider and reset synchronizer are not reached by the bench.
