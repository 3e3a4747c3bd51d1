Closure by class
================

The run of record :doc:`16-signoff` ended SIGNOFF OPEN with rtl, ir, slack,
clocks and electrical failing, and the clock-tree check over on AXI
insertion (467.0 ps) and core skew (110.1 ps). This record covers the
changes made class by class and the two full back-end runs that judged
them: run A (commit ``a748a89``, sign-off in ``build/signoff/run5``) and
the final run (see the end of this page). An ECO-only variant of run A
(run B) tried the ECO changes before they were merged.

Register comparison
-------------------

Sign-off matched registers by name, and Yosys had widened the unpacked
array ``line_free`` (four 8-bit counts) into two 16-bit words. The array was
made packed (commit ``f487c04``). Run A then failed the same way on the
neighbouring array::

    fail registers: 32 of 12895 registers' next states differ from the RTL:
      u_credit_pool.header_free[1][0], ...

so ``header_free`` is packed as well (commit ``24275fb``). Which of the
two arrays Yosys widens depends on the netlist around it, so both are
packed now. Equivalence and gate-level simulation passed in run A.

Bumps and IR drop
-----------------

The bump array had been centred with the die's centre between sites, which
left two columns on the 127 um die and the south-west corner 80 um from its
nearest VSS bump. ``scripts/bumps.tcl`` now puts a column on the centre line,
which gives three columns (13.504, 63.504 and 113.504 um) and six bumps a
rail. The M8 and M9 straps already stood on a 10 um pitch aligned to the
centre, so every footprint covers two straps of its net unchanged. The
floorplan estimate now takes 78 mW, 1.25 times the power read in run 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (two columns)
     - Run A (three columns)
   * - Floorplan estimate, VSS
     - 1.58% at 50 mW
     - 1.84% at 78 mW (1.47% at 62.4 mW)
   * - Sign-off VDD
     - 2.30% at 62.4 mW
     - 1.96% at 64.3 mW
   * - Sign-off VSS
     - 2.75% at 62.4 mW (fail)
     - 2.19% at 64.3 mW

Both rails pass at the workload's power against 2.4%, so 3% holds at 1.25
times it, since the static drop scales with the current. The strap widths
were checked against the measured power in ``doc/floorplan.rst`` and kept.

Clock structure
---------------

Four changes were made in the tree stage.

* Every cell of the tree is held ``FIRM`` once legalized, and each later
  stage stops if one has moved (``check_clock_cells_held``). Run 16's hold
  ECO had moved leaf buffers.
* Clock gates are cloned by span (24 um) as well as by count (20). The
  extra copies multiplied the enable fanout: at the first try of the tree
  stage one enable drove 36 copies at 560 ps of slew and setup fell to
  -91 ps at the estimate. ``repair_design`` ahead of timing repair brought
  it to +3.8 ps.
