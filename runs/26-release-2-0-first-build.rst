Release 2.0's first build: tree placement, gate copies, scan hold margin
========================================================================

Release 2.0 starts from release 1.1's sources with the AXI divider's select
named and the pins taken from 1.1's footprint (``99bc203``). This record
gives what the main flow made of them at the tree stage, the fixes judged
there, and the first full build with every 2.0 change in it: the output
queue without a head register, the spare cells, the tree fixes and the
scan inputs' own hold margin.

Tree stage on 2.0's sources
---------------------------

The flow through global route at 6 threads (``make backend-grt``, clone of
``99bc203``) gave a much worse core tree than release 1.0's at the same
stage (``build/backend/logs/4_cts.log``)::

    tree: 4_cts leaf: 78 buffers, input arrival 239.0 (core_clock_leaf_62) to 375.9 ps (core_clock_leaf_72), spread 136.9 ps
    tree: 4_cts level1: 128 buffers, input arrival 203.2 (core_clock_level1_51) to 322.4 ps (core_clock_level1_103), spread 119.2 ps

Release 1.0's leaf inputs had spread over 37.0 ps. A scratch script that
compares each tree buffer's place with the centre of what it drives found
19 buffers more than 5 um away, against 9 in 1.0:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Moved (um)
     - Target (um)
     - Place (um)
   * - ``core_clock_root``
     - 61.8
     - 49.0, 103.1
     - 42.0, 48.3
   * - ``core_clock_level2_12``
     - 54.6
     - 49.9, 138.9
     - 43.7, 187.4
   * - ``core_clock_leaf_77``
     - 39.9
     - 51.4, 150.6
     - 48.1, 187.1
   * - ``core_clock_level1_110``
     - 31.4
     - 57.3, 165.2
     - 48.1, 187.4

The tree builder puts each buffer at the centre of its loads and leaves
the rest to legalization. Many centres fall on the register-file columns,
whose cells ``adopt_channel_cells`` puts into the read channel west of the
column. The channel was full, so the legalizer slid the buffers along it
by up to 62 um. In release 1.0 the same buffers had landed within 13 um
by chance.

Each tree buffer is now placed FIRM at the free site nearest its target,
clear of taps, register files with their halos and the buffers placed
before it, and the legalizer moves the ordinary cells around it
(``place_clock_buffer`` in ``flow/backend_procs.tcl``). Keeping the upper
levels out of the channels was tried first and gave longer wires:

.. list-table:: Tree stage, SS, placement parasitics
   :header-rows: 1

   * - Build
     - Leaf input spread (ps)
     - Level-1 spread (ps)
     - Core insertion (ps)
     - Clock-pin slew (ps)
     - Hold cells at the tree stage
   * - release 1.0
     - 37.0
     - 31.6
     - 54 to 340
     - 50.7
     - 1,758
   * - 2.0, legalizer places the buffers
     - 136.9
     - 119.2
     - 58 to 423
     - 131.4
     - 2,634
   * - 2.0, FIRM, levels 2 up outside the channels
     - 69.9
     - 61.3
     - 61 to 398
     - 51.3
     - 2,067
   * - 2.0, FIRM
     - 38.8
     - 31.1
     - 61 to 359
     - 51.3
     - 1,837

Clock-gate copies
-----------------

The census (:doc:`25-cell-census`) found 1,376 gate copies in 1.1 that
clock 8 registers each on average. Two limits on the copies were tried on
the same tree-stage start (``3_chains`` of the clone above, 1 thread). The
clock power is ``report_power`` at TT on placement parasitics, with the
default activity, so it compares the variants and is not the workload's.

.. list-table::
   :header-rows: 1

   * - Copies of at most
     - Copies
     - Leaf input spread (ps)
     - Clock-pin slew (ps)
     - Hold cells
     - Cell area (um2)
     - Clock group power (mW)
   * - 20 registers within 24 um
     - 1,573
     - 38.8
     - 51.3
     - 1,837
     - 8,947.4
     - 4.60
   * - 28 within 28 um
     - 1,430
     - 23.5
     - 47.0
     - 1,751
     - 8,888.8
     - 4.39
   * - 32 within 36 um
     - 1,157
     - 26.4
     - 68.2
     - 1,739
     - 8,794.8
     - 3.99

