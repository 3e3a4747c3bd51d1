Core tree balance and release 1.0
=================================

Run 18d (:doc:`18-guided-eco`) ended with the core skew at 104.9 ps, the
port-register skew at 50.6 ps and a shift hold miss from ``rst_n``, all at
registers under three late level-2 buffers. The root buffer drove all 16
level-2 buffers on one net, and the far ones in the south and east arrived
27 to 78 ps after the others at SS. The same run left 8 pins over the slew
limit, the worst at the inputs of scan enable level-1 buffers. This record
covers the fix of both trees and the release run that followed it.

Diagnosis
---------

A new report (``report_tree_levels`` in ``flow/backend_procs.tcl``,
printed by the clock tree and global route stages) gives the spread of
clock arrival at the inputs of each level of the core tree. On run 18d's
``5_grt``, read in a scratch session with global-route parasitics::

    tree: 5_grt level2: 16 buffers, input arrival 164.1 (core_clock_level2_3) to 228.5 ps (core_clock_level2_7), spread 64.5 ps
    tree: 5_grt level1: 128 buffers, input arrival 211.7 (core_clock_level1_30) to 290.5 ps (core_clock_level1_62), spread 78.8 ps
    tree: 5_grt leaf: 78 buffers, input arrival 251.4 (core_clock_leaf_23) to 319.1 ps (core_clock_leaf_61), spread 67.7 ps

Sign-off's hold report of run 18d shows the same net at FF: the root to
``core_clock_level2_14`` took 58.3 ps and to ``core_clock_level2_5``
125.0 ps, and the ``rst_n`` hold miss was captured under
``core_clock_level2_5``.

The scan enable tree had eight level-1 buffers on each level-2 net. One
of them, ``scan_enable_level2_3_net``, spread over 72 by 69 um, and its
wire gave 0.355, 0.352 and 0.360 ns of slew at SS, TT and FF, so the
driver was not the cause. A scratch session on the same ``5_grt`` read
410 ps at the worst level-1 input.

Fix
---

``BACKEND_TREE_FANOUTS`` gets a fourth size, 4, so that the root drives
four level-3 buffers, each at the centre of four level-2 buffers. The
scan enable tree takes its sizes from ``BACKEND_SCAN_ENABLE_FANOUTS``,
now ``32 16 4 2 2 2``, which leaves two to four loads on every net above
the first level. Two trees were tried side by side from the same
``3_chains`` at 7 threads each, to global route.

.. list-table:: Trials at global route (stage timing, global-route parasitics)
   :header-rows: 1

   * - Figure
     - Run 18d's tree
     - Trial A, sizes 20 16 8 4
     - Trial B, sizes 20 16 8 2 2
   * - Level-2 input spread (ps)
     - 64.5
     - 25.7
     - 25.3
   * - Leaf input spread (ps)
     - 67.7
     - 45.5
     - 39.0
   * - Latest leaf input (ps)
     - 319.1
     - 285.7
     - 315.7
   * - Core insertion at the clock tree stage, placement parasitics (ps)
     - 52 to 338
     - 52 to 336
     - 52 to 351
   * - Setup WNS / TNS at SS (ps)
     - -35.6 / -590.3
     - -41.0 / -90.8
     - -20.8 / -44.5
   * - Hold WNS / TNS at FF (ps)
     - -30.8 / -4,974.7
     - -8.9 / -79.4
     - -19.1 / -353.7
   * - Worst scan enable level-1 input slew (ps)
     - 410
     - 68
     - not read

The insertion range includes the AXI divider register, which stays on the
root gate's net. Trial B's extra level costs about 20 ps of insertion on
every sink, and its latest sink came out at 351 ps against the cap of 350
already at the clock tree stage, so trial A was taken. The worst setup
path of trial A (-41.0 ps) is the read enable of
``u_line_buffer.g_word[6]`` from ``_76055_`` through a buffer with 21
loads (141 ps), which the ECO rounds repair as in run 18d. The ECO rounds
now repair setup with 25 ps of margin instead of 15, because run 18d's last
route took two clock gate enables from +15.0 to -2.0 ps.

Release run
-----------

