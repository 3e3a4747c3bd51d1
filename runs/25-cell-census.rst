Cell census of release 1.1: where the added cells and logic power come from
===========================================================================

Release 1.1's final database (run 24) holds 59,934 placed cells and
9,568.6 um2 of cell area, where its synthesis gave 47,041 cells. Its
layout is release 1.0's, built from 1.0's synthesized netlist of 46,689
cells, with the ECO's 249 cells added and 142 removed. This record counts
every instance of the final database by kind and by the stage that added
it, splits the hold repair at FF into its causes, locates the core tree's
skew, and sums the workload power by kind. Nothing in the design or the
flow was changed, and the flow was not run.

Method
------

``scripts/cell_census.py`` re-creates every figure below from run 24's
release build. It runs ``scripts/census_stages.py`` (``openroad -python``)
on each stage database to list every instance with its master and area,
then ``scripts/cell_census.tcl`` once for each mode and corner (functional
and shift at FF, functional at SS), and once more on ``5_eco`` with
``5_route.spef``, the database and parasitics that the ECO's hold repair
started from. The Tcl session is started through the
ORFS ``make run`` target as ``flow/timing_check.tcl`` is, loads the
corner's Liberty set with ``flow/load.tcl``, reads ``6_final.spef`` and
then the mode's SDC, and writes the worst hold path of every endpoint
within 150 ps at that corner. It also writes every clock sink and clock
tree cell, with arrivals before and after ``unset_timing_derate``. The
summary joins these tables with ``6_final.v`` and with sign-off's
``power/instances.tsv``::

    taskset -c 12,13 $PYTHON_EXE scripts/cell_census.py \
        --build RELEASE/build \
        --signoff RELEASE/build/signoff/sigatoka-eco1 --out build/census

where ``RELEASE`` is the clone of ``a720f92`` in which run 24 built the
release, so that ``RELEASE/build`` holds both releases' stage databases.

The run took 5 minutes on two cores. It writes ``census.txt``,
``hold_func_fast.tsv`` and ``hold_shift_fast.tsv`` in ``build/census``.
Its FF session reproduced sign-off's worst functional hold path
(``line_write_data[299]`` to ``wdata_in[43]`` of a register file,
+2.29 ps) and its SS session the recorded core tree (245.7 to 320.7 ps).
The script stops with ``FAIL`` on a missing table or an unparsed line. It
also stops if the instances and the register files' fixed figure do not
add up to sign-off's power. Given a copy of ``instances.tsv`` with one
hold buffer's line removed, it ended as expected::

    cell_census: FAIL 1 instances have no power, first hold11181

Cells by kind
-------------

Areas are in um2 and power is the workload power of sign-off
``sigatoka-eco1`` in mW. Fill (65,639 cells), taps and end caps (5,490
cells, 160.1 um2) and the 14 register files are not placed cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area
     - Power
     - Added at
   * - synthesized logic
     - 30,062
     - 2,901.6
     - 6.44
     - synthesis
   * - synthesized registers (scan flops) and 57 other registers and clock gates
     - 12,908
     - 4,703.2
     - 14.51
     - synthesis, swapped to SDFH in ``2_scan``
   * - hold buffers and delay cells
     - 8,094
     - 811.6
     - 1.24
     - ``4_cts`` 1,751, ``5_grt`` 7, ``5_eco_hold`` 5,875, ``5_eco_shift`` 19,
       ECO rounds 442
   * - setup, slew and fanout repair buffers
     - 3,041
     - 316.6
     - 5.55
     - ``3_place`` 2,588, ``4_cts`` 189, ``5_grt`` 132, ``5_eco`` 35, rounds 97
   * - port buffers (``input*``, ``output*``)
     - 2,256
     - 164.5
     - 2.74
     - ``3_place``
   * - clock-gate copies
     - 1,376
     - 441.4
     - 3.86
     - ``4_cts_tree``
   * - tie cells
     - 1,089
     - 47.6
     - 0
     - floorplan (one tie a load)
   * - scan enable tree
     - 560
     - 72.3
     - 0
     - ``4_cts_tree``
   * - core clock tree (source, root, 4 level-3, 16 level-2, 128 level-1, 78 leaves)
     - 228
     - 75.6
     - 5.63
     - ``4_cts_tree``
   * - other clock cells (AXI tree, shift delay, round clock-pin buffers, ECO leaves)
     - 32
     - 5.8
     - 0.10
     - ``4_cts_tree``, ``4_cts_shift``, ``5_eco2``, ECO
   * - release 1.1 ECO logic
     - 240
     - 24.5
     - 0.08
     - ECO
   * - scan port cells
     - 48
     - 3.7
     - 0.03
     - ``3_chains``, ``5_eco``
   * - all placed cells
     - 59,934
     - 9,568.6
     - 40.17
     -

