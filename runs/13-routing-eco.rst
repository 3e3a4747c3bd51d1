Detailed route and the timing ECO
=================================

Commit ``24f9d3e`` with the margins of :doc:`12-hold-margin` (hold 5 ps),
12 threads on CPUs 0 to 11.

Detailed route
--------------

The router converged in 15 min 2 s of elapsed time (2 h 33 min of CPU)::

    [INFO DRT-0199]   Number of violations = 21942.
    [INFO DRT-0199]   Number of violations = 3829.
    [INFO DRT-0199]   Number of violations = 2979.
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The earlier design (:doc:`10-detailed-route`, first tree, 60.4% utilization
at global route) stood at 2,844 after three passes of about 9 minutes each.

Extracted timing of the routed database
---------------------------------------

``flow/stage_eco.tcl`` extracts the routed wires with OpenRCX and the
platform's rules, then reports::

    summary: 5_route, core_clk_setup_slow 174.9/0.0, core_clk_hold_fast -27.5/-12424.3,
      axi_clk_setup_slow 161.4/0.0, axi_clk_hold_fast -39.2/-138.4

Setup gained about 200 ps over the global-route estimate: the clock tree
was timed with M5 wires (``set_wire_rc -clock -layer M5``), and on the
extracted wires every core register's clock arrives between 150 and 175 ps
at SS, against about 275 ps estimated. The hold misses at FF, sorted by
endpoint on a scratch report: 513 D pins, 322 others (register-file write
data, ``wdata_in``, up to -27.5 ps) and 8 SI pins; the worst is
``scan_in[3]`` into the first flop of the AXI chain (-39.2 ps), since the
AXI registers now arrive about 50 ps after the core registers.

ECO
---

The first ECO script followed the incremental recipe: ``global_route
-start_incremental``, hold repair, legalization of the changed cells,
``global_route -end_incremental``. The repair made 162 changes and the
incremental route stopped::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _06206_. ...
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now repairs on the extracted parasitics without incremental
routing, legalizes only new and resized cells (all others locked), takes
every signal wire off and routes the design again: a fresh global route
with the global-route stage's layers and adjustments, antenna repair and a
full detailed route. The hold repair, with a margin of 8 ps for the change
of wires, reported::

    [INFO RSZ-0046] Found 1106 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -39.174 | -12562.658 | u_axi_registers.read_address[5]$_DFF_P_/SI
    final |      61 |       0 |            0 |    +0.2% |  -0.083 |  -0.083 | u_line_buffer.g_word[2].u_sram.u_macro/wdata_in[62]
    eco: 207 cells added or resized
