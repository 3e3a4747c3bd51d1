# Sigatoka-MUX

Sigatoka-MUX is the LD-ID flit demultiplexer and response merger of a CXL
memory expander with one x8 port at 64 GT/s. It takes 256-byte M2S flits from
the link layer on the west edge, sorts their requests and write lines into
per-LD queues in SRAM, issues them to the memory controller on the east edge
under weighted round robin and per-LD in-flight limits, and packs the
controller's NDR and DRS responses into S2M flits that return M2S credits. It
is one flat block of about 47,000 cells and 14 register-file macros in ASAP7,
clocked at 1.0 GHz, with four LDs (`LD_COUNT` = 4).

<img src="doc/images/routed.png" width="240" alt="Routed layout of release 2.0: register files (orange), read channels (hatched green), VDD bumps (red) and VSS bumps (blue) over the M7 wiring and the pins on the edges, and the spare cells (magenta)">

The picture is the routed design of release 2.0, drawn by `make
layout-picture` (`scripts/layout_picture.py`) from the final DEF of the
sixth build of run [28](runs/28-release-2-0-slew.rst); drawn from the
release run's DEF, which is equal to that DEF byte for byte, it gave the
same file. It shows the register files in orange, their fenced read
channels hatched green, the VDD and VSS bump footprints in red and blue,
M7 with the pins on the west, east and south edges, and a magenta frame
at each of the 720 spare cells. Release 1.1's picture is
`doc/images/routed_1_1.png`, and release 1.0's is `doc/images/routed.png`
at `d2b94c7`.

