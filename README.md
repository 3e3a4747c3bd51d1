# Sigatoka-MUX

Sigatoka-MUX is the LD-ID flit demultiplexer and response merger of a CXL
memory expander with one x8 port at 64 GT/s. It takes 256-byte M2S flits from
the link layer on the west edge, sorts their requests and write lines into
per-LD queues in SRAM, issues them to the memory controller on the east edge
under weighted round robin and per-LD in-flight limits, and packs the
controller's NDR and DRS responses into S2M flits that return M2S credits. It
is one flat block of about 52,000 cells and 14 register-file macros in ASAP7,
clocked at 1.0 GHz, with four LDs (`LD_COUNT` = 4).

<img src="doc/images/routed.png" width="240" alt="Routed layout of release 3.0: register files (orange), read channels (hatched green), VDD bumps (red) and VSS bumps (blue) over the M7 wiring and the pins on the edges, and the spare cells (magenta)">

The picture is the routed design of release 3.0, drawn by `make
layout-picture` (`scripts/layout_picture.py`) from the final DEF of run
[33](runs/33-release-3-0-quiet-exit.rst). It shows the register files in orange,
their fenced read channels hatched green, the VDD and VSS bump footprints
in red and blue, M7 with the pins on the west, east and south edges, and a
magenta frame at each of the 720 spare cells. The pictures of releases 2.1
and 1.1 are `doc/images/routed_2_1.png` and `doc/images/routed_1_1.png`.

Main builds release **3.0**: release 2.1's function (`STATUS` bits 2 and
3) with three faults at the ports mended, as a new base layer in release
1.1's footprint (Release 3.0 below). Its build in the work tree (run
[33](runs/33-release-3-0-quiet-exit.rst), `make signoff THREADS=12
SIGNOFF_FLAGS=--record`, last at `db72fb8`) met every goal, and `signoff run
signoff/sigatoka.toml --release` on it ended `SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels`. No release run of 3.0 from a clean clone has been made.

Release 2.0, commit `f0b496c` ([doc/release.rst](doc/release.rst)), is the
last release with such a run: release run
[28](runs/28-release-2-0-slew.rst), `SIGNOFF PASS sigatoka: 32 passed`
with `--release`.

## Targets

