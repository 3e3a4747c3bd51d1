Shift-path hold: chains by clock leaf, and the hold margin
==========================================================

Start: the hand-built tree of :doc:`11-clock-tree`, from the placement of
the current RTL. Hold repair in the tree stage then reported::

    [INFO RSZ-0046] Found 12663 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10880 hold buffers.

and cell area rose from 8,093.2 to 9,458.9 um2 (utilization 52.4% to
58.3%).

Diagnosis
---------

A scratch report on the tree-stage database (before repair, fast corner,
placement parasitics) sorted the hold endpoints by pin:

.. list-table::
   :header-rows: 1

   * - Slack below
     - SI pins
     - D pins
     - Other
   * - 15 ps (the repair margin)
     - 9,499
     - 2,658
     - 546
   * - 0 ps
     - 703
     - 2,181
     - 398

Most endpoints were shift paths, flop QN to the next flop's SI, which are
timed in functional mode too. The chains had been cut along a Hilbert curve
before the tree existed, so consecutive flops often sat on different clock
leaves, and such a path carries skew and the 5% clock derate on the clock
paths below their common point. Between flops of one leaf neither applies,
but a short shift path there still has less than 15 ps of hold slack.

Fixes
-----

1. ``restitch_by_leaf`` (``flow/backend_procs.tcl``), called in the tree
   stage, keeps each chain's flops and ports but orders them by clock leaf
   (the gate copy or leaf buffer that drives their clock pins), leaves along
   the Hilbert curve and flops along it within a leaf. The stage then
   reported ``restitch: 11560 of 12851 shift paths within one clock leaf``,
   and ``build/backend/reports/chains.txt`` is rewritten with the new order.
2. The hold repair margin went from 15 to 5 ps (``BACKEND_HOLD_MARGIN``).

Figures
-------

Slacks in ps, setup at SS and hold at FF; cell area without macros, fill
and taps. The two last rows ran at 12 and 7 threads respectively, from the
same placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (tree stage)
     - Cell area after the tree
     - core_clk setup / hold at global route
     - axi_clk setup / hold at global route
     - Utilization at global route
   * - chains by curve, margin 15
     - 10,880
     - 9,458.9 um2
     - not routed (stopped)
     - not routed
     - 58.3% after the tree
   * - chains by leaf, margin 15
     - 6,466
     - 9,008.4 um2
     - -23.5 / -19.9 (TNS -63.3 / -1,739.7)
     - -1.2 / +13.9
     - 56.7%
   * - chains by leaf, margin 5
     - 1,633
     - 8,515.1 um2
     - -2.2 / -25.2 (TNS -2.2 / -158.2)
     - +19.3 / +10.1
     - 54.4%

The margin-15 run's detailed route reported ``Number of violations =
22206`` after its first pass (7 min 27 s on 8 threads) and was stopped in
favour of the margin-5 run. The hold misses left at global route are
judged on global-route parasitics, where hold was repaired on placement
parasitics (the repair on routed parasitics made no progress in 16 minutes,
:doc:`09-global-route`).