The signed-off release is **2.0**, commit `f0b496c`
([doc/release.rst](doc/release.rst)): a new base layer of release 1.1 with
1.1's function, footprint, pins and hand-off views (AXI arcs included),
63.69 mW at the workload in place of 66.75, 8,940.5 um2 of cells in place
of 9,568.6, setup +21.7 ps at SS in place of +2.5, two base-layer fixes
and 720 spare cells for later metal-only fixes. Its release run
([28](runs/28-release-2-0-slew.rst)) ran `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a clean clone of `f0b496c` with an empty
`build/` and an empty `HOME`, which ended `SIGNOFF PASS sigatoka: 31
passed` with every project check passed, and then `signoff run
signoff/sigatoka.toml --release`, which ended `SIGNOFF PASS sigatoka: 32
passed; not applicable: antenna, levels`. The commits after `f0b496c`
add the recorded figures (`runs/signoff.csv`), the power page and its
scripts' fix, and documents.

Release **2.1** adds bits 2 and 3 of `STATUS` (`link_up` low since the
core became quiet, and `mc_idle` as last sampled) to release 2.0 as a
metal-only change made from 11 spare cells and the wires of 58 nets
(Release 2.1 below). It is built and signed off on a copy of 2.0's
release build (run [29](runs/29-release-2-1-eco.rst), third build: the
recorded run ended `SIGNOFF PASS sigatoka-eco2: 31 passed` with every
goal met and setup and hold equal to 2.0's), but
its release run from a clean clone has not been made, so 2.0 stays the
signed-off release. Its layout picture is
`doc/images/routed_2_1.png`, with the 11 used spares framed in green.

Release 1.1, commit `a720f92`, is release 1.0 with the NDR packing fix
carried into 1.0's routed database as a functional ECO; its release run
(run [24](runs/24-release-1-1-empty-build.rst)) ended SIGNOFF PASS. How to
rebuild releases 1.0 and 1.1 from their commits is below.

## Targets

Figures are those of release 2.0's release run
([28](runs/28-release-2-0-slew.rst): recorded sign-off of
`signoff/sigatoka.toml` at `f0b496c`, clean clone with an empty `build/`
and `HOME`) unless a row names another source; release 1.1's are in
[doc/release.rst](doc/release.rst), with the before-and-after table of
both, and release 1.0's there too. Slacks are sign-off's, on its own
extraction.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Inbound rate (`bench_rx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Outbound rate (`bench_tx_cycles_per_flit`) | at most 4.0 | 4.000 | sign-off `bench` |
| Request latency, uncontended (`bench_request_latency_cycles`) | at most 10 | 8 | sign-off `bench` |
| Header-only rate (`bench_headers8_requests_per_cycle`, 2.0 goal) | at least 0.798 | 0.798 | sign-off `bench`, `goals` |
| Core clock 1.0 GHz, setup at SS, TT, FF, 5% OCV | slack at least 0 (2.0 goal: +2.5 ps) | +21.7 ps at SS (`u_slot_crossbar.head[10]` to a header register), +132.2 ps at TT, +189.1 ps at FF | sign-off `slack`, `goals` |
| Hold, functional mode | slack at least 0 (2.0 goal: +2.29 ps) | +25.3 ps at SS, +13.5 ps at TT, +4.9 ps at FF | sign-off `slack`, `goals` |
| Scan shift 100 MHz, shift mode | setup and hold at least 0 | setup met; hold +25.3 ps at SS, +13.5 ps at TT, +4.9 ps at FF | sign-off `slack` |
| AXI clock 500 MHz, synchronous | setup and hold at least 0 | met at SS, TT and FF | sign-off `slack` |
| Insertion delay, core / AXI | 350 / 420 ps | 280.3 / 268.1 ps at SS | `make checks-final` (`scripts/clock_tree.py`, routed parasitics) |
| Clock skew | at most 80 ps | core 42.9 ps at SS, 34.8 at TT, 30.6 at FF; AXI 5.7 ps | `make checks-final` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 39.6 ps | sign-off `clocks` |
| Port-register skew | 50 ps | 16.6 ps at SS, 14.7 ps at TT, 13.9 ps at FF | sign-off `clocks` |
| Outline | 1.5 times as tall as wide, 48%, die at most 24,200 um2 | die 127.008 x 190.080 um (24,141.7 um2), release 1.1's; 47.42% with taps at the floorplan (the netlist is smaller than 1.1's), 56.78% final | `make checks-final`, sign-off `goals`, `frozen` |
| Signal layers | M1 to M7 | M2 to M7, clock nets M4 to M7 | `flow/config.mk`, `flow/backend.mk` |
| SLVT share | at most 28% | 10.70% synthesized, 8.41% final | `make checks-final` |
| Static IR drop | 3% per rail at 1.25 times the workload power (2.4% at it) | VDD 2.31%, VSS 2.16% at 63.7 mW | sign-off `ir` |
| Power at the workload (2.0 goal) | at most 64.0 mW | 63.69 mW | sign-off `power`, `goals` |
| Cell area (2.0 goal) | at most 9,400 um2 | 8,940.5 um2 | sign-off `goals` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner (slew at most 0.3116 ns against 0.32) | sign-off `electrical` |
| Cells | about 48,000 (ceiling 96,000) | 43,145 synthesized, 51,758 placed at the end, 720 of them spare cells | sign-off `size`, `make checks-final` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 95% (19 of 20) | sign-off `mutants` |
| DRC, LVS, routing | no violation beyond a stock block's | DRC, LVS and routing pass, 0 router violations | sign-off |
| Footprint (2.0) | release 1.1's outline, pins, pin order and register-file places | 0 changes each | sign-off `frozen` |

