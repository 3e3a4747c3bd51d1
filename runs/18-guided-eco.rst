Guided ECO routing
==================

The final run of :doc:`17-closure` ended with setup, hold, port-register
skew, data-net slew and the own clock-tree check open. Setup, hold and slew
came from the ECO's last step: it took every wire off and routed the whole
design again from a fresh global route. The repairs had been timed on the
wires of ``5_route``, and the new routes moved both timing classes by up
to 30 ps. The clock-tree figures were put down to the same cause there (the
clock nets routed again around 6,636 new cells); that was wrong, as the
section on the clock tree below shows. This record covers the change of
the ECO's routing and the further ECO rounds that followed from it. Every run
below started from the final run's ``5_route`` (commit ``639f94b``), whose
stages up to the route were unchanged, at 12 threads.

Incremental global route: failed
--------------------------------

The first try marked the changed nets for the incremental global router:
a record of every instance (master, place, orientation) and every net's
pins is written when the ECO loads ``5_route``
(``reports/5_route_netlist.txt``), and a net is changed where its pins
differ or where one of its instances is new, resized or moved. The three
sessions changed 25,468 of 62,615 nets. In a new session
``global_route -start_incremental`` did not read the database's guides,
and the end of the incremental route routed nothing::

    nets_changed_since: 14305 instances new, resized or moved, 25468 nets changed
    [INFO GRT-0009] rerouting 0 nets.
    [INFO GRT-0018] Total wirelength: 0 um

The run was stopped in detailed routing.

A probe on ``5_route`` (a scratch session, not part of the flow) took the
wires off every 250th net (223 nets) and ran ``detailed_route``: it
finished clean in 8.5 minutes, and every other net's wire length had
changed too. The detailed router routes every net again, so what keeps a
net's wire is its guide.

Guides kept
-----------

``route_changed_nets`` (``flow/eco_procs.tcl``) now keeps the guides of
every unchanged net, takes all signal wires off, runs the same global
route as the global-route stage (which gives the changed nets new guides),
puts the unchanged nets' guides back, and runs the detailed router. The
legalization after each ECO session holds the clock tree and the clock
sinks (registers and register files), so that no clock net's pins move.

The same run moved each hold buffer that the resizer had added onto its
loads' centre ahead of legalization. In the final run's database the
resizer had put some between driver and load, where the macro columns
pushed them 40 um from the load; an ``HB4xp67_ASAP7_75t_R`` then drove the
wire (sign-off's worst slew, 0.541 ns at ``_53254_/A`` behind
``hold14212``).

.. list-table:: Guided route (run 18a) against the final run of runs/17
   :header-rows: 1

   * - Figure (stage timing, one corner a session)
     - Final run, 6_final
     - Run 18a, 6_final
   * - Setup at SS
     - -24.1 ps, 57 endpoints (sign-off)
     - -12.2 ps, 7
   * - Functional hold at FF
     - -26.1 ps, 47 (sign-off)
     - -24.6 ps, 41
   * - Shift hold at FF
     - -26.1 ps, 48 (sign-off)
     - -24.6 ps, 42
   * - Detailed-route markers in the first pass
     - 17,266
     - about 9,000

The clock held: the arrival at the inputs of the 16 level-2 buffers at FF
differs by at most 4 ps between ``5_route`` and run 18a's ``6_final``. The
remaining misses came from the nets that the ECO had changed, whose figures
in the ECO sessions are those of their old wires in ``5_route.spef``. The
worst hold path, ``u_line_buffer.read_line[144]`` to
``u_ld_scheduler.g_buffer[2].stored[222]``, read +26.0 ps in the hold
session, with the flop's ``QN`` driving the old 19.4 fF; routed, the net
carries 7.3 fF, the flop and the NOR2 behind it are 55 ps faster, and
the slack is -24.6 ps. The setup misses were ``mc_req_ready`` into
``u_ld_scheduler.buffer_count`` and ``mc_drs_data[406]`` into the response
merger's line registers. A slew report at SS in a scratch session on the
same database listed 83 pins over the limit: with the hold buffers beside
their loads, registers' ``QN`` pins (``SDFHx1``) now drove the long wires.