The flow now copies gates to 28 registers within 28 um. The 36 um span
gives too much clock-pin slew for sign-off's 60 ps at TT without
repair buffers. Copies of ``ICGx3`` in place of ``ICGx5`` at 28 within
28 um gave 70.8 ps of clock-pin slew and 1,795 hold cells, so the copies
stay ``ICGx5``.

Placement buffers
-----------------

The census traced 2,559 placement buffers (4.82 mW) to timing-driven
placement, which kept its resizer's buffers from its first pass at an
overflow of 0.59. Placement with ``-keep_resize_below_overflow 0`` ended
with 3,798 buffers from the repair after placement and a worst slack of
-1,386.6 ps at SS, against 2,959 buffers and -653.0 ps, so that idea was
dropped.

Spare flops on the tree
-----------------------

With the spare cells in (``flow/stage_spares.tcl``), the tree first hung
each spare flop on the nearest leaf of ungated registers. Some clusters lie
up to 120 um from any such leaf, and the clock-pin slew at the tree stage
rose to 149 ps. Clusters farther than 20 um from a register leaf now get a
``BUFx4f`` leaf of their own (22 of 48), and the slew came back to 49.1 ps.

First full build
----------------

``make signoff THREADS=12`` in a clone of ``4602706`` (the output queue,
the spare cells and every flow change above) went through synthesis
(42,882 standard cells in the flow's summary, against 46,643 for
``99bc203``), placement, the chains, the tree (core insertion 55 to 339 ps
at SS, clock-pin slew 49.1 ps) and the first global route, whose figures
were close to release 1.0's at the same point::

    summary: 5_grt_first, core_clk_setup_slow -19.5/-168.4, core_clk_hold_fast -17.7/-494.7, ...

Then the stage's legalization stopped::

    [INFO DPL-0035]  wire13265
    [ERROR DPL-0036] Detailed placement failed.

A scratch copy of the stage that printed the cell's place found it at
(70.524, 187.920) um, on the core's top edge above read channel 1, with no
group. ``adopt_channel_cells`` tests a cell's centre against the fences,
and this centre lay just above the fence, so the cell stayed outside it.
Outside the fence the nearest free rows are 31 um away, beyond the
legalizer's reach of 500 sites. Release 1.0's repair had put no buffer
there. The adoption now takes a cell's centre inside the core first. The
same stage then legalized (``fences: 24 cells joined the channel groups``)
and ended::

    summary: 5_grt, core_clk_setup_slow -30.5/-98.2, core_clk_hold_fast -24.0/-3224.0, ...

against release 1.0's +16.0 and -17.6 ps at the same stage.

Second full build
-----------------

``make signoff THREADS=12`` in the clone at ``adbd0a9`` (05:32 to 08:17
UTC) built 2.0 to GDS and views. The ECO's hold repair put 1,016 hold
buffers where release 1.0's had put 5,846 (``eco: 12963 scan inputs
repaired to 5 ps, the rest to 15 ps``), but left one register-file address
input at -33.1 ps in its own session (``waddr_in[1]`` of ``g_word[7]``,
with the stage's extra 20 ps of margin there), which the second ECO
round's delay cells mended (``summary: 5_eco2_route, core_clk_hold_fast
5.2/0.0``). The swap stage took setup at SS from -39.5 to +17.0 ps with
four SLVT swaps. The views stage wrote arcs at all 57 used ``s_axi_*``
ports at each corner. Sign-off ended::

    SIGNOFF FAIL sigatoka (not signed off): 27 passed; failed: electrical, rebuilt, goals, faults, record; not applicable: antenna, levels