Figures are those of release 3.0's `--release` sign-off (run
[33](runs/33-release-3-0-quiet-exit.rst), `signoff run signoff/sigatoka.toml
--release` on the build of `make signoff`) and of `make checks-final` on the same build,
unless a row names another source. Release 2.0's are in
[doc/release.rst](doc/release.rst). Slacks are sign-off's, on its own
extraction.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | sign-off `bench` |
| Header-only rate (`bench_headers8_requests_per_cycle`, goal) | at least 0.798 | 0.798 | sign-off `bench`, `goals` |
| Core clock 1.0 GHz, setup at SS, TT, FF, 5% OCV | slack at least 0 (goal: +2.5 ps) | +8.6 ps at SS (`mc_drs_data[82]` to `u_response_merger.g_line[0].data_q[82]`), +148.1 ps at TT, +203.2 ps at FF | sign-off `slack`, `goals` |
| Hold, functional mode | slack at least 0 (goal: +2.29 ps) | +26.8 ps at SS, +14.8 ps at TT, +5.5 ps at FF | sign-off `slack`, `goals` |
| Scan shift 100 MHz, shift mode | setup and hold at least 0 | setup met; hold +26.8 ps at SS, +14.8 ps at TT, +5.5 ps at FF | sign-off `slack` |
| AXI clock 500 MHz, synchronous | setup and hold at least 0 | met at SS, TT and FF | sign-off `slack` |
| Insertion delay, core / AXI | 350 / 420 ps | 309.5 / 263.4 ps at SS | `make checks-final` (`scripts/clock_tree.py`, routed parasitics) |
| Clock skew | at most 80 ps | core 66.9 ps at SS, 58.4 at TT, 54.3 at FF; AXI 5.9 ps | `make checks-final` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 37.2 ps | sign-off `clocks` |
| Port-register skew | 50 ps | 24.2 ps at SS, 20.7 ps at TT, 19.2 ps at FF | sign-off `clocks` |
| Outline | 1.5 times as tall as wide, 48%, die at most 24,200 um2 | die 127.008 x 190.080 um (24,141.7 um2), release 1.1's; 47.35% with taps at the floorplan, 56.95% final | `make checks-final`, sign-off `goals`, `frozen` |
| Signal layers | M1 to M7 | M2 to M7, clock nets M4 to M7 | `flow/config.mk`, `flow/backend.mk` |
| SLVT share | at most 28% | 9.52% synthesized, 4.62% final | `make checks-final` |
| Static IR drop | 3% per rail at 1.25 times the workload power (2.4% at it) | VDD 1.65%, VSS 2.11% at 63.7 mW | sign-off `ir` |
| Power at the workload (goal) | at most 64.0 mW | 63.66 mW | sign-off `power`, `goals` |
| Cell area (goal) | at most 9,400 um2 | 8,981.3 um2 | sign-off `goals` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner (slew at most 0.2842 ns against 0.32) | sign-off `electrical` |
| Cells | about 48,000 (ceiling 96,000) | 43,364 synthesized, 52,394 placed at the end, 720 of them spare cells | sign-off `size`, `make checks-final` |
| Coverage | 90% of lines and branches | 100% lines and branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | sign-off `mutants` |
| DRC, LVS, routing | no violation beyond a stock block's | DRC, LVS and routing pass, 0 router violations | sign-off |
| Footprint | release 1.1's outline, pins, pin order and register-file places | 0 changes each | sign-off `frozen` |

One row misses its limit: the starting utilization in the outline row
(47.35% against 48%), listed under Open items. The
IR figure uses the specification's macro power, since the macros carry no
power data of their own.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, and the
`signoff` command, which is the project's sign-off and is required. Only a
`signoff run` that ends in SIGNOFF PASS signs the design off. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on the release's sources (`make verify`), the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_placed.py` |
| `make source` | The release's sources in `build/source/`: `rtl/`, `model/` and `tb/` with `eco/status_bits.patch`, `eco/port_faults.patch`, `eco/bench_cases.patch` and `eco/quiet_exit.patch` applied (`eco/prepare_source.py`), with their own `design.json`; every target that reads the sources makes it first |
| `make bench` | The testbench under `signoff` |
| `make verify` | Bench, coverage and mutants on the release's sources |
| `make model` | The two Murphi models (outside CI) |
| `make flow-place` | Synthesis of the release's sources through global placement, with the pins placed where release 1.1 has them (`flow/footprint_1_1.def`) |
| `make backend` | Scan chains, clock trees (functional and shift), global and detailed routing, the timing ECO and two further ECO rounds on routed parasitics, each routing only the nets it changed, a threshold-voltage swap for setup and one for power on the last routed database, which change no wire, a last slew repair that routes the nets it changed, a repeater stage for nets still over 300 ps and for the nets of the router's markers, fill, GDS and views (`flow/backend.mk`), about two hours on 12 threads; each ECO stage and the final one are timed in both modes at slow and fast and stop the build if a met class regresses |
| `make signoff` | The back end to GDS and views, the final timing comparison, the full `signoff run signoff/sigatoka.toml` with `SIGNOFF_FLAGS` (for example `--record`), `make checks-final` and `make compare`. Every check runs, and the target fails at the end if one of them failed |
| `make views` | GDS, LEF, Liberty at SS, TT and FF with setup, hold and clock-to-output arcs at the AXI ports related to `clk` (`flow/stage_views.tcl`, `constraints/views_axi.sdc`), netlist, SPEF and the SDC of both modes, with headed copies for review; `make views-commit` copies those into `views/`, which sign-off's `rebuilt` check compares |
| `make layout-picture` | The layout picture (`doc/images/routed.png`), from the final DEF |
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
- [doc/release.rst](doc/release.rst): releases 3.0, 2.1, 2.0, 1.1 and 1.0, what is signed off and what is not
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst) and [doc/models.rst](doc/models.rst): bench and protocol models
- [runs/](runs/index.rst): the run table and the records of the runs that decided something

