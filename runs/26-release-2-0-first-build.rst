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

against release 1.0's +16.0 and -17.6 ps at the same stage. The build was
started again at ``adbd0a9``; its results are not part of this record.

What was not checked
--------------------

* No 2.0 build has reached routing, the ECO stages or sign-off, so the
  goals (power, cell area, setup and hold slack) and the effect of the
  scans inputs' 5 ps hold margin are not measured yet.
* The tree-stage comparisons ran at 1, 6 and 8 threads from one
  placement; the clock power is OpenSTA's at TT on placement parasitics
  with default activity, not the workload's.
* The ``-keep_resize_below_overflow`` trial ran at 3 threads from a
  different commit's placement, so its buffer count is a guide only.
* The output queue's ``mc_req_*`` outputs lose their setup margin at
  placement (-19.8 ps before repair in a scratch build; +93.5 ps after a
  scratch repair); how they end after routing is not known yet.