.. list-table:: Sign-off figures, release 1.1 (run 24) and this build
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0 build
   * - Synthesized cells (``synth_cells``)
     - 47,041
     - 42,882
   * - Placed cells
     - 59,934
     - 52,043
   * - Cell area (um2), goal at most 9,400
     - 9,568.6
     - 8,976.7
   * - Power at the workload (mW), goal at most 64.0
     - 66.75
     - 66.31
   * - of which clock, registers, combinational, register files
     - 9.71, 14.39, 16.07, 26.58
     - 9.35, 13.72, 16.61, 26.63
   * - Setup at SS, TT, FF (ps), goal at least 2.5
     - +2.5, +94.9, +142.0
     - +17.8, +122.2, +168.2
   * - Hold at SS, TT, FF (ps), both modes, goal at least 2.29
     - +30.1, +20.9, +2.3 (shift +16.1, +17.1, +2.3)
     - +25.4, +13.0, +4.8 (the same in shift mode)
   * - Port-register skew at SS (ps), limit 50
     - 32.2
     - 49.0
   * - Clock-pin slew at TT (ps)
     - 40.5
     - 41.8
   * - IR drop, worse rail (%)
     - 2.32
     - 2.19
   * - Header-only requests a cycle, goal at least 0.798
     - 0.798
     - 0.798

The failures, each read from its report:

* ``electrical``: three pins at SS over the 0.32 ns slew limit in both
  modes, the worst ``eco_5_eco3_slew_414586/A`` at 0.3225 ns and
  ``place9906/A`` at 0.3222 ns. The ECO rounds repair slew to 0.272 ns on
  their own parasitics; why these three end higher on sign-off's
  extraction was not traced.
* ``rebuilt``: ``views/`` holds release 1.0's views, which this build's
  views replace only when they are committed.
* ``goals``: ``power_mw`` 66.305 against at most 64. Cell area, setup,
  hold and the header-only rate met their goals.
* ``faults``: the planted-fault case of the ``LD_COUNT`` guard could not
  elaborate the clean sources, ``unknown module 'AO22x2_ASAP7_75t_L'``,
  since the AXI divider's select is now a kit cell and the case read only
  the sequential cells' Liberty. The case now reads the AO cells' Liberty
  too; run alone, the clean sources elaborate and the unguarded patch fails
  as before (``ld_count: FAIL LD_COUNT=8 elaborated``). Sign-off has not
  been run again with it.
* ``record``: ``cell_area_um2`` and ``synth_cells`` differ from the
  recorded figures in ``runs/signoff.csv``, which are release 1.0's; a
  recorded run of 2.0 writes its own.

``make checks-final`` then passed the SLVT share (7.81% final), both
utilization figures (47.32% with taps at the floorplan, 56.93% final), the
four-state reset check and the scan flush (16 chains with the spare
flops), and failed the clock tree::

    clock_tree: SS     core_clk   12903     28    252.3    352.0    350     99.7     80 over
    clock_tree: TT     core_clk   12903     28    203.9    292.5    350     88.6     80 over
    clock_tree: FF     core_clk   12903     28    178.2    261.4    350     83.1     80 over

The latest sink is a register file's read clock (``g_word[7]``, 352.0 ps
at SS against 320.7 in 1.1) and the earliest a spare flop on a cluster's
own small leaf (``spare_42_sdfh_0``, 252.3 ps). Both the specification's
insertion limit of 350 ps and its skew limit of 80 ps are missed at SS,
and the skew limit at TT and FF too. The spare leaves need the depth of the
register leaves, and the register files' clock needs the margin it had.

Power fell by 0.44 mW only. The clock and register groups gave 1.35 mW
back, and the combinational group rose by 0.54 mW, which the output
queue's selection of 590 bits from five entries accounts for in part (not
split further). Power is the goal that the next attempts must meet: the
census's remaining causes are the placement buffers (4.82 mW in 1.1), the
port buffers (2.74 mW) and the clock tree's own buffers. The port-register
skew is 1 ps inside its limit and needs a look at the port registers'
leaves.

What was not checked
--------------------

* The second build is not a recorded run, and it ran with release 1.0's
  views in ``views/``, so its verdict is not a release verdict.
* Sign-off was not run again after the fix of the planted-fault case.
* The tree-stage comparisons ran at 1, 6 and 8 threads from one
  placement; the clock power is OpenSTA's at TT on placement parasitics
  with default activity, not the workload's.
* The ``-keep_resize_below_overflow`` trial ran at 3 threads from a
  different commit's placement, so its buffer count is a guide only.
* The output queue's ``mc_req_*`` outputs lose their setup margin at
  placement (-19.8 ps before repair in a scratch build; +93.5 ps after a
  scratch repair); how they end after routing is not known yet.
