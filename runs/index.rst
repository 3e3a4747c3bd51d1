Runs
====

Each row is a run that reached the stage named. Slacks are in ps at the
slow corner for setup and the fast corner for hold, on ``core_clk`` unless
named. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`01-synthesis-size`
     - ``afe967a``
     - synthesis (LD_COUNT 4 and 8)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,942.8 and 7,320.2
   * - :doc:`04-placement-timing`
     - ``d8130e2`` work tree
     - global placement
     - +12.1
     - 0
     - \-
     - \-
     - \-
     - 6,935.9 synthesized
   * - :doc:`05-floorplan-ir`
     - ``afe967a``
     - floorplan with grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - CI on a clean clone
     - ``2c19a8c``
     - global placement
     - +12.1
     - 0
     - \-
     - \-
     - \-
     - 6,935.9 synthesized
   * - :doc:`07-scan-chains`
     - ``b339152``
     - scan chains, legalized
     - +0.1
     - 0
     - -9.9
     - \-
     - \-
     - 8,061.2
   * - :doc:`08-clock-tree`
     - ``b339152``
     - clock tree with repair
     - +5.9
     - 0
     - -89.2
     - \-
     - \-
     - 9,703.2
   * - :doc:`09-global-route`
     - ``b339152``
     - global route with repair
     - -36.0
     - -179.3
     - -28.8
     - 0
     - \-
     - 9,932.8
   * - :doc:`10-detailed-route`
     - ``b339152``
     - detailed route, stopped in iteration 3
     - \-
     - \-
     - \-
     - 0
     - 2,844 after iteration 2
     - 9,932.8
   * - :doc:`11-clock-tree`
     - ``24f9d3e``
     - clock tree trials, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`12-hold-margin`
     - ``24f9d3e``
     - global route with repair (hold margin 5)
     - -24.2
     - -148.4
     - -16.0
     - 0
     - \-
     - 8,557.2
   * - :doc:`13-routing-eco`
     - ``24f9d3e``
     - detailed route
     - +174.9 (see record)
     - 0
     - -27.5
     - 0
     - 0
     - 8,557.2
   * - :doc:`14-first-signoff`
     - ``8d22d9e`` work tree
     - ECO, GDS, full sign-off
     - -10.0 (sign-off, AXI)
     - \-
     - -68.9 (sign-off)
     - 0
     - 0 (router); DRC and LVS failed
     - 8,578.3
   * - :doc:`15-shift-hold`
     - ``a386130``
     - ECO, GDS, full sign-off
     - -779.0 (sign-off)
     - -25,120
     - -32.6 (sign-off)
     - 0
     - 0; DRC and LVS passed
     - 8,702.3
   * - :doc:`16-signoff`
     - ``08add7f`` and its successor
     - ECO, GDS, views, full sign-off (run of record)
     - -45.1 (sign-off)
     - -303.9
     - -43.7 (sign-off)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,751.5
   * - :doc:`17-closure`, run A
     - ``a748a89``
     - ECO, GDS, views, full sign-off
     - -34.7 (sign-off)
     - -318.7
     - -68.4 (sign-off, shift)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,943.7
   * - :doc:`17-closure`, run B
     - ``f8e97e6`` on run A's route
     - ECO, GDS, views
     - -32.9 (stage timing)
     - \-
     - -28.1 (stage timing, shift)
     - 0
     - 0 (router)
     - \-
   * - :doc:`17-closure`, final (run of record)
     - ``639f94b``
     - ECO, GDS, views, full sign-off
     - -24.1 (sign-off)
     - -519.8
     - -26.1 (sign-off)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,630.5
   * - :doc:`18-guided-eco`, run 18a
     - work tree on ``639f94b``'s route
     - ECO with guides kept, GDS, views
     - -12.2 (stage timing)
     - \-
     - -24.6 (stage timing)
     - 0
     - 0 (router)
     - 9,630.5
   * - :doc:`18-guided-eco`, run 18b
     - work tree on ``639f94b``'s route
     - second ECO round, GDS, views
     - -15.4 (stage timing)
     - \-
     - -4.8 (stage timing)
     - 0
     - 0 (router)
     - 9,672.6
   * - :doc:`18-guided-eco`, run 18c
     - work tree on ``639f94b``'s route
     - second ECO round, GDS, views, full sign-off (not recorded)
     - -1.2 (sign-off)
     - -1.2
     - -6.1 (sign-off)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,672.7
   * - :doc:`18-guided-eco`, run 18d
     - ``6603b73`` on ``639f94b``'s route
     - three ECO rounds, GDS, views, full sign-off (run of record until run 19)
     - -2.0 (sign-off)
     - -3.9
     - -3.3 (sign-off, shift)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,699.3
   * - :doc:`19-tree-balance`, trials A and B
     - work tree on ``fd49462``
     - global route (core tree with level-3 buffers)
     - -41.0 and -20.8
     - -90.8 and -44.5
     - -8.9 and -19.1
     - 0
     - \-
     - 8,933.2 and 8,937.8
   * - :doc:`19-tree-balance`, release run (run of record)
     - clean clone of ``97f6d4d``, signed off at ``00ec5d3``
     - everything from synthesis, GDS, views, full sign-off
     - -4.2 (sign-off)
     - -12.8
     - -19.3 (sign-off, shift)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,645.8
   * - :doc:`20-read-enable`, first build
     - clean clone of ``d61af04``
     - everything from synthesis, GDS, views, full sign-off
     - +23.0 (sign-off)
     - 0
     - -4.0 (sign-off, shift, FF)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,557.5
   * - :doc:`20-read-enable`, release run (run of record until run 21)
     - first build's clone fast-forwarded to ``24127bd``, from ``5_eco_shift``; signed off at ``6ee83b1``
     - ECO stages from ``5_eco_shift``, GDS, views, full sign-off
     - -7.8 (sign-off)
     - -36.5
     - +2.3 (sign-off, FF)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,557.5
   * - :doc:`21-vt-swap`, trials
     - run 20's release clone fast-forwarded to ``df730b3`` and ``f4ddede``
     - ``5_eco_vt`` to GDS and views, sign-off
     - +2.4 (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - first trial: LVS, DRC and routing failed (router patches lost); second: SIGNOFF PASS
     - 9,557.5
   * - :doc:`21-vt-swap`, release run (run of record)
     - clean clone of ``d2b94c7``
     - everything from synthesis, GDS, views, full sign-off, ``--release``
     - +2.4 (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,557.5
   * - :doc:`22-ndr-eco`, release 1.0 rebuilt
     - clean clone of ``eef90f8``, views at ``cab5cc8``
     - everything from synthesis, GDS, views, full sign-off, own checks
     - +2.4 (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,557.5
   * - :doc:`22-ndr-eco`, ECO trials of release 1.1
     - dev build (copy of run 21's), ``327b47b`` to ``3396910`` work trees
     - ECO cones and route on 1.0's final database; no route both clean and timed
     - -22.7 to -21.6 (flow, after the route)
     - \-
     - \-
     - \-
     - 0 to 32 router markers
     - \-
   * - :doc:`23-release-1-1`, ECO route trials of release 1.1
     - dev build (copy of run 21's), ``1bb6415`` to ``94fd3b1`` work trees
     - ECO route to the ECO's final database, flow timing in both modes
     - +1.1 to +2.5 (flow, ECO's 6_final or 7_setup)
     - 0
     - +1.6 to +2.3 (flow, FF, both modes)
     - 0
     - 0 to 43 router markers; sign-off's routing check passed on the first
     - 9,568.6
   * - :doc:`23-release-1-1`, release run of release 1.1
     - clean clone at ``94fd3b1``, ``cbdd0e3`` for the ECO; ``--release`` at ``f4489fd``
     - ECO on 1.0's final database to GDS and views, both full sign-offs, own checks, ``--release``
     - +2.5 (sign-off; 1.0 +2.4)
     - 0
     - +2.3 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,568.6
   * - :doc:`24-release-1-1-empty-build`, release run of release 1.1 from an empty ``build/``
     - clean clone at ``a720f92``
     - both releases from synthesis to GDS and views, both full sign-offs, own checks, ``--release``
     - +2.5 (sign-off; 1.0 +2.4)
     - 0
     - +2.3 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,568.6
   * - :doc:`25-cell-census`, census of release 1.1's added cells, hold repair and power
     - run 24's release build, read only
     - no flow stage; four timing sessions on 1.1's final database and one on 1.0's ``5_eco``
     - +2.5 (reproduced path)
     - \-
     - +2.29 (reproduced path, FF)
     - \-
     - \-
     - 9,568.6
   * - :doc:`26-release-2-0-first-build`, release 2.0's tree-stage trials and first full builds
     - clones of ``99bc203`` to ``adbd0a9``
     - tree-stage trials; first build stopped at ``5_grt`` (DPL-0036); second build to sign-off (FAIL: electrical, rebuilt, goals on power, faults, record)
     - +17.8 (sign-off)
     - 0
     - +4.8 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,976.7
   * - :doc:`27-release-2-0-power`, release 2.0's third and fourth builds
     - clones of ``246fc3c`` and ``0ae2fbc``
     - third build to sign-off (FAIL: slack, clocks, electrical, rebuilt, goals on power, setup and hold, record); fourth build to sign-off (FAIL: electrical at one net, rebuilt, record; every goal met, 63.67 mW)
     - -59.0 (third build), +24.0 (fourth build), sign-off
     - 67 endpoints (third build), 0 (fourth build)
     - -49.2 (third build), +4.9 (fourth build), sign-off, FF
     - 0
     - 0; DRC, LVS and routing passed in both
     - 8,945.3 (third build), 8,937.8 (fourth build)
   * - :doc:`28-release-2-0-slew`, release 2.0's fifth and sixth builds
     - fourth build's clone with the flow files of ``c13fb13`` and ``f0b496c``, from ``5_eco_power``
     - fifth build to sign-off (FAIL: electrical at 8 pins, rebuilt, record); sixth build to sign-off (FAIL: rebuilt, record; every goal met, 63.69 mW)
     - +21.1 (fifth build), +21.7 (sixth build), sign-off
     - 0
     - +4.4 (fifth build), +4.9 (sixth build), sign-off, FF
     - 0
     - 0; DRC, LVS and routing passed in both
     - 8,939.1 (fifth build), 8,940.5 (sixth build)
   * - :doc:`28-release-2-0-slew`, release run of release 2.0
     - clean clone at ``f0b496c``
     - synthesis to GDS and views, recorded sign-off (PASS, 31 passed), own checks, ``--release`` (PASS, 32 passed)
     - +21.7 (sign-off)
     - 0
     - +4.9 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,940.5
   * - :doc:`29-release-2-1-eco`, first build of release 2.1
     - work tree at ``6a634c2``, on a copy of run 28's release build
     - ECO map, route (four attempts, 75 nets), final stage, views, sign-off (FAIL: frozen, goals on setup and hold, faults, record), own checks (PASS)
     - +21.681 (sign-off)
     - 0
     - +4.857 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,940.5
   * - :doc:`29-release-2-1-eco`, second build of release 2.1
     - work tree at ``cb41b9f``, on the same copy
     - ECO map, route (four attempts, 73 nets), final stage, views; stage timing only (sign-off stopped)
     - +5.2 (flow, SS)
     - 0
     - +4.9 (flow, FF)
     - 0
     - 0 router violations
     - 8,940.5
   * - :doc:`29-release-2-1-eco`, third build of release 2.1
     - work tree with the map of ``acc101d``, on the same copy
     - ECO map, route (four attempts, 65 nets), final stage, views, sign-off (FAIL: record only), recorded sign-off (PASS, 31 passed), own checks (PASS)
     - +21.701 (sign-off)
     - 0
     - +4.865 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,940.5
   * - :doc:`31-release-3-0`, first build of release 3.0
     - work tree at ``479698d``
     - synthesis to ``5_eco3``; stopped by the guard of ``5_eco2_route`` (hold at FF)
     - +15.8 (flow, SS)
     - 0
     - -1.2 (flow, FF, 5 endpoints)
     - 0
     - 0 router violations
     - 8,823.0 (``5_grt``)
   * - :doc:`31-release-3-0`, second build of release 3.0
     - work tree at ``d331adf``, from ``5_eco2``
     - ECO rounds, slew passes, GDS, views, recorded sign-off (FAIL: goals, power 64.31 mW), own checks (PASS)
     - +21.944 (sign-off)
     - 0
     - +4.494 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 9,061.0
   * - :doc:`32-release-3-0-power`, third build of release 3.0
     - work tree at ``46ffcb8``, from ``5_eco2``
     - ECO rounds with the hold check after each route, slew passes, GDS, views, recorded sign-off (FAIL: goals, the pending power row at 63.72 mW); stopped by the flow's final timing check (shift hold at SS -1.0 ps, the AXI tree swapped to RVT)
     - +16.620 (sign-off)
     - 0
     - +2.821 (sign-off, shift at SS)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,969.4
   * - :doc:`32-release-3-0-power`, fourth build of release 3.0
     - work tree at ``5758936``, from ``5_eco_power``
     - power stage, slew passes, GDS, views, recorded sign-off (FAIL only on the pending power row, which was then removed; 63.74 mW), own checks (PASS)
     - +16.620 (sign-off)
     - 0
     - +4.443 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,969.4
   * - :doc:`33-release-3-0-quiet-exit`, first build
     - work tree at ``6d52b47``, bench cases from ``c25a95c``
     - synthesis to GDS and views, recorded sign-off (FAIL: routing, 1 marker; electrical, 0.3315 ns at one pin), own checks (PASS)
     - +5.193 (sign-off)
     - 0
     - +5.856 (sign-off, FF, both modes)
     - 0
     - 1 router marker (Lef58EolKeepOut, M4)
     - 8,981.2
   * - :doc:`33-release-3-0-quiet-exit`, repair stage
     - work tree at ``db72fb8``, from ``5_eco_repeat``
     - repair stage, GDS, views, recorded sign-off (FAIL: rebuilt, views copied late), own checks (PASS), ``--release`` (PASS, 32 passed)
     - +8.638 (sign-off)
     - 0
     - +5.468 (sign-off, FF, both modes)
     - 0
     - 0; DRC, LVS and routing passed
     - 8,981.3

Read-only records: :doc:`30-vdd-worst-point` (release 2.0's worst VDD
point).

Records of runs that checked the function are :doc:`02-first-bench`,
:doc:`03-mutants` and :doc:`06-reset-xcheck`.
