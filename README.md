# Sigatoka-MUX

Sigatoka-MUX is the LD-ID flit demultiplexer and response merger of a CXL
memory expander with one x8 port at 64 GT/s. It takes 256-byte M2S flits from
the link layer on the west edge, sorts their requests and write lines into
per-LD queues in SRAM, issues them to the memory controller on the east edge
under weighted round robin and per-LD in-flight limits, and packs the
controller's NDR and DRS responses into S2M flits that return M2S credits. It
is one flat block of about 47,000 cells and 14 register-file macros in ASAP7,
clocked at 1.0 GHz, with four LDs (`LD_COUNT` = 4).

<img src="doc/images/placed.png" width="240" alt="Placed layout: three columns of four macros against the north edge with fenced read-register channels west of each, the two NDR macros against the south edge">

The picture is the placed design (cells in red, macros in light blue, the
read-register channels in green), from the placed database of commit
`b339152`, drawn by `scripts/layout_picture.py`.

The design is **not signed off**. It has been taken through global
placement with its power grid, scan flops and constraints, which CI
repeats, and on through scan chains, a first clock tree and global
routing. The clock tree misses its targets, and detailed routing, GDS, the
hand-off views and the full sign-off run are open.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | bench at commit `759be68` ([02](runs/02-first-bench.rst)) |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | bench at commit `759be68` |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | bench at commit `759be68` |
| Core clock 1.0 GHz at SS, 5% OCV | slack at least 0 | +12.1 ps at global placement, ideal clocks; -36.0 ps at global route | [04](runs/04-placement-timing.rst), [09](runs/09-global-route.rst) |
| AXI clock 500 MHz | slack at least 0 | +503.5 ps at global placement | [04](runs/04-placement-timing.rst) |
| Hold at FF | slack at least 0 | -28.8 ps at global route | [09](runs/09-global-route.rst) |
| Scan shift 100 MHz | slack at least 0 | SDC written, not timed on a tree | |
| Insertion delay, core / AXI | 350 / 420 ps | 599.6 / 428.2 ps at SS, first tree, placement parasitics | [08](runs/08-clock-tree.rst) |
| Clock skew | at most 80 ps | 378.9 ps at SS, first tree | [08](runs/08-clock-tree.rst) |
| Outline | 1.5 times as tall as wide, 48% | core 122.688 x 185.760 um, 48.2% with taps | [04](runs/04-placement-timing.rst), `make check-utilization-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 in the flow settings | `flow/config.mk` |
| SLVT share | at most 28% | 8.6% at synthesis, 4.3% placed | [04](runs/04-placement-timing.rst), `make check-slvt` |
| Static IR drop at 1.25 times the workload power | 3% (2.4% at the workload power) | 1.58% (VSS, 11.03 mV) estimated at the floorplan, 50 mW spread | [05](runs/05-floorplan-ir.rst) |
| Cells | about 48,000 (ceiling 96,000) | 46,644 synthesized | [01](runs/01-synthesis-size.rst), [04](runs/04-placement-timing.rst) |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% | [03](runs/03-mutants.rst) |

Figures from global placement use estimated parasitics and ideal clocks, and
the IR figure is an estimate with the specification's macro power (the
macros carry no power data of their own), so none of them is a sign-off
figure.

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
| `make backend` | Scan chains, clock tree, routing, GDS and views (`flow/backend.mk`) |
| `make checks` | The project's own checks: SLVT share, utilization, four-state reset, clock tree, clock slew, scan flush |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers, flit formats, credits, resets and errors
- [doc/units.rst](doc/units.rst): the pipeline and the unit boundaries
- [doc/floorplan.rst](doc/floorplan.rst): outline, pins, macros, power grid and bumps
- [doc/integration.rst](doc/integration.rst): what the integrator must provide
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst) and [doc/models.rst](doc/models.rst): bench and protocol models
- [runs/](runs/index.rst): the run table and the records of the runs that decided something

## Open items

Every miss stands in `signoff/pending`, and the project's own checks run
with `make checks` (`scripts/checks.mk`). The clock tree misses insertion
and skew, timing at global route is still negative, and detailed routing,
GDS, the hand-off views and a full sign-off run have not been completed.
The four-state reset check passes on the current synthesis, but `scan_out`
is unknown in functional mode once the chains are stitched. The RTL is not
frozen.