Every figure meets its limit except the starting utilization in the
outline row, 47.42% against 48%, which the open items list. The IR figure uses the specification's macro
power, since the macros carry no power data of their own.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, and the
`signoff` command, which is the project's sign-off and is required. Only a
`signoff run` that ends in SIGNOFF PASS signs the design off. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on the release's sources (`make verify`), the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_placed.py` |
| `make source` | The release's sources in `build/source/`: `rtl/`, `model/` and `tb/` with `eco/status_bits.patch` and `eco/port_faults.patch` applied (`eco/prepare_source.py`), with their own `design.json`; every target that reads the sources makes it first |
| `make bench` | The testbench under `signoff` |
| `make verify` | Bench, coverage and mutants on the release's sources |
| `make model` | The two Murphi models (outside CI) |
| `make flow-place` | Synthesis of the release's sources through global placement, with the pins placed where release 1.1 has them (`flow/footprint_1_1.def`) |
| `make backend` | Scan chains, clock trees (functional and shift), global and detailed routing, the timing ECO and two further ECO rounds on routed parasitics, each routing only the nets it changed, a threshold-voltage swap for setup and one for power on the last routed database, which change no wire, a last slew repair that routes the nets it changed, fill, GDS and views (`flow/backend.mk`), about two hours on 12 threads; each ECO stage and the final one are timed in both modes at slow and fast and stop the build if a met class regresses |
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
- [doc/release.rst](doc/release.rst): releases 2.1, 2.0, 1.1 and 1.0, what is signed off and what is not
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

## Release 2.1

Release 2.1 is release 2.0 with two read-only bits in `STATUS`, made on
2.0's final database from spare cells and wires alone: every cell, its
place and the fill are 2.0's. Its sources are `eco/status_bits.patch` on
2.0's `rtl/`, `model/` and `tb/`, which stay 2.0's; `make verify-eco`
runs the bench, coverage and mutants on the patched copy, and `make eco`
builds it on 2.0's final database. The register change is in
[doc/interface.rst](doc/interface.rst) and
[doc/integration.rst](doc/integration.rst), the ECO list and build steps
in [doc/release.rst](doc/release.rst), and its builds in run
[29](runs/29-release-2-1-eco.rst). Its views are in `views/2.1/`, whose LEF
equals 2.0's.

