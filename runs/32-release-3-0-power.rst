Release 3.0: power back under its goal
======================================

Release 3.0's second build (:doc:`31-release-3-0`) met every limit and
goal but power, 64.31 mW at the workload against at most 64.0. This record
gives the cause, the two flow changes that removed it, a third build whose
power stage slowed the AXI clock tree, and the fourth build, whose
sign-off passed. Both builds ran in the work tree on run 31's build folder,
12 threads on cores 0 to 11, from the first stage whose inputs had changed.

Cause
-----

The second ECO round's route stage repairs hold at FF before it routes
the nets that the round changed. In run 31 it timed those nets on the
placement estimate, after the first build had lost 1.2 ps of hold to a
flop whose new route dropped a 23 fF detour. On run 31's ``5_eco2``
database, scratch sessions ran the stage's repair with four choices of
parasitics for the 591 changed nets (377 of them with a routed wire):

.. list-table::
   :header-rows: 1

   * - Nets on the placement estimate
     - Endpoints within 15 ps at FF
     - Under 0 ps
     - Delay cells added
   * - none (old wires, as in the first build)
     - 4,929
     - 0
     - 87
   * - every changed net (run 31)
     - 5,530
     - 391
     - 1,330
   * - changed signal nets, clock nets on their wires
     - 5,536
     - 385
     - 1,298
   * - nets whose driver is new, resized or moved
     - 5,322
     - 327
     - 1,039

The worst endpoints sit behind read-line flops that the round sized for
slew. Their ``QN`` nets run long detours, and the estimate drops them::

    u_line_buffer.read_line[469]/QN  estimate 1.1 fF, old wire 30.4 fF, new route (run 31) 25.0 fF

Most such nets keep their detour when routed again, so the old wire is the
better guess, and the estimate asked for about 1,240 delay cells that the
route did not need. Sign-off's instance power gave the 1,330 cells
0.346 mW.

The same instance power showed the SLVT cells outside the clock tree at
4.4 mW of the standard cells' 37.9 mW. The power stage gave only LVT cells
their RVT twins, and the kit's TT tables give an SLVT cell one and a half
to three times its RVT twin's internal power. On run 31's ``5_eco_vt`` a
scratch run of the stage with SLVT candidates swapped 1,854 of them, and
those swaps on run 31's final netlist, with sign-off's TT parasitics and
the workload's activity, gave 0.23 mW less.

Changes
-------

**Hold check on the new route** (``flow/stage_eco_round_route.tcl``,
``repair_routed_hold`` in ``flow/eco_round_procs.tcl``). The repair before
the route times changed nets on their old wires again. After the route the
stage saves its database, extracts the new route, and gives every core_clk
endpoint under 4 ps at FF (``BACKEND_ECO_ROUTE_HOLD_FLOOR``) delay cells
up to the usual margin. Only where it added cells does it route again.

**SLVT cells in the power stage** (``flow/stage_eco_power.tcl``). SLVT
cells take their RVT twin in the same tiers of slack, with the same
put-back of every endpoint under a floor. The setup swap's SLVT cells sit
on paths under its 15 ps margin, below every tier.

Third build
-----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``46ffcb8`` ran from
``5_eco2``. The second round's route left the first build's miss, and
the check after it mended it::

    repair_routed_hold: u_ld_scheduler.g_entry\[3\].stored\[468\]$_DFF_P_/D -1.2 ps
    repair_routed_hold: 10 core_clk endpoints and 0 ports under 4 ps of hold at the fast corner on the new route
    summary: 5_eco2_route, 20 delay cells after the route, core_clk_hold_fast 4.5/0.0
    timing_compare: 5_eco2_route func fast hold          2.1 ps (0) ->      4.2 ps (0) ok

The round added 87 and 20 delay cells, the third round 54, and its check
found no endpoint under the floor. Sign-off read 63.721 mW, but the flow's
final timing check stopped ``make signoff``::

    timing_compare: 6_final    shift slow hold        16.9 ps (0) ->     -1.0 ps (1) REGRESSED

The path runs from ``s_axi_awaddr[11]`` to ``u_axi_registers.write_address[9]``.
The power stage had swapped the AXI tree's nine ``BUFx16f`` buffers from
SLVT to RVT, and the capture clock came 41 ps later at SS (383.4 to
424.4 ps in shift mode). The timer in the stage's session marks no pin of
the generated AXI clock's tree as a clock pin, so the stage's exclusion of
clock cells missed them, and with only LVT candidates it had never mattered.
Sign-off read +2.8 ps on the same path, its worst hold.

**Fix.** The stage also leaves every driver of a net whose type is
``CLOCK`` in the database, 1,556 cells with those whose pins the timer
marks. This keeps the scan clock's port
buffer too, which earlier builds had swapped from LVT.

Fourth build
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``5758936`` ran from
``5_eco_power``, with the bench cases of ``eco/bench_cases.patch`` in the
sources (no RTL change, synthesis not rerun). Stage times in seconds:
``5_eco_power`` 114, ``5_eco_slew`` 1,145, ``5_eco_slew2`` 1,065,
``6_final`` 81. From the log::

    eco_power: after, 18736 cells swapped to RVT, setup at slow 20.1 ps (was 22.0), hold at fast 4.8 ps (was 4.6)
    timing_compare: 6_final    shift slow hold        16.9 ps (0) ->     26.2 ps (0) ok
    timing_compare: PASS 6_final
    FAIL  goals        9 of 10 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row sigatoka:goals:power_mw: remove the row

Power was 63.736 mW. The pending row was removed, and ``make
checks-final`` and ``make compare`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build (run 31)
     - Fourth build
   * - Power at the workload (mW)
     - 64.31
     - 63.74
   * - Combinational / registers / clock / register files (mW)
     - 17.05 / 11.64 / 8.93 / 26.68
     - 16.49 / 11.64 / 8.93 / 26.68
   * - Setup at SS / TT / FF (ps)
     - +21.9 / +121.9 / +174.5
     - +16.6 / +126.5 / +179.2
   * - Hold at SS / TT / FF, both modes (ps)
     - +25.8 / +13.2 / +4.5
     - +26.2 / +13.1 / +4.4
   * - Cell area (um2)
     - 9,061.0
     - 8,969.4
   * - Placed cells
     - 53,708
     - 52,464
   * - Delay cells of the second and third rounds
     - 1,330 and 70
     - 107 and 54
   * - Cells swapped to RVT by the power stage
     - 17,120
     - 18,736
   * - SLVT share, final
     - 7.75%
     - 4.44%
   * - IR drop VDD / VSS
     - 1.69% / 2.13%
     - 1.68% / 2.12%
   * - Worst slew at SS (ns)
     - 0.2739
     - 0.3001
   * - Core clock pins at SS (ps), skew
     - 253.6 to 314.9, 61.3
     - 254.3 to 317.9, 63.6
   * - AXI clock pins at SS (ps)
     - 265.7 to 270.5
     - 266.0 to 270.5

Setup at SS fell by 5.3 ps, on ``u_ld_scheduler.head_select[9]`` to
``mc_req_data[135]``, because the power stage may take the worst setup
down to its 20 ps floor. The worst slew rose to 0.3001 ns at
``u_line_assembler.line_write_data[364]/D``, within 0.32.
With the row removed, ``signoff run signoff/sigatoka.toml --release`` at
``e50c03b`` on this build ended::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels

Not run: a release run from a clean clone.