Of release 1.0's synthesized cells, 42,970 are in the final database.
``3_place`` removed 3,578 synthesis buffers (``RSZ-0026 Removed 3578
buffers``) and the ECO 139. The scan swap of 12,851 flops added 937.6 um2
and no cell. Resizing touched 212 synthesized cells (+8.3 um2), 124 of
them in ``3_place``. Against 1.1's synthesis the final database has
12,893 cells more. The hold cells, the repair buffers, the port buffers
and the gate copies alone make up 14,767 cells.

Hold buffers
------------

The hold cells are 7,595 ``HB4xp67_ASAP7_75t_R`` delay cells, 493
``BUFx2`` and 6 others. Each was counted once, at the endpoint kind of the
repaired worst paths that pass through it (functional mode at FF, register
files first and scan inputs last):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold cells
     - Area
     - Power
   * - scan input SI (register to register)
     - 5,395
     - 541.1
     - 0.48
   * - port register D (path from an input port)
     - 1,255
     - 125.2
     - 0.46
   * - register-file input
     - 1,118
     - 113.7
     - 0.23
   * - functional D (register to register)
     - 182
     - 18.4
     - 0.04
   * - scan_in port to SI, output port, clock-gate enable
     - 52
     - 4.2
     - 0.01
   * - on no repaired worst path
     - 92
     -
     -

Shift mode at FF gives the same split within 6 cells. Each repaired
endpoint's hold delay was split as follows. The skew is the capture clock
pin's arrival less the launch clock pin's, both without derates. The clock
OCV is what the 5% derates and the early and late slews add to it, after
the reconvergence credit. The data OCV is the early derate of the data
path, 10% on a register file's clock-to-output arc. The uncertainty is
10 ps, and the library hold time is the cell's. The endpoint's own delay
is its nominal data delay without the hold cells. "Slack without" takes
the hold cells' delay off sign-off's slack and is an estimate. It ignores
the load and wire that a removed cell would give back. "Met without"
counts the endpoints whose estimate is 0 ps or more. For a port, the
launch is the input budget, whose minimum of 0 counts from the
registers' mean arrival (191.4 ps at FF, sign-off's
``clock_arrival_core_clk_func_FF_ns``).

.. list-table:: Repaired endpoints, functional mode at FF, means in ps
   :header-rows: 1

   * - Endpoint
     - Count
     - Skew
     - Clock OCV
     - Data OCV
     - Library hold
     - Own delay
     - Hold cells' delay
     - Slack
     - Slack without
     - Met without
   * - scan input SI
     - 5,657
     - 0.4
     - 2.2
     - 4.0
     - 6.3
     - 33.4
     - 45.7
     - 56.2
     - +12.8
     - 5,527
   * - port register D
     - 2,227
     - 27.8
     - 9.9
     - 14.1
     - 1.9
     - 37.5
     - 67.7
     - 41.6
     - -22.7
     - 172
   * - register-file input
     - 732
     - 12.7
     - 14.6
     - 7.8
     - 50.0
     - 82.6
     - 73.1
     - 60.7
     - -8.8
     - 248
   * - functional D
     - 239
     - 17.3
     - 13.8
     - 4.1
     - 5.5
     - 56.8
     - 44.9
     - 51.0
     - +8.4
     - 183

The causes differ by endpoint:

* Scan inputs are the largest group, and skew does not explain them.
  4,384 repaired endpoints launch and capture on one leaf or gate copy
  (skew 0.1 ps, clock OCV 0.4 ps). 5,527 of the 5,657 scan inputs would
  meet hold at FF on the final parasitics without their cell, at +12.8 ps
  on average. Of the 5,551 cells whose chain ends at an SI pin,
  ``5_eco_hold`` put in 5,005. It repairs to 15 ps
  (``BACKEND_ECO_HOLD_MARGIN``) on ``5_route``'s parasitics, and its log
  reads ``Found 6445 endpoints with hold violations`` and ``Inserted 5846
  hold buffers``. One HB4 gives about 45 ps, so an endpoint a few ps
  short of 15 ps ends near 56 ps of slack.
* The estimate holds where it can be checked. 5,433 of the repaired scan
  inputs got every hold cell after ``5_eco``, and timed at ``5_eco`` on
  ``5_route``'s parasitics without those cells they read +13.5 ps on
  average (estimate at the final database +13.4 ps). Of them, 4,958 were
  under the 15 ps margin, 52 under 5 ps and 5 under 0 ps.
* Port registers capture 27.8 ps after the mean arrival on average, and
  OCV adds 24 ps more. With a skew of 0 or less, 1,648 of them (2,379 of
  the cells on their paths) would meet hold with no cell.