| Goal of `signoff/sigatoka_eco2.toml` | Bound | Third build of run 29 |
|---|---|---|
| Cells added, removed, moved, resized | at most 0 each | 0 each |
| Nets routed again | at most 300 | 58 (sign-off `frozen`) |
| Setup at SS | at least 0.0217 ns (2.0's) | 0.021701 ns |
| Hold at FF | at least 0.00486 ns (2.0's) | 0.004865 ns |
| Power at the workload | at most 64.0 mW | 63.69 mW |
| Cell area | at most 9,400 um2 | 8,940.5 um2 |
| Header-only rate | at least 0.798 | 0.798 |

The third build's first sign-off passed every check but `record`, which
had no row for `sigatoka-eco2`; the recorded run that followed on the same
build passed (31 passed; not applicable: antenna, levels, record) and
wrote 2.1's rows of `runs/signoff.csv`. On that build, `--release` then
ended `SIGNOFF PASS sigatoka-eco2: 32 passed` and, for release 2.0 from
the same build, `SIGNOFF PASS sigatoka: 32 passed`. The GDS of 2.1 differs from 2.0's on M1 to M7
and V1 to V6 alone (`scripts/compare_gds_layers.py`, in `make
checks-eco`), M1 only by the V1 vias' enclosures. What remains for 2.1 is
its release run from a clean clone: `make signoff THREADS=12
SIGNOFF_FLAGS=--record`, then `--release` on both configurations
([doc/release.rst](doc/release.rst)).

## Release 2.0

Release 2.0 is a new base layer of release 1.1: the same function,
footprint, pins and hand-off views, with power and cell area recovered,
two base-layer fixes and spare cells for later metal-only fixes. Its goals
are the `[[goal]]` tables of `signoff/sigatoka.toml`, each with its reason:
power at the workload at most 64.0 mW, cell area at most 9,400 um2,
header-only traffic at least 0.798 requests a cycle
(`bench_headers8_requests_per_cycle`), and setup and hold slack at least
release 1.1's +2.5 and +2.29 ps. The `[frozen]` table compares the final
layout with release 1.1's footprint (`flow/footprint_1_1.def`: die, rows,
pins and register files).

What it holds:

- Release 1.1's NDR fix is in `rtl/response_merger.sv` and its bench in
  `tb/sigatoka_tb.sv`.
- The output queue has no head register any more (`rtl/ld_scheduler.sv`):
  its five entries are read in place under a one-hot head pointer, so
  `mc_req_ready` drives no clock-gate enable (review row R26). `make
  verify` passed: bench 16 of 16 with a request latency of 8 cycles, both
  flit rates at 4.000 cycles and 0.798 requests a cycle on header-only
  traffic, 100% of lines and 99.3% of branches, 29 of 30 mutants and 20 of
  20 in control logic. Synthesis gave 42,882 standard cells in the flow's
  summary at that change, against 46,643 for the sources at `99bc203`;
  sign-off counts 43,145 synthesized cells in the release.
- The AXI divider's select is the kit cell `u_clock_divider.u_select`, and
  `constraints/func.sdc` creates `axi_clk` on its output without walking
  the netlist (R27).
- The views stage writes the AXI arcs (R24). Run on release 1.1's final
  database, it wrote Liberty, LEF and SDC views equal to `views/1.1/` line
  for line.
- The pin stage places every signal pin from release 1.1's footprint, so
  that a changed netlist cannot move a pin. After the pin stage all 2,339
  signal pins equalled 1.1's in layer, shape and place. The stock pin
  placer, run on the netlist of `32f4b69`, had given the same pins.
  Sign-off's `frozen` check took the footprint as its start and passed on
  1.1's own database, and failed with one pin moved by one track.
- 720 spare cells (94.5 um2) stand in 48 clusters over the logic area
  (`flow/stage_spares.tcl`, [doc/plan.rst](doc/plan.rst) and
  [doc/integration.rst](doc/integration.rst)). Their 96 scan flops are in
  the chains and on nearby clock leaves (R25).
- The census of release 1.1's added cells and power
  ([25](runs/25-cell-census.rst)) led to three flow changes, each judged at
  the tree stage ([26](runs/26-release-2-0-first-build.rst)): tree buffers
  held at the free site nearest their targets, clock-gate copies of up to
  28 registers within 28 um, and a hold margin of 5 ps for scan inputs in
  the ECO's repair in place of 15.
- The die is release 1.1's, so the smaller netlist starts at 46.6%
  utilization, not 48%. The outline was sized at 48% on the first
  synthesis and has been held since the RTL freeze. The project's
  starting-utilization checks now allow 2 points below 48% and 1 above.

The first full build with all of these (run
[26](runs/26-release-2-0-first-build.rst)) stopped at the global-route
stage on a legalization failure, which was fixed. The second, at
`adbd0a9`, reached sign-off, which ended `SIGNOFF FAIL sigatoka: 27
passed; failed: electrical, rebuilt, goals, faults, record`. Against
release 1.1 it had 52,043 placed cells in place of 59,934, 8,976.7 um2 of
cell area in place of 9,568.6 (goal at most 9,400), setup +17.8 ps and
hold +4.8 ps (goals +2.5 and +2.29), and the same header-only rate, but
66.31 mW at the workload against the goal of 64.0. Three pins were 2 to
3 ps over the slew limit at SS, `views/` still holds release 1.0's views,
the planted-fault case of the `LD_COUNT` guard lacked the new kit cell's
Liberty (fixed since, not re-run under sign-off), and the recorded figures
are still 1.0's. `make checks-final` failed the clock tree: core insertion
352.0 ps at SS against 350, and core skew 99.7 ps at SS (88.6 at TT, 83.1
at FF) against 80, between a register file's read clock and a spare flop
on a small leaf of its own. That build was not signed off.

Run record [27](runs/27-release-2-0-power.rst) reads that build's power and
clock tree and makes three changes, each from a report:

- **Registers clocked to no purpose** (review row R28). Sign-off's power
  showed the response merger's spare (1.10 mW), the line assembler's held
  chunks (0.65 mW) and the header flags (0.32 mW) clocked in most cycles
  while their values were used in few. Each is now clocked only in the
  cycles whose value is used later, with no output changed in any cycle.
  `make verify` passed 16 of 16 bench items, 100% of lines and 99.3% of
  branches, 29 of 30 mutants and 19 of 20 in control logic; the new
  survivor (mutant 97) needs a full header queue for one LD, which the
  locked bench does not reach ([doc/verification.rst](doc/verification.rst)).
- **Tree groups bounded by span** (R29). The register-file clock that set
  the 352.0 ps hung on a level-2 net whose loads spread over 56 by 48 um.
  Level-2 groups are now halved until they span at most 60 um, and leaves
  at most 40 um.
- **Power recovery by threshold** (R30). Stage `5_eco_power` gives LVT
  cells with setup slack to spare their RVT twins on the routed database,
  keeping the worst setup and hold slack. On run 26's database it swapped
  17,084 cells (12,584 of them scan flops) with setup at SS unchanged and
  hold at FF +4.8 to +6.6 ps.

The third build (`246fc3c`, with the first two changes and level-2 spans
only) ended `SIGNOFF FAIL sigatoka: 26 passed; failed: slack, clocks,
electrical, rebuilt, goals, record`. Its power was 64.45 mW (goal 64.0).
One leaf of 91 um, whose clock pins the ECO rounds then buffered, made the
output queue's head flops clock 80 ps late, which failed setup at SS
(-59.0 ps at `mc_req_*`), hold (-49.2 ps at FF), the clock checks and the
project's clock-tree check (373.9 ps); without that leaf's 16 sinks the
core tree ran from 239.9 to 296.3 ps at SS. Eleven pins on long nets were
over the slew limit at SS, up to 400.6 ps.

The fourth build, at `0ae2fbc` with the leaf bound and the power-recovery
stage, and its final stage run again at `d035306`, ended `SIGNOFF FAIL
sigatoka: 29 passed; failed: electrical, rebuilt, record` with every goal
met (63.67 mW, 8,937.8 um2, setup +24.0 ps, hold +4.94 ps). One net was
over the slew limit at SS (0.3545 ns against 0.32): the third ECO round
had sized a read-line flop, and the net into its scan input, routed again,
took 127.5 um of wire. Its power stage had also swapped the AXI divider's
cells to RVT, and the AXI clock pins came about 42 ps later at SS.

Run record [28](runs/28-release-2-0-slew.rst) makes two changes, each
tried on the fourth build's database from the power stage on:

- **Last slew passes** (review row R31). Stages `5_eco_slew` and
  `5_eco_slew2` each read the SPEF of the route before them and give
  every net over 272 ps at SS a buffer beside its driver for its farther
  loads; they size no cell, so that no other net is routed again. A
  first version that sized flops as the ECO rounds do left eight pins over
  the limit (worst 0.4469 ns) in the fifth build.
- **The AXI divider's cells stay as they are** (R32): the power stage
  leaves every cell in the fan-in of a generated clock's source.

The sixth build, with both at `f0b496c`, ended `SIGNOFF FAIL sigatoka
(not signed off): 30 passed; failed: rebuilt, record`: `electrical`
passed, every goal passed (power 63.689 mW against at most 64.0, cell area
8,940.5 um2 against at most 9,400, setup +21.7 ps at SS and hold +4.87 ps
at FF against at least +2.5 and +2.29, 0.798 header-only requests a
cycle), and `make checks-final` passed everything (core clock pins 237.4
to 280.3 ps at SS with 42.9 ps of skew, AXI 262.4 to 268.1 ps). `rebuilt`
compared the fourth build's views, which its work tree still held, and
`record` the recorded figures of 1.0. `views/` now holds the sixth
build's views. The before-and-after table of 1.1 and 2.0, with the figures
that got worse and why, is in [doc/release.rst](doc/release.rst).

The layout picture `doc/images/routed.png` is the sixth build's, with the
spare cells in magenta.

The release run, from a clean clone of `f0b496c` with an empty `build/`
and `HOME` (run [28](runs/28-release-2-0-slew.rst)), built every stage
again; its final database, DEF and netlist are equal byte for byte to the
sixth build's. `make signoff THREADS=12 SIGNOFF_FLAGS=--record` ended
`SIGNOFF PASS sigatoka: 31 passed; not applicable: antenna, levels,
record` and `signoff: PASS, the sign-off and every check`, and `signoff
run signoff/sigatoka.toml --release` ended `SIGNOFF PASS sigatoka: 32
passed; not applicable: antenna, levels`. **Release 2.0 is signed off**
at `f0b496c`; the figures of this README's target table come from that
run. To rebuild it:

```sh
git clone REPOSITORY sigatoka && cd sigatoka && git checkout f0b496c
make signoff THREADS=12 SIGNOFF_FLAGS=--record
signoff run signoff/sigatoka.toml --release -j 12 --out build/signoff/release-2.0
```

## Rebuilding releases 1.0 and 1.1

Both releases are rebuilt from commit `a720f92`: its `make signoff` builds
release 1.0 from synthesis on and then release 1.1 as an ECO on 1.0's
final database. Clone it into a folder of its own, with nothing beside the
clone. The commit's bench and sign-off then run as they did in its release
runs, and `signoff lock` reports `LOCK N/A`, since there are no locked
files beside the clone to compare with. A clone that stands beside later
sources' locked files fails `lock` on `tb/sigatoka_tb.sv`, because release
1.0's RTL does not pass 1.1's bench. The tools are those listed under Using the repository.

```sh
mkdir ~/sigatoka-1.1 && cd ~/sigatoka-1.1
git clone REPOSITORY sigatoka && cd sigatoka && git checkout a720f92
make signoff THREADS=12 SIGNOFF_FLAGS=--record
signoff run signoff/sigatoka_eco1.toml --release -j 12 --out build/signoff/release-1.1
signoff run signoff/sigatoka.toml --release -j 12 --out build/signoff/release-1.0
```

The verdicts to expect are those of run
[24](runs/24-release-1-1-empty-build.rst), with `lock` not applicable
where that run passed it: SIGNOFF PASS for release 1.0 and for the ECO in
`make signoff`, and SIGNOFF PASS from each `--release` run. In a clone of
`a720f92` made this way, on the build of run 24, `signoff run
signoff/sigatoka_eco1.toml --release` ended `SIGNOFF PASS sigatoka-eco1:
31 passed; not applicable: lock, antenna, levels`, and `signoff run
signoff/sigatoka.toml --release` ended `SIGNOFF PASS sigatoka: 30 passed;
not applicable: lock, frozen, antenna, levels`. The full rebuild from an
empty `build/` was not repeated in such a folder.

Release 1.0's own commit `d2b94c7` rebuilds release 1.0 alone in the same
way (`make signoff`, then `signoff run signoff/sigatoka.toml --release`).
Its views generator wrote the register files' derate lines of the SDC views
in an order that changes from session to session, so its `rebuilt` check
can fail on that order ([doc/release.rst](doc/release.rst)); `a720f92`
carries the fixed generator and gives release 1.0's figures.

## Release 1.1

Release 1.1 is commit `a720f92`, built in run
[24](runs/24-release-1-1-empty-build.rst) (`make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a clean clone with an empty `build/` and
`HOME`, then `signoff run signoff/sigatoka_eco1.toml --release`). Its
design, flow and sign-off files are those of `f4489fd`, which run
[23](runs/23-release-1-1.rst) built and released with equal results from a
clone whose `build/` held parts of earlier builds. It is release 1.0 with the
response merger's NDR fetch and count fixed (`eco/ndr_packing.patch`), so
that after a stall of the link a flit carries the NDRs that are waiting,
up to six. The fix is a functional ECO on 1.0's final database: the
changed registers' fan-in cones (249 new cells, 142 removed) were placed
with every other cell held and only 1,042 nets were routed again, so
that 1.0's ports, pins, outline and clock tree are unchanged and its
setup and hold margins are kept (before-and-after table in
[23](runs/23-release-1-1.rst)). Its views in `views/1.1/` give the AXI
ports setup, hold and clock-to-output arcs related to `clk`
([doc/integration.rst](doc/integration.rst)). The 1.1 bench fails on 1.0's
RTL and on both of 1.0's netlists, and passes on 1.1's. The commits between
`f4489fd` and `a720f92`, and after `a720f92`, change documents only. The release notes are in
[doc/release.rst](doc/release.rst).

## Release 1.0

Release 1.0 is the design at commit `d2b94c7`, built in run
[21](runs/21-vt-swap.rst) from a clean clone of that commit with an
empty `build/` and `HOME` (`make signoff THREADS=12
SIGNOFF_FLAGS=--record`, then `signoff run signoff/sigatoka.toml
--release`). The commits after it add the recorded figures
(`runs/signoff.csv`), the power page and documents; none changes a file
that the build reads. A build named 1.0 at `3a71dc1`
(run [20](runs/20-read-enable.rst)) did not meet the release bar and is
withdrawn. A later clean build of `df7ecae` failed sign-off's `rebuilt`
check on the order of the register files' derate lines in the SDC views;
with the views generator fixed, a clean clone of `eef90f8` with its views
at `cab5cc8` rebuilt release 1.0 to SIGNOFF PASS with run 21's figures
([22](runs/22-ndr-eco.rst)), and release 1.0's sign-off in runs
[23](runs/23-release-1-1.rst) and [24](runs/24-release-1-1-empty-build.rst)
(from an empty `build/`, at `a720f92`) passed again with the same figures. The release notes are in
[doc/release.rst](doc/release.rst).

## Open items

Nothing stands in `signoff/pending`. Release 2.1's release run from a
clean clone has not been made; its builds so far are in run
[29](runs/29-release-2-1-eco.rst). In 2.1 as in 2.0, mutant 97 stays
listed: the bench's host returns the last credit 34 cycles after the
other LD's header has entered the staging FIFO, which has written it by
then, and hosts that answer within 10 cycles were tried in about 7,000
generated patterns without reaching the case
([doc/verification.rst](doc/verification.rst)). Release 2.0 is signed
off; what stays open with it ([doc/release.rst](doc/release.rst)):

- Mutant 97 (a header-flag write enable) survives the locked bench, since
  only a full queue for one LD shows it
  ([doc/verification.rst](doc/verification.rst)).
- The starting utilization is 47.42% against 48%, since the die is 1.1's
  and the netlist is smaller.
- The worst slew is 0.3116 ns at SS against 0.32; the last slew pass's
  route is not followed by a repair.

The limitations of release 1.1, which 2.0 shares unless marked:

- Two findings of the NDR change's review stay open: the interface's DRS
  rule when a beat 0 waits behind a held beat, and two credit-pool
  branches that no run reaches in 1.1
  ([doc/design_review.rst](doc/design_review.rst), R20 and R21).
- One mutant (a clock gate's clock inverted on one staging entry) survives
  every zero-delay run; [doc/verification.rst](doc/verification.rst) gives
  the reason and the check that would see it.
- (1.1 only) Setup at SS has 2.4 ps of margin at the head register's
  clock-gate enables from `mc_req_ready`, as in 1.0; every cell left on
  those paths is SLVT ([21](runs/21-vt-swap.rst)). The ECO kept it by
  leaving those nets, the clock trunks and their neighbours as they were
  ([23](runs/23-release-1-1.rst)). Release 2.0 has no head register, and
  +21.7 ps at SS.
- The project's clock-path slew check (`scripts/clock_slew.py`)
  reports not applicable, since no SDC sets a clock-path transition
  limit; clock-pin slew is judged by sign-off's `clocks` check.

Release 1.0 keeps its own limitations ([doc/release.rst](doc/release.rst)):
the NDR packing miss after long stalls, which its bench checks only up to
two NDR behind a stall (1.1's bench fails on 1.0's RTL and on both of its
netlists with `ERROR [239] flit offered at edge 235 carried 2 NDR, but 3
had waited 2 edges or more (ages 32 28 24)`), and Liberty views without
arcs at the AXI ports.
