Global route and repair on routed parasitics
============================================

The stock capacity adjustment of 0.25 on M2 to M7 routed the clock-tree
database without overflow at the first try, so no layer was changed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              490532        175261           35.73%             0 /  0 /  0
    M3              699152        343322           49.11%             0 /  0 /  0
    M4              538854        153983           28.58%             0 /  0 /  0
    M5              549446        130870           23.82%             0 /  0 /  0
    M6              391075        128954           32.97%             0 /  0 /  0
    M7              396187         17100            4.32%             0 /  0 /  0
    Total          3065246        949490           30.98%             0 /  0 /  0

Cause of the first repair's stall. On routed parasitics, setup repair took
under a minute, but hold repair found 2,764 endpoints and printed no
progress in 16 minutes, inside ``global_route -start_incremental`` and again
outside it. Both runs were stopped. The resizer routes every changed net
again at once on routed parasitics. The same database on placement
parasitics showed 1,609 hold endpoints, most of them made by the
legalization after the tree-stage repair, which had also moved the clock
buffers.

Fix. ``flow/stage_grt.tcl`` repairs setup on routed parasitics and hold on
placement parasitics, holds every clock buffer as FIRM while the repairs
are legalized, and routes the whole design again.

.. list-table:: Slack in ps (WNS / TNS)
   :header-rows: 1

   * - Clock and check
     - First route
     - After the fix
   * - ``core_clk`` setup, slow
     - -51.1 / -852.0
     - -36.0 / -179.3
   * - ``core_clk`` hold, fast
     - -167.6 / -53,633.6
     - -28.8 / -2,083.3
   * - ``axi_clk`` setup, slow
     - -65.8 / -599.3
     - -32.3 / -104.5
   * - ``axi_clk`` hold, fast
     - -163.7 / -204.9
     - -154.9 / -184.6
   * - overflow
     - 0
     - 0
   * - cell area (um2)
     - 9,703.2
     - 9,932.8

The worst ``axi_clk`` hold path starts at ``scan_in[3]``, the head of the AXI
chain. The port is timed to ``core_clk`` and the flop to ``axi_clk``, whose
latency in a two-corner session carries the slow corner's path to the
divider at the fast corner too, so sign-off, which times one corner at a
time, has to show whether it is real. Timing is still missed after the
global-route repair, and detailed routing was started on this database
because the overflow was zero and the misses were small against the clock
tree's.