* Register-file inputs carry a 50 ps library hold time, and the flow adds
  20 ps of hold margin at the register files
  (``BACKEND_ECO_MACRO_HOLD_MARGIN``). Their mean slack is 60.7 ps. The
  262 that got every cell after ``5_eco`` read +22.8 ps there on average,
  and 90 of them were under 15 ps. The other 172 were above the common
  15 ps margin there.
* Register-to-register paths between leaves are few: 609 repaired
  endpoints part at the root (skew 10.1 ps, clock OCV 17.7 ps, 813 cells)
  and 476 at a level-3 buffer (602 cells).

The register files' 0.90 and 1.10 derates put in no hold cell. At FF,
100 paths that start at a register file are within 150 ps of hold, none
has a hold cell, and the worst (``u_line_buffer.read_line[140]``) has
+134.4 ps, after the early derate took 21.8 ps off the register file's
clock-to-output. Their 50 ps hold time at the inputs is the Liberty view's
(``hold_rising`` 0.050 ns) and is not derated.

The hold cells on repaired paths came from these stages, a cell on
several paths counted on each:

* ``5_eco_hold`` gave 6,699 cells, repaired to 15 ps on ``5_route``'s
  parasitics, with 20 ps more at the register files and 40 ps at the scan
  inputs' first flops.
* ``4_cts`` gave 3,018 cells, repaired to 5 ps on placement parasitics.
* The ECO rounds gave 442 cells, repaired to 15 ps.
* ``5_eco_shift`` gave 10 and ``5_grt`` 4.

Clock tree
----------

The core tree at SS without derates (``census_func_slow`` session) reads
insertion 245.7 to 320.7 ps and skew 75.0 ps over 12,777 sinks, as the
project's clock-tree check recorded. The skew sits between the level-3
branches:

.. list-table::
   :header-rows: 1

   * - Level-3 buffer
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``core_clock_level3_2``
     - 2,041
     - 245.7
     - 258.3
     - 274.0
   * - ``core_clock_level3_0``
     - 2,850
     - 246.8
     - 265.5
     - 289.6
   * - ``core_clock_level3_3``
     - 3,263
     - 254.8
     - 274.1
     - 298.9
   * - ``core_clock_level3_1``
     - 4,623
     - 279.9
     - 297.2
     - 320.7

The latest tenth of the sinks (302.3 ps and later) all hang under
``core_clock_level3_1``, whose ``core_clock_level2_6`` and
``core_clock_level2_7`` have the latest means (301.8 and 303.3 ps). The
earliest tenth (256.3 ps and earlier) are under ``level3_2`` (789) and
``level3_0`` (476).

Few hold-critical paths cross from early to late leaves. With the leaves
split at the quartiles of their mean arrival (256.5 and 285.7 ps), 54
repaired register-to-register endpoints go from an early leaf to a late
one (96 cells) and 273 from a middle leaf to a late one (468 cells),
while 3,219 go from a middle leaf to a middle one and 2,499 from a late
leaf to a late one. The leaf pairs with the most cells are two
gate copies of ``u_header_queue.g_write[0]`` feeding
``core_clock_leaf_76`` (40 and 38 cells, 274.7 and 268.6 to 280.7 ps) and
a copy of ``u_line_assembler.u_line_gate`` feeding
``core_clock_leaf_68`` (30 cells, 275.2 to 298.0 ps).

The tree's power is 9.6 mW, which includes the gate copies. The 53
clock gates have 1,429 instances, 22 copies a gate at the median and 80
at most (``u_line_buffer.u_read_gate``, 6.4 registers a copy).
A copy clocks 8.0 registers on average, and 859 copies clock fewer than
8. The gates and copies draw 3.98 mW, 2.07 mW of it internal. The 128
level-1 buffers, which drive the copies and the leaf buffers, draw
3.31 mW, and the 78 leaf buffers 1.60 mW.

Port buffers
------------

``3_place`` buffers every port (``buffer_ports``): 1,125 input buffers
(82.1 um2, 0.92 mW) and 1,131 output buffers (82.4 um2, 1.83 mW), all
``BUFx2_ASAP7_75t_L``. ``5_eco`` adds a buffer after each scan output gate
because sign-off wants a buffer at every port that switches. Which ports
could go without a buffer was not checked against sign-off's rules.

Repair buffers
--------------

The placement's timing-driven mode keeps the resizer's changes from its
first iteration at an overflow of 0.583. The 3_place log reads::

    [INFO GPL-0101]    Iter: 1, overflow: 0.583, keep resizer changes at: 1, HPWL: 250028013
    [INFO RSZ-0038] Inserted 2343 buffers in 258 nets.

