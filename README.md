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
`@COMMIT@`, `build/signoff/sigatoka`) took the routed design of run 17's
final run through a timing ECO that keeps the global-route guides of every
net it does not change, and two further ECO rounds on the routed design's
own parasitics, then fill, GDS and the hand-off views; `signoff run
--record` in both modes at SS, TT and FF @SUMMARY@

## Targets

Figures are from the run of record [18](runs/18-guided-eco.rst) (commit
`@COMMIT@`) unless a row names another source. Slacks are sign-off's, on its
own extraction.

@TABLE@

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
[18](runs/18-guided-eco.rst) gives the tool's lines, the diagnosis and what
was tried.

@OPEN@
- One mutant (a clock gate's clock inverted on one staging entry) survives
  every zero-delay run; [doc/verification.rst](doc/verification.rst) gives
  the reason and the check that would see it.
- The Liberty views carry no arcs at the AXI ports, whose clock is generated
  inside the block ([doc/integration.rst](doc/integration.rst)).
- Release 1.0 (a clean-clone `make signoff` and `signoff run --release`) has
  not been made; it cannot pass while the items above are open, and the
  clean-clone run of the whole back end (about four hours with sign-off)
  did not fit this session beside the ECO work.
