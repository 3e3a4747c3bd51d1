Shift-mode hold repair broke functional setup
=============================================

Commit ``a386130``: the ECO of :doc:`14-first-signoff` in three sessions
(functional slew and setup, functional hold at the fast corner alone,
shift-mode hold and a new route), 12 threads.

The stages reported::

    summary: 5_eco, core_clk_setup_slow -23.3/-135.5, ... eco_cells 272
    summary: 5_eco_hold, core_clk_hold_fast 8.0/0.0
    summary: 5_eco_hold, axi_clk_hold_fast 8.1/0.0
    [INFO RSZ-0032] Inserted 99 hold buffers.          (5_eco_shift)
    summary: 6_final, core_clk_setup_slow -794.3/-26241.8, core_clk_hold_fast -32.6/-4682.7, ...

A report of the final database at the slow corner alone (SPEF of the final
stage) gave the worst setup path::

    SETUP -779.0 u_axi_registers.weight[3]$_SDFFE_PP0P_/QN -> u_ld_scheduler.below_limit[2]$_SDFF_PP0_/D

with nine ``HB4xp67_ASAP7_75t_R`` delay cells (``hold13776`` to
``hold13779``, ``hold13856`` to ``hold13860``, 82 to 134 ps each at SS)
on the path. They came from the shift-mode session. In shift mode both
trees start at ``scan_clk``; the first sign-off run read -65.8 ps of shift hold on these AXI-to-core
paths (167 endpoints). That fits AXI registers clocked earlier than the core
registers in shift mode, by a tree with fewer stages; the arrivals in shift
mode were not measured apart. A session that has read only the shift SDC does not
see functional setup, and the fast-corner hold fix costs about three times
as much delay at SS.

Fix: shift-mode hold repair is off (``BACKEND_ECO_SHIFT_HOLD = 0``); the
shift session only legalizes and routes again. The shift-mode hold misses
stay open. The remedy is in the tree: the AXI tree in test mode should
start later, or the AXI-to-core paths should get a lockup stage; neither
was built.