Second ECO round
----------------

A second round repairs on the routed design's own parasitics. In runs 18b
and 18c it had scripts of its own (``stage_eco2.tcl`` and
``stage_eco2_route.tcl``, since replaced by the generic round stages
below, which run the same steps):

* ``5_eco2``, the slow corner alone: write the
  record of ``5_eco_shift``, extract it, repair slew
  (``repair_design -slew_margin 10``) and setup, legalize. A session with
  both corners had crashed in setup repair (:doc:`17-closure`).
* ``5_eco2_route``, both corners: a delay
  cell ahead of each ``core_clk`` endpoint within 15 ps of hold at FF while
  setup at the endpoint keeps 10 ps beyond it, then the guided route of the
  nets changed since ``5_eco_shift``.

Run 18b (setup margin 5 ps, legalization with the clock sinks held):
``5_eco2`` repaired 84 slew violations with 57 buffers and 18 setup
endpoints, to +5.3 ps at SS; ``5_eco2_route`` put 514 delay cells ahead of
414 endpoints (+8.9 ps at FF in the session); 2,083 nets were routed on new
guides and the router left no marker. The final stage read::

    timing_compare: 6_final    func fast hold        -24.6 ps (44) ->     -4.8 ps (7) ok
    timing_compare: 6_final    func slow setup         5.3 ps (0) ->    -15.4 ps (13) REGRESSED

The setup miss is an input port's hold chain: ``mc_drs_data[417]`` passes
three ``HB4xp67`` cells of the first round ahead of its port buffer. The
legalizer of the second round moved cells beside the new ones, and the
third cell's output net, routed on a new guide, grew from 1.7 to 4.1 fF;
its delay rose from 133.5 to 156.4 ps, and the slack fell from +11.0 to
-15.4 ps. The hold misses (to -4.8 ps) were not analysed further.

Run 18c therefore held every unchanged cell in the second round's
legalization (``legalize_new_cells``, now in ``flow/eco_round_procs.tcl``,
with the sinks-only legalization as its fallback where no room is found),
and repaired setup with 15 ps of margin. The legalizer found room for the
72 and 516 new cells with 58,920 and 58,992 cells held; 968 nets were
routed on new guides, and the final stage read::

    timing_compare: 6_final    func fast hold        -24.6 ps (44) ->     -6.1 ps (4) ok
    timing_compare: 6_final    func slow setup        16.0 ps (0) ->     -1.2 ps (1) REGRESSED
    timing_compare: 6_final    shift fast hold       -24.6 ps (45) ->     -6.1 ps (5) ok

The setup miss was ``u_ld_scheduler.below_limit[3]`` from
``count[3][7]``; the hold misses were the four copies of
``u_ld_scheduler.g_buffer[*].stored[292]`` from
``u_line_buffer.read_line[214]``; slew at SS was over the limit at 13
pins (354.7 ps worst), among them the inputs of two ``scan_en`` level-1
buffers (352.3 ps) on one level-2 net that spans 27 by 34 um, and
registers' ``QN`` pins in the read channels whose nets the round had
routed anew. The sign-off of this database (``build/signoff/run18c``, 3
threads, not recorded, with the committed views of the final run) ended
SIGNOFF FAIL on ``rebuilt`` and ``record``, which compare with the
committed views and figures of the earlier run, and open on slack (the
figures above), clocks (port-register skew 53.0 ps at SS at 158 registers,
50.3 ps at TT at 5) and electrical (13 pins at SS, 2 at TT, 14 at FF).

A third round
-------------

Each round leaves fewer changes to the next: 25,211 nets in the first,
968 in the second. The rounds are now one pair of generic stages,
``flow/stage_eco_round.tcl`` and ``flow/stage_eco_round_route.tcl``, run
twice by ``flow/backend.mk`` (``5_eco2`` and ``5_eco2_route`` on
``5_eco_shift``, ``5_eco3`` and ``5_eco3_route`` on ``5_eco2_route``), with
20% of slew margin (10% left 13 pins over) and 15 ps of setup margin; each
round's setup and slew session is timed in both modes against the routed
stage before it, and the final stage against the last round.