* The divider register stays early in the core tree (on the source
  buffer's net, 65 ps), so that the AXI registers arrive with the core
  registers, and the sign-off configuration lists it under
  ``[[timing.offset]]``. ``axi_phase`` keeps its budget from the mean.
* A new stage ``4_cts_shift`` delays the divider's bypass input in shift
  mode. With the shift SDC the AXI registers arrived at 128.5 ps against
  378.9 ps for the core; four delay cells brought them to 380.2 ps.

``scan_en`` now reaches its 14,245 loads through a four-level buffer tree
(512, 32, 4 and 1 buffers and a root beside the pin), which replaced 406
buffers that placement had put on it. Its worst slew at the tree stage's
estimate was 287.8 ps against 320.

Run A's final database, by ``scripts/clock_tree.py`` on routed parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core insertion (ps)
     - Core skew (ps)
     - AXI insertion (ps)
   * - SS, run 16
     - 346.5
     - 110.1
     - 467.0
   * - SS, run A
     - 265.7 to 331.6
     - 65.9
     - 243.6 to 247.7
   * - TT, run A
     - 217.0 to 276.0
     - 59.0
     - 173.5 to 177.7
   * - FF, run A
     - 191.8 to 248.3
     - 56.5
     - 135.4 to 139.8

The clock-tree check passed at every corner. Sign-off's clock-pin slew did
not::

    fail slew/func/TT: 80.753 ps (at most 60), u_header_queue.read_entry[3]$_DFF_P_/CLK;
      54 of 12855 pins over

A report of the routed database at TT gave the drivers of every pin over
55 ps: five copies of ``u_header_queue.u_read_gate``, whose registers stand
in the fenced read channel and had spread along it to boxes of 9 x 34 to
9 x 73 um once hold repair filled the channel. The first answer, an
``ICGx8DC_ASAP7_75t_SL`` for the gates of fenced registers (commit
``1fc94dc``), made the tree worse at the tree stage's estimate::

    cts: tree core_clk_insertion_slow {50-476 ps} ... clock_pin_slew {132.2 ps}
    cts: 3742 cells added by hold repair

against 52 to 339 ps, 40.0 ps and 1,940 cells with ``ICGx5_ASAP7_75t_SL`` on
the same placement (``build/backend_try2``). That run was stopped in
detailed routing. The gates of fenced registers now keep ``ICGx5`` and
clock at most eight registers a copy (commit ``45812ba``).

Electrical
----------

The clock gates' SE pins no longer appear: the worst ``scan_en`` load is
within its limit in run A. Sign-off found 82 other pins over 0.32 ns at SS
(0.40 ns at most), on data nets whose wires the shift ECO routes again
after the ECO's slew repair, which runs on placement estimates. That
repair now keeps a 20% margin.

Hold and the ECO
----------------

Each ECO stage and the final stage are now timed in both modes at slow and
fast, one corner a session, and fail if a met class regresses
(``flow/timing_check.tcl``, ``flow/timing_compare.tcl``). In run A the
check stopped the back end at the final stage, after GDS and views::

    timing_compare: 6_final    func fast hold          8.0 ps (0) ->     -1.6 ps (2) REGRESSED
    timing_compare: FAIL 6_final lost 1 met classes

The hold ECO repairs against the routed parasitics of ``5_route``, and the
shift ECO then routes the whole design again, which moves the figures by
several ps. Sign-off read functional hold at FF of -13.6 ps at 23
endpoints, the worst from ``scan_in[7]`` to the first flop of its chain,
and in shift mode -68.4 ps from ``rst_n`` into ``u_core_reset`` and
-9.0 ps of output hold on ``s_axi_rdata``.

Run B took run A's routed database through the ECO again with the SPEF
read ahead of the SDC (as sign-off does, so that the port budgets take the
register nearest the routed mean), setup repair in the ECO, and delay
cells ahead of the reset synchronizers in shift mode. Its final stage read
shift hold at slow of -28.1 ps (from -54.4) but functional hold at fast
of -26.4 ps at 124 endpoints, again after the final route, most at the
response merger's line registers (about -8 ps) and the worst at the same
scan-input flop. The final run therefore repairs hold with 15 ps of margin,
40 ps at the 16 scan inputs' first flops, and delays shift-mode output
misses ahead of their port buffers.

Setup at SS
-----------

Run A read -34.7 ps at 29 endpoints::

    fail setup/func/SS: -0.034718 ns, _75115_/QN to
      u_line_buffer.g_word[1].u_sram.u_macro/ren_in; 29 of 28043 endpoints miss

The path is the scheduler's pick into the register files' read enable,
about 0.92 ns of logic and wire, with a late launch clock (330 ps, through
the slowest level-2 buffer at 109 ps) against an early capture clock at the
register file (275 ps). The other misses are clock-gate enables of the
scheduler's buffer gates from ``mc_req_ready`` (-20 ps), whose 500 ps port
budget leaves about 330 ps for logic and the enable's buffer tree, since a
gate's clock pin is one stage ahead of its registers. Setup repair in the
ECO (run B) left -32.9 ps after the final route.

Gate-level simulation
---------------------

Every bench run failed from an all-ones start in run A::

    ERROR [4] AXI slave ready for a write while a write response waits

at AXI edge 2, before the power-up reset reaches the AXI registers through
its synchronizer. The check now starts where the bench's under-reset check
starts (commit ``24275fb``). Runs from zeros and at random passed.

Final run
---------

The final run rebuilt the design from synthesis at commit ``639f94b``
(packed counts, the ECO changes above, eight registers a copy under the
gates of fenced registers, 10 ps of setup kept in the hold ECO) with
``make backend``, then ``make views``, and
``signoff run signoff/sigatoka.toml --record`` on the result
(``build/signoff/sigatoka``, 1,040 s on 12 threads). The stage timing had
stopped the back end once at ``5_eco_hold``, where hold repair took setup
at SS from +7.6 to -1.3 ps at one endpoint, which led to the setup margin,
and it stopped the final stage again after GDS and views::

    timing_compare: 6_final    func fast hold         11.0 ps (0) ->    -26.1 ps (47) REGRESSED
    timing_compare: 6_final    func slow setup         7.6 ps (0) ->    -24.1 ps (57) REGRESSED

The global route had left 1,182 hold misses at the fast corner (-56.3 ps),
against 16 on run A's route, and the hold ECO added 6,636 cells, against 726
in run B. Routed again around them, the design lost up to 30 ps in both
directions. Sign-off read::

    SIGNOFF FAIL sigatoka (not signed off): 25 passed; failed: rtl, ir; open: slack, clocks, electrical

rtl and ir fail only on their pending rows, under which nothing fails any
more, and the rows are removed.

.. list-table:: Final run against run 16
   :header-rows: 1

   * - Figure
     - Run 16
     - Run A
     - Final
   * - Setup at SS
     - -45.1 ps, 14 endpoints
     - -34.7 ps, 29
     - -24.1 ps, 57
   * - Functional hold at FF
     - -43.7 ps, 513
     - -13.6 ps, 23
     - -26.1 ps, 47
   * - Shift hold at FF
     - -74.2 ps, 612
     - -57.6 ps, 76
     - -26.1 ps, 48
   * - Shift output hold at FF
     - -80.3 ps, 25
     - -9.0 ps, 14
     - met
   * - Clock-pin slew at TT
     - 143.82 ps, 9 pins
     - 80.75 ps, 54 pins
     - 39.12 ps, met
   * - Port-register skew at SS
     - met
     - met
     - 50.7 ps against 50, 9 registers
   * - Slew over 0.32 ns at SS
     - 209 SE pins, 0.48 ns
     - 82 pins, 0.40 ns
     - 112 pins, 0.54 ns
   * - IR drop, VDD and VSS
     - 2.30%, 2.75%
     - 1.96%, 2.19%
     - 2.00%, 2.28%
   * - Register comparison
     - fail (line_free)
     - fail (header_free)
     - pass
   * - Gate-level simulation
     - pass
     - fail (bench check)
     - pass
   * - Core insertion and skew at SS (own check)
     - 346.5 ps, 110.1 ps
     - 331.6 ps, 65.9 ps
     - 370.8 ps, 110.3 ps
   * - AXI insertion at SS (own check)
     - 467.0 ps
     - 247.7 ps
     - 260.1 ps

The own checks on the final database (``make checks-final``): SLVT 6.59%,
utilization 48.25% at the floorplan and 59.80% final, four-state reset
check and scan flush on all 16 chains PASS, clock tree FAIL on core
insertion and skew as in the table. ``check_gds`` passed and the router
left no violation.

What limits the timing now is the ECO's last step. It routes every net
again, because an incremental global route of the touched nets stopped with
GRT-0116 (:doc:`13-routing-eco`), and the new routes undo a part of each
repair. The clock nets are routed again too, which moved the core skew
from 65.9 ps (run A) to 110.3 ps here around the 6,636 hold cells. The
next step is a metal-only ECO on the routed database that keeps the clock
wires, or a global-route stage that repairs hold to within the margin
before detailed routing, so that the ECO has little to do. Neither was run.

A second ECO round on the final route was tried after the run of record,
from a work tree that was not kept: extract the rerouted database, repair
setup and then hold on its own parasitics, and route again. OpenROAD
stopped in its first setup-repair iteration with a segmentation fault::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -40.469 | -37624.6 | -485.2 | 87 | u_axi_registers.write_response$_SDFF_PP0_/SI
    Signal 11 received

The round was not run again without the setup repair, for lack of time.

Correction
----------

The statement above that the core skew of 110.3 ps came from the clock
nets routed again around the hold cells was wrong. :doc:`18-guided-eco`
kept the clock wires as routed and still read 104.9 ps: the tree of this
run was skewed as built, by the root net's late level-2 branches.