The release run was made from a clean clone of commit ``97f6d4d`` in a
folder of its own, with an empty ``build/`` and an empty
``HOME``: ``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"``.
Synthesis, the floorplan and placement took 10 minutes, the back end to
GDS and views two hours at 12 threads. Its clock tree stage and global
route repeated trial A's figures exactly. The sign-off step then stopped::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the record, so the two flags
cannot be combined; the Makefile's note was corrected. The views committed
under ``views/`` were still run 18d's, and the ``rebuilt`` check compares
them with the views just built, so the new views were committed
(``754692c``), and after the sign-off below the pending list was updated
(``00ec5d3``: the ``clocks`` row removed, since nothing failed under it).
The clone was fast-forwarded to each of these commits, which change only
``views/``, ``signoff/pending`` and a Makefile comment, and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` rebuilt nothing and
ran the sign-off and ``make checks-final``. A ``--release`` run followed
at the same commit in the same clone (below).

Stage timing along the way (one corner a session)::

    timing_compare: 5_eco_hold func slow setup       -15.9 ps (1) ->    -15.9 ps (1) ok
    timing_compare: 5_eco2     func slow setup         6.7 ps (0) ->     17.7 ps (0) ok
    timing_compare: 5_eco3     func slow setup       -12.8 ps (13) ->      6.5 ps (0) ok
    timing_compare: 6_final    func slow setup         6.5 ps (0) ->     -4.2 ps (6) REGRESSED
    timing_compare: 6_final    shift slow hold        -9.9 ps (1) ->    -11.8 ps (1) ok

The rounds repaired setup to +17.7 and +6.5 ps of their 25 ps target on
routed parasitics, and each route then took it 10 to 30 ps back, at the
same clock-gate enables each time.

Sign-off of the release run
---------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``00ec5d3``
(``signoff run signoff/sigatoka.toml -j 12 --record``, about 13 minutes,
in the clone's ``build/signoff/sigatoka``) ended::

    SIGNOFF OPEN sigatoka (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, levels, record

with these lines for the open classes::

    fail setup/func/SS: -0.004246 ns (at least 0), mc_req_ready to u_ld_scheduler.g_buffer[1].u_buffer_gate.u_icg_clone_31/ENA; 6 of 28079 endpoints miss, by 0.01283 ns in all
    fail hold/shift/SS: -0.01933 ns (at least 0), s_axi_bready to u_axi_registers.write_response$_SDFF_PP0_/D; 1 of 28076 endpoints miss, by 0.01933 ns in all
    fail slew/func/SS: 13 pins over; worst _47860_/B 0.3539 ns (at most 0.32), _47870_/B 0.3484 ns (at most 0.32)
    fail slew/func/FF: 3 pins over; worst place8961/A 0.3206 ns (at most 0.32), _44631_/A2 0.3203 ns (at most 0.32)

The ``clocks`` class passed, and the run before it (at ``754692c``) had
failed only on the pending row that no longer had a miss under it. The
port-register skew at SS fell from 50.6 to 31.7 ps, and the shift hold
miss from ``rst_n`` of run 18d is gone. ``runs/signoff.csv`` comes from
this run. ``make checks-final`` passed the SLVT share (6.63% final),
utilization (48.25% at the floorplan, 59.87% final), the four-state reset
check and the scan flush on all 16 chains, and failed the clock-tree
check::

    clock_tree: SS     core_clk   12791     28    238.5    371.0    350    132.4     80 over
    clock_tree: TT     core_clk   12791     28    190.6    290.4    350     99.8     80 over
    clock_tree: FF     core_clk   12791     28    165.2    247.0    350     81.9     80 over

The registers alone span 238.5 to 302.3 ps at SS (63.8 ps; 56.9 at TT
and 54.2 at FF). The late sinks are the clock pins of the line buffer's
eight register files, 341.2 to 371.0 ps at SS. After routing, their
read-enable inputs missed setup by 16.6 to 76.0 ps, and the first ECO
stage's useful skew (``skew_register_files``, up to 80 ps) delayed each
of their clocks by 63 to 70 ps::

    eco: u_line_buffer.g_word\[6\].u_sram.u_macro inputs -76.0 ps, read data 671.2 ps, clock from 290 to 360 ps with 2 delay cells

In run 18d the same step added no delay cell, since those inputs met
setup there. The useful skew stays inside sign-off's limits but breaks the
clock-tree targets, which count every register-file clock pin. The
read-enable path is the one that trial A's global route showed: one
register through a buffer with 21 loads (141 ps) and a chain of OA211 and
OR3 gates into eight register files. A fix belongs there, and a cap on the
useful skew at the skew target alone would leave those inputs 40 ps or
more short.

``signoff run signoff/sigatoka.toml -j 12 --release --out
build/signoff/release`` at ``00ec5d3`` in the same clone then ended::

    SIGNOFF FAIL sigatoka (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, antenna, levels

Its ``record`` check found all 22 figures equal to ``runs/signoff.csv``,
and the release bars turned the two open classes into failures with the
same lines as above.

Remaining misses
----------------

- Setup at SS: the clock-gate enables of ``u_ld_scheduler.g_buffer[1]``
  take ``mc_req_ready`` with its 500 ps budget, and the gates' clock pins
  are at the leaf buffers' depth, 75 ps before the registers. The path
  reaches 32 copies of the gate through two long-wire buffers of 67 to 76 ps
  each. Each round's repair gained 10 to 20 ps on routed parasitics and
  its route took as much back.
- Shift hold at SS: in shift mode the AXI registers reach ``scan_clk``
  through the divider bypass and its four delay cells, which the shift
  tree stage sized on placement estimates for the old, later core tree.
  At SS they arrive 87 ps after the core register that the input budget
  refers to (0.382 against 0.295 ns), and ``s_axi_bready`` reaches
  ``u_axi_registers.write_response`` 19.3 ps too early. The flow's own
  shift timing read -11.8 ps there and no ECO stage repairs shift hold
  at SS.
- Slew at SS and FF: read-channel registers (``SDFHx1``, for example
  ``u_line_buffer.read_line[408]``) drive 40 um nets to the scheduler.
  The rounds' ``repair_design`` found 55 slew violations with its 20%
  margin and inserted 18 buffers, but not on these nets: a scratch
  session on the third round's saved database with the parasitics that
  its repair used still read 360.4 ps at ``_47860_/B``. Why the resizer
  left the net of ``read_line[408]`` alone was not found.

.. list-table:: Run 19 against run 18d
   :header-rows: 1

   * - Figure
     - Run 18d
     - Run 19 (release run)
   * - Setup at SS (sign-off)
     - -2.0 ps, 2 endpoints
     - -4.2 ps, 6 endpoints
   * - Functional hold at SS, TT, FF (sign-off)
     - +32.2, +22.3, +14.0 ps
     - +31.4, +23.0, +13.5 ps
   * - Shift hold, worst (sign-off)
     - -3.3 ps at FF
     - -19.3 ps at SS
   * - Port-register skew at SS (sign-off)
     - 50.6 ps
     - 31.7 ps
   * - Slew over 0.32 ns at SS (sign-off)
     - 8 pins, 0.355 ns
     - 13 pins, 0.354 ns
   * - Core registers at SS (own check)
     - 253.3 to 358.1 ps
     - 238.5 to 302.3 ps
   * - Core skew at SS with register files (own check)
     - 104.9 ps
     - 132.4 ps
   * - Power at the workload, TT
     - 65.7 mW
     - 65.4 mW
   * - IR drop VDD, VSS
     - 1.99%, 2.29%
     - 2.00%, 2.30%
   * - Mutants caught
     - 28 of 30
     - 29 of 30
   * - Cell area
     - 9,699.3 um2
     - 9,645.8 um2

The mutant count rose because the ``backpressure`` run now checks NDR
packing behind a stalled flit (:doc:`../doc/verification`).

Next fixes, not tried
---------------------

Each follows from a diagnosis above and was not run in this session.

- Register-file skew: give the read-enable register of the line buffer a
  copy per macro column, or place its logic in the read channel, so that
  the first ECO stage needs no useful skew, and cap that skew at what the
  clock-tree targets leave: the earliest register (238.5 ps at SS) plus
  80 ps leaves the register files, at 286 to 311 ps before the delay in
  the ECO's own reading, 7 to 32 ps.
- Shift hold: size the divider bypass's delay cells in the shift tree
  stage against the routed core arrival rather than the placement
  estimate, or delay the AXI inputs in the shift ECO as the reset inputs
  already are.
- Slew: buffer the read-channel register outputs that drive nets out of
  the channel at the tree stage, where legalization can still place the
  buffers beside the channel.
- Setup at the scheduler's clock gates: clone those gates less widely, so
  that ``mc_req_ready`` reaches fewer copies over shorter wires.

Not done
--------

No further ECO round was run on the release database: each round's route
has moved the same enables by 10 to 30 ps, and the register-file skew
needs a change ahead of the ECO. The scan enable slew was read at global
route and in sign-off only.