The clock tree
--------------

The guided route left the clock wires as ``5_route`` had them, and the
project's clock-tree check on run 18c's final database still read::

    clock_tree: SS     core_clk   12791     28    252.4    359.9    350    107.5     80 over

against 370.8 and 110.3 ps in the final run of :doc:`17-closure`. The
statement there that the skew came from the clock nets routed again around
the hold cells was wrong: the tree of the final run was skewed as built.
On ``5_route`` at SS the inputs of the 16 level-2 buffers arrive between
163.1 and 241.0 ps. The root buffer stands at (46.4, 104.5) um, west of the
die's centre, and drives all 16 on one net. Three of them,
``core_clock_level2_4``, ``_5`` and ``_7`` in the south and east of the
die, arrive at 213.6 to 241.0 ps, 27 to 78 ps after the other thirteen
(163.1 to 186.6 ps); distance alone does not order them, since
``level2_15``, 108 um from the root, arrives at 176.5 ps, so the root
net's route decides it. This was read from the database and not taken
further. The worst hold paths
of every run above launch from registers under ``level2_6`` (near the root)
and capture under ``level2_7`` (far). Run A's tree, before the fenced gates
were cloned to eight registers a copy, read 65.9 ps. Balancing the root net
(a root at the level-2 buffers' centre, or delay ahead of the near ones)
needs the tree stage and every stage after it run again, about two and a
half hours, and was not run in this session.

Run of record (run 18d)
-----------------------

Run 18d is commit ``db84133`` on the final run's ``5_route``: the first
round with the guided route, then rounds 2 and 3 with the generic stages.
The rounds, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Round
     - Slew and setup session (SS)
     - Hold session (both corners)
     - Nets on new guides
     - Router markers left
   * - 1 (``5_eco`` to ``5_eco_shift``)
     - 51 cells
     - 6,636 cells
     - 25,211
     - 0
   * - 2 (``5_eco2``, ``5_eco2_route``)
     - 168 cells (180 slew violations, 56 setup endpoints)
     - 582 delay cells at 453 endpoints
     - 1,229
     - 0
   * - 3 (``5_eco3``, ``5_eco3_route``)
     - 20 cells (50 slew violations, 46 setup endpoints)
     - 152 delay cells at 147 endpoints
     - 340
     - 0

Stage timing (one corner a session, each stage's own extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - ``5_eco_shift``
     - ``5_eco2_route``
     - ``6_final``
   * - Setup at SS, functional
     - -12.2 ps (7)
     - -4.1 ps (11)
     - -2.0 ps (2)
   * - Hold at FF, functional
     - -24.6 ps (41)
     - +2.3 ps
     - +14.0 ps
   * - Hold at FF, shift
     - -24.6 ps (42)
     - -1.4 ps (1)
     - +0.7 ps
   * - Hold at SS, shift
     - +17.2 ps
     - +16.8 ps
     - +17.7 ps

The final stage's comparison with ``5_eco3`` failed on setup at SS
(+15.0 ps in the round's session, -2.0 ps routed), which stopped ``make
backend`` after GDS and the views. The two endpoints are the enables of
``u_ld_scheduler.g_buffer[3].u_buffer_gate.u_icg_clone_29`` and ``_31``
from ``mc_req_ready``, the port path that has missed since run A
(:doc:`17-closure`). Slew at SS was over the limit at 8 pins in the
project's report (355.4 ps worst, at ``scan_enable_level1_26/A``); the
resizer reported ``RSZ-0075`` (``makeBufferedNet failed``) on a few
drivers in both rounds and did not repair them. A fourth round was not run.

The first sign-off of run 18d stopped in its netlist read::

    ERROR crossings    0 of 1 items passed, 8 s
            error run: yosys exited with 1: .../layout/final.v:60611: ERROR: syntax error, unexpected TOK_CONSTVAL

The round stages named their delay cells after the stage
(``5_eco2_route_hold_delay_1``), and ``write_verilog`` does not escape a
name that starts with a digit. The final stage now renames every
instance and net whose name starts with a digit with the prefix ``eco_``
(733 instances and 733 nets) before it writes the database, DEF and
netlist; the run was stopped, and the final stage, GDS, views and
sign-off were run again on the same ``5_eco3_route``.

Sign-off of the run of record
-----------------------------

``signoff run signoff/sigatoka.toml -j 12 --record`` on run 18d's final
database at commit ``6603b73`` (``build/signoff/sigatoka``, about 16
minutes) ended::

    SIGNOFF OPEN sigatoka (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, record

with these lines for the open classes::

    fail setup/func/SS: -0.002012 ns (at least 0), mc_req_ready to u_ld_scheduler.g_buffer[3].u_buffer_gate.u_icg_clone_29/ENA; 2 of 28079 endpoints miss
    fail hold/shift/FF: -0.00327 ns (at least 0), rst_n to u_ld_scheduler.head_valid$_SDFFE_PP0P_/D; 1 of 28076 endpoints miss
    fail port_skew/func/SS/core_clk: 0.050591 ns (at most 0.05), u_response_merger.g_line[1].data_q[419]$_DFF_P_/CLK at 0.3454, mean 0.2948; 30 of 3850 port registers over
    fail slew/func/SS: 8 pins over; worst scan_enable_level1_26/A 0.3554 ns (at most 0.32)
    fail slew/func/FF: 3 pins over; worst scan_enable_level1_26/A 0.3596 ns (at most 0.32)

Every other check passed, among them rtl, ir, power, gatesim, equiv,
crossings, LVS, DRC, routing, the committed views (rebuilt), the planted
faults and the goals. Functional hold passed at every corner. The shift
hold miss from ``rst_n`` was not in the flow's own shift timing, which
read +0.7 ps at FF; the flow's shift session holds ``scan_en`` on the
scan flops only and opens the clock gates by hand
(``open_clock_gates_for_shift``), and the two were not reconciled in this
session.

.. list-table:: Run 18d against the final run of runs/17
   :header-rows: 1

   * - Figure
     - Final run (runs/17)
     - Run 18d
   * - Setup at SS (sign-off)
     - -24.1 ps, 57 endpoints
     - -2.0 ps, 2
   * - Functional hold at FF (sign-off)
     - -26.1 ps, 47
     - met
   * - Shift hold at FF (sign-off)
     - -26.1 ps, 48
     - -3.3 ps, 1
   * - Port-register skew at SS
     - 50.7 ps, 9 registers
     - 50.6 ps, 30 registers
   * - Slew over 0.32 ns at SS
     - 112 pins, 0.541 ns
     - 8 pins, 0.355 ns
   * - Power at the workload (TT)
     - 65.6 mW
     - 65.7 mW
   * - Core insertion and skew at SS (own check)
     - 370.8 ps, 110.3 ps
     - 358.1 ps, 104.9 ps
   * - AXI insertion at SS (own check)
     - 260.1 ps
     - 263.8 ps
   * - Cell area
     - 9,630.5 um2
     - 9,699.3 um2

The own checks on the final database (``make checks-final``): SLVT
6.62%, utilization 48.25% at the floorplan and 60.11% final, four-state
reset check and scan flush on all 16 chains PASS, clock tree FAIL on core
insertion and skew at every corner (TT 206.0 to 303.0 ps, skew 97.0; FF
181.6 to 275.0 ps, skew 93.4), clock slew not applicable (no SDC sets a
clock-path limit).

The mutant check passed at 28 of 30 (93.3%, at least 85) and 20 of 20.
Besides the known survivor (a clock gate's clock inverted), mutant 29
survived: ``rtl/response_merger.sv:151``, bit 0 of ``window_space`` stuck
at 0. Read from the RTL, the mutant makes an odd room in the NDR packing
window look one smaller, so the merger fetches fewer NDR entries in a
cycle where exactly one slot is free: a loss of rate, not of function,
which no bench run measures closely enough. It gets no better test in this
session and is listed in the README.

What is left: setup and shift hold by a few ps, which a fourth ECO round
might take (not run); the port-register skew and the clock-tree check,
which need the root net balanced in the tree stage and every stage after
it run again; slew at the ``scan_en`` level-1 inputs, which needs a
buffer that splits that level-2 net (the resizer does not add one).