## RTL freeze

The RTL was frozen at commit `7fd0c6a`. Four changes followed, each named
with its report in the commit message: `LD_COUNT` other than 4 now stops
elaboration, and the credit pool's count arrays are packed, since Yosys had
widened them and the register comparison could not match them by name
([17](runs/17-closure.rst)); the line buffer's register files read at
every pick, from the `pick_valid` register, since the read enable taken
from the header's line flag missed setup by up to 76 ps at SS after
routing, and the scheduler's output buffer entries are clocked from
registers alone, since their gate enables followed `mc_req_ready` and
missed setup by 4.2 ps at SS ([20](runs/20-read-enable.rst)). The bench
passed 16 of 16 runs after each. Coverage (90% of lines and branches) and
the mutants stay in CI.

Later function changes are patches over those files, because `rtl/`,
`model/` and `tb/` stay release 2.0's, whose bench and model the lock
compares. The release's sources are `build/source/`, written by `make
source` from `eco/status_bits.patch` (`STATUS` bits 2 and 3),
`eco/port_faults.patch` (the quiet state's exit, the AXI handshakes and
the DRS plan of a waiting beat 0, review rows R39, R40 and R20) and
`eco/bench_cases.patch` (directed bench cases and a per-LD count in the
model, review row R21 and mutant 97) and `eco/quiet_exit.patch` (the
decoded lanes in the quiet state's exit and its bench cases, review row
R39).

## Release 3.0

Release 3.0 is release 2.1's function (`STATUS` bits 2 and 3) with three
mends at the ports, built by the whole flow from the patched sources as a
new base layer in release 1.1's footprint. Each mend has its bench check
([doc/verification.rst](doc/verification.rst)) and review row
([doc/design_review.rst](doc/design_review.rst)):

- The core leaves the quiet state only on an `mc_idle` sample taken after
  the last `mc_req_` handshake, and only once every header and write line
  that it took before it became quiet has been issued, for any low time of
  `link_up`, one cycle included. Responses to those requests are discarded
  and never reach the restarted host, and the exit grants 32 and 32 (R39).
- An AXI write or read whose valids are low at the edge of the slave's
  readies, as a master's are in its reset, is neither performed nor
  answered (R40).
- A beat 0 that waits behind a held beat 3 is formed again in every cycle,
  so the flit carries every DRS taken two or more edges before its beat 0
  is first offered, up to three (R20).

The interface is release 2.1's otherwise, and the LEF and pins are 2.0's
(`views/sigatoka.lef` is unchanged). The sign-off configuration is
`signoff/sigatoka.toml` with release 2.0's goals.

`make signoff THREADS=12 SIGNOFF_FLAGS=--record` built 3.0 in the work
tree (run [33](runs/33-release-3-0-quiet-exit.rst)), from synthesis at
`6d52b47` and from the last repair stage at `db72fb8`. The stages before
it have the same inputs at both commits. After the
two slew passes, the flow's last repair stage puts a repeater halfway along
each net still over 300 ps at SS and routes the nets named in the router's
markers again (`flow/stage_eco_repeat.tcl`). `make checks-final` and `make
compare` passed, and `signoff run signoff/sigatoka.toml --release` on the
build ended `SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels`, with `record` 22 of 22.

| Figure | Goal or limit | Release 3.0 (run 33) | Release 2.0 (run 28) |
|---|---|---|---|
| Setup at SS | at least +2.5 ps | +8.6 ps | +21.7 ps |
| Hold at FF | at least +2.29 ps | +5.5 ps | +4.9 ps |
| Power at the workload | at most 64.0 mW | 63.66 mW | 63.69 mW |
| Cell area | at most 9,400 um2 | 8,981.3 um2 | 8,940.5 um2 |
| Header-only rate | at least 0.798 | 0.798 | 0.798 |
| Worst slew at SS | at most 0.32 ns | 0.2842 ns | 0.3116 ns |

The views in `views/` are this build's. The power page
([doc/power.rst](doc/power.rst)) is generated by `make -j3 power-report` from this build's final database and its `--release` sign-off.

## Earlier releases

Each earlier release is rebuilt from its own commit in a clean clone with
an empty `build/` and `HOME`, with the tools listed under Using the
repository. [doc/release.rst](doc/release.rst) gives each release's
contents, verdicts and limitations.

| Release | Commit | What it is | Status |
|---|---|---|---|
| 2.1 | `e428a76` | Release 2.0 with `STATUS` bits 2 and 3, a metal-only ECO from 11 spare cells and the wires of 58 nets on 2.0's final database (run [29](runs/29-release-2-1-eco.rst)) | Signed off on a copy of 2.0's release build (`SIGNOFF PASS sigatoka-eco2: 31 passed`, then 32 with `--release`); no release run from a clean clone |
| 2.0 | `f0b496c` | A new base layer of release 1.1 in 1.1's footprint, with power and area recovered and 720 spare cells (run [28](runs/28-release-2-0-slew.rst)) | Signed off: release run `SIGNOFF PASS sigatoka: 32 passed` |
| 1.1 | `a720f92` | Release 1.0 with the NDR packing fix as a functional ECO on 1.0's routed database (run [24](runs/24-release-1-1-empty-build.rst)) | Signed off: release run `SIGNOFF PASS` |
| 1.0 | `d2b94c7` | The first release (run [21](runs/21-vt-swap.rst)) | Signed off: release run `SIGNOFF PASS` |

At `e428a76`, `make signoff THREADS=12 SIGNOFF_FLAGS=--record` builds 2.0
and then 2.1 on 2.0's final database, and `signoff run
signoff/sigatoka_eco2.toml --release` and `signoff run
signoff/sigatoka.toml --release` follow. Release 2.1's ECO flow
(`eco/eco.mk` and the scripts beside it, `signoff/sigatoka_eco2.toml`,
`signoff/rebuilt_eco2.toml`, `views/2.1/` and the spare-use cases under
`tests/cases`) stays in the tree, outside the build and CI, and runs at
that commit. At `f0b496c` the same two commands without the second
`--release` rebuild 2.0. Releases 1.0 and 1.1 both come from `a720f92`,
whose `make signoff` builds 1.0 and then 1.1: clone it into a folder with
nothing beside it, so that `signoff lock` reports `LOCK N/A`, and run
`make signoff THREADS=12 SIGNOFF_FLAGS=--record`, then `signoff run
signoff/sigatoka_eco1.toml --release` and `signoff run
signoff/sigatoka.toml --release`.

## Open items

`signoff/pending` is empty.

- No release run of 3.0 from a clean clone has been made. Its `--release`
  verdict is that of the build of run 33 in the work tree.
- Mutant 7 (a clock gate's clock inverted on one staging entry) survives
  the bench, as a timing-only change
  ([doc/verification.rst](doc/verification.rst)).
- The `workload` run stops with `read backlog not issued` with `+seed=3`,
  `+seed=4`, `+seed=7` or `+seed=8`, because one LD then gets more than
  its 255 in-flight reads held at the controller. The RTL keeps the limit,
  and sign-off runs the default seed
  ([doc/verification.rst](doc/verification.rst), Workload seeds).
- The starting utilization is 47.35% against 48%, since the die is 1.1's
  and the netlist is smaller.
- The project's clock-path slew check (`scripts/clock_slew.py`) reports
  not applicable, since no SDC sets a clock-path transition limit;
  clock-pin slew is judged by sign-off's `clocks` check.