The final database holds 2,559 of these ``place*`` buffers on 1,716 nets
(229.9 um2, 4.82 mW), 12% of the logic power. The most on one net are 40,
on ``u_ld_scheduler.buffer_head[0]``. The other 482 repair buffers
(``wire*``, ``load_slew*``, the rounds' slew buffers and 4 others) draw
0.72 mW.

Power by kind
-------------

Sign-off's 66.75 mW holds 26.40 mW of the register files' fixed figure,
and the instances give the other 40.35 mW of logic power (sum 66.75 mW).

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Share of logic
   * - registers (scan flops, clock pins included)
     - 14.39
     - 35.7%
   * - synthesized logic
     - 6.44
     - 16.0%
   * - setup, slew and fanout repair buffers
     - 5.55
     - 13.7%
   * - clock-gate copies
     - 3.86
     - 9.6%
   * - core tree buffers (level 1 3.31, leaves 1.60, level 2 0.52, above 0.20)
     - 5.63
     - 14.0%
   * - port buffers
     - 2.74
     - 6.8%
   * - hold buffers and delay cells
     - 1.24
     - 3.1%
   * - the rest (register files' pins, original gates, AXI tree, ECO, scan ports)
     - 0.50
     - 1.2%

Plan
----

Each saving below is this census's figure for the cells that the cause
accounts for, and it is an upper bound. None was tried.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix at the cause
     - Could save
     - Judged at
   * - ``5_eco_hold`` repairs shift paths to 15 ps on ``5_route``'s
       parasitics, with 45 ps delay cells
     - Repair SI endpoints with a margin of 5 ps, or with a smaller delay
       cell. At 5 ps the repair would have found 52 of the 5,433 that it
       mended after ``5_eco``
     - up to 5,395 cells, 541 um2, 0.48 mW
     - global route, by counting SI endpoints under the margin at FF on
       ``5_grt``'s parasitics, then ``5_eco_hold`` alone on 1.0's
       ``5_eco``
   * - Port registers clock 27.8 ps after the mean arrival that the
       minimum input delay counts from
     - Clock port registers from leaves at or before the mean arrival, or
       place them on an early branch
     - up to 1,255 cells, 125 um2, 0.46 mW (1,648 endpoints met with a
       skew of 0)
     - tree, from the port registers' arrival against the mean in
       ``4_cts_tree``
   * - Level-3 branch ``core_clock_level3_1`` is 23 to 39 ps later on
       average than the other three
     - Balance the four level-3 branches (4,623 sinks under one, 2,041
       under another) and build scan chains and port groups within one
       branch
     - part of the 1,415 cells on paths that part at the root or a level-3
       buffer (797 of those paths meet with skew 0)
     - tree (``report_tree_levels``, ``4_cts_tree_latency.txt``)
   * - Timing-driven placement keeps its resizer's buffers from an
       overflow of 0.58
     - Keep the resizer's changes at a lower overflow, or not at all, and
       repair after placement only
     - up to 2,559 cells, 230 um2, 4.82 mW, less what a later repair adds
     - placement (``3_place`` cell count, slack at SS)
   * - Gate copies of 24 um span clock 8 registers each
     - Leaner cloning (a wider span, or a floor on registers a copy)
     - half the 1,376 copies is about 690 cells and 220 um2, and some of
       2.07 mW of gate internal power and of 3.31 mW of level-1 buffers
     - tree (copies, clock-pin slew at TT, insertion)
   * - Register files' 50 ps library hold time and the 20 ps extra margin
     - Smaller extra margin where sign-off shows spare slack (mean 60.7 ps).
       The margin was set after a new route left these inputs at up to
       -32.6 ps where the repair had left +8 ps
       (``flow/stage_eco_hold.tcl``), so a trial needs the ECO's route
     - a share of 1,118 cells, 114 um2, 0.23 mW (172 of 262 endpoints at
       ``5_eco`` were repaired for the extra margin alone)
     - global route, then ``5_eco_hold``

What was not measured
---------------------

* A hold cell's delay was taken off a path as timed. The wire and load
  that a removed cell gives back were not re-timed, so "slack without" is
  an estimate.
* Only each endpoint's worst hold path was read, so a cell that serves
  another path of the same endpoint is not attributed (92 cells were on
  no repaired worst path).
* Power comes from the one workload of sign-off. The scan enable tree
  (560 cells) and the ties draw nothing in it, and shift-mode power was
  not measured.
* The share of register power that the SDFH swap adds was not split out.
* Why ``3_place``'s buffers sit on their 1,716 nets (slew, capacitance or
  fanout) was not traced beyond the log lines above, and which ports
  sign-off lets go without a buffer was not checked.
* TT and shift mode at SS were not analysed.
