Release 2.0's last slew repair, the AXI divider's cells and the release run
==========================================================================

Release 2.0's fourth build (:doc:`27-release-2-0-power`, clone of
``0ae2fbc``, final stage again at ``d035306``) met every goal and failed
sign-off's slew limit at one net at SS. Its power stage had also swapped
the AXI divider's cells to RVT, which made the AXI clock later at SS with
every check passing. This record traces the slew to its cause, gives the
two changes, the builds that tried them, each on the fourth build's
database from the power stage on (a clone of ``0ae2fbc`` with its
``build/``, 12 threads on cores 0 to 11), and the
release run from a clean clone, which ended SIGNOFF PASS with
``--release``.

Where the slew came from
------------------------

Sign-off put ``u_line_buffer.read_line[169]``'s ``QN`` net (``_05419_``)
at 0.3545 ns at ``_44479_/B`` and 0.3431 ns at
``read_line[166]``'s ``SI``, against 0.32 ns. The net has three pins: the
flop in the fenced read channel at x = 68.6 um, the next flop of its
chain beside it, and the NOR2 ``_44479_`` at x = 121.4 um. Read with the
flow's own SPEF of each routed stage at SS (scratch sessions, slow corner
alone, SPEF read ahead of the SDC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slew at ``_44479_/B``
     - What the stage did to the net
   * - ``5_eco2_route``
     - 154.8 ps
     - nothing
   * - ``5_eco3``
     - (not routed)
     - sized ``read_line[166]`` from ``SDFHx1`` to ``SDFHx2`` for its own
       output net (283.0 to 172.1 ps); the legalizer moved it by 0.054 um
   * - ``5_eco3_route``
     - 354.8 ps
     - routed again, as one of the 119 nets on the sized and new cells'
       pins, over 127.5 um of wire

So the third round's slew repair itself made the miss: sizing a flop
changes every net on its pins, and the net into its scan input, routed
again on new guides among the kept guides of 52,903 other nets, took a
long detour. The rounds repair slew on the parasitics of the route before
them and nothing reads slew after the last round's route.

Changes
-------

**The power stage leaves the cells that make a generated clock**
(``flow/stage_eco_power.tcl``). The timer counts none of them as clock
cells, since ``axi_clk`` is defined on the select cell's output. The stage
now walks the fan-in of each generated clock's source pin
(``get_fanin -flat -only_cells``) and leaves those cells as they are. In
the fifth build it listed three: ``u_clock_divider.u_select``,
``u_clock_divider.divided`` and the inverter ``_66201_`` between them,
and it swapped 16,856 cells in place of 16,858.

**A last slew repair after the threshold stages** (``flow/stage_eco_slew.tcl``,
stage ``5_eco_slew``). Its first version did what the rounds do: it
extracted the routed design, sized each scan flop that drove a net over
272 ps at SS, else put a buffer at the centre of the net's farther loads,
legalized the new cells with every other cell held, and routed the
changed nets on new guides.

Fifth build: the first version (``c13fb13``)
--------------------------------------------

On the fourth build's ``5_eco_power`` database (power stage run again with
the divider's cells kept), the stage found 11 nets over 272 ps at SS. It
sized three read-line flops (``read_line[250]`` and ``[216]`` to
``SDFHx3``, ``[169]`` to ``SDFHx2``) and added eight buffers; 11 cells were
new or resized, 30 nets were routed again, and the router left no marker
(1,178 s). The final stage's new slew report put no pin over 320 ps, and
the stage-timing comparison passed (setup at SS +21.1 ps, hold at FF
+4.4 ps).

Sign-off ended ``SIGNOFF FAIL sigatoka (not signed off): 29 passed;
failed: electrical, rebuilt, record``, with eight pins over the slew limit
at SS in both modes:

.. code-block:: text

   _44447_/B                                  0.320000    0.446881   -0.126881 (VIOLATED)
   u_line_buffer.read_line[216]$_DFF_P_/SI    0.320000    0.412003   -0.092003 (VIOLATED)
   u_line_buffer.read_line[198]$_DFF_P_/QN    0.320000    0.411941   -0.091941 (VIOLATED)
   eco_5_eco_slew_slew_314127/A               0.320000    0.370083   -0.050083 (VIOLATED)
   place11119/A                               0.320000    0.369790   -0.049790 (VIOLATED)
   u_response_merger.g_line[3].data_q[173]$_DFF_P_/D    0.320000    0.352880   -0.032880 (VIOLATED)
   eco_5_eco_slew_slew_414128/A               0.320000    0.352812   -0.032812 (VIOLATED)
   u_response_merger.g_line[2].data_q[173]$_DFF_P_/D    0.320000    0.352785   -0.032785 (VIOLATED)

(``build/signoff/sigatoka/timing/func/SS/max_slew.rpt``.) The first
three are one net: the net into ``read_line[216]``'s scan input, which
the stage had sized, routed again as ``read_line[166]``'s had been in the
third round. Two of the others are inputs of the stage's own buffers,
which stayed on the driver's long wire. The other figures of that
sign-off: power 63.67 mW, cell area 8,939.1 um2, setup +21.1 ps at SS
(``mc_drs_data[133]`` to ``g_line[3].data_q[133]``), hold +4.37 ps at FF,
IR 2.31%; the slack, clocks, DRC, LVS, routing, IR, gatesim and goals
checks passed.

Three readings in that work were wrong, and are corrected here:

- The stage's own session extracted the routed design a second time after
  its route and read 44 pins over 320 ps. That session had read the
  input's SPEF earlier, and the second extraction was not read back.
- A scratch session on the saved database that ran ``extract_parasitics``
  and read slews without reading the SPEF back found no pin over 300 ps;
  the commit message of ``c13fb13`` quotes that figure, which is wrong.
  ``extract_parasitics`` does not annotate the timer's corners in these
  sessions; the flow's stages write the SPEF and read it back for that
  reason.
- The final stage's slew report read the slews right after its extraction
  in the same way, and put no pin over 320 ps. Read with
  ``6_final.spef`` read back, a scratch session put ``_44447_/B`` at
  446.9 ps, equal to sign-off's figure to 0.1 ps. The final stage now
  reads its SPEF back for each corner before it names the pins.

Second version
--------------

Each repair must change only the net that it repairs, since any other net
that it touches is routed again without a check after it. The stage now
sizes no cell and puts each buffer beside the net's driver, where it
drives the farther half of the loads (all of them for a single load) over
the long wire in the driver's place. It runs twice, ``5_eco_slew`` and
``5_eco_slew2``, each on the SPEF of the route before it, extracted in a
session of its own (the first pass reads ``5_eco3_route.spef``, since the
threshold stages change no wire; the second ``5_eco_slew.spef``), because
extraction drops the router's patches from the database in memory
(:doc:`21-vt-swap`). A pass that finds no net over 272 ps saves the
database unchanged and routes nothing.

Sixth build: the second version (``f0b496c``)
---------------------------------------------

On the same ``5_eco_power`` database (``make signoff THREADS=12`` in the
same clone with the flow files of ``f0b496c``, which reused every stage
up to ``5_eco_power``):

.. code-block:: text

   eco_slew: 11 nets over 272 ps
   eco_slew: _05419_ 354.5 ps, 1 of 2 loads behind 5_eco_slew_slew_3 beside driver u_line_buffer.read_line\[169\]$_DFF_P_, 52.5 um away at most
   nets_changed_since: 11 instances new, resized or moved, 22 nets changed
   summary: 5_eco_slew, 11 buffers added, router_violations 0
   eco_slew: 7 nets over 272 ps
   eco_slew: net1660 310.9 ps, 1 of 2 loads behind 5_eco_slew2_slew_6 beside driver input1661, 100.3 um away at most
   nets_changed_since: 7 instances new, resized or moved, 14 nets changed
   summary: 5_eco_slew2, 7 buffers added, router_violations 0
   summary: 6_final, 0 pins over 320 ps of slew
   summary: 6_final, cell_area 8940.5 um2, utilization 56.1%, router_violations 0

The passes took 1,008 and 981 s. Of the second pass's seven nets, one
(``net1660``, an input buffer's net) is the first pass's, whose nearer
load also stood 100 um away; the other six were under 272 ps on
``5_eco3_route``'s SPEF and over it on ``5_eco_slew``'s, though their
pins had not changed. The first pass's route takes every wire off and
routes every net again on its kept guides, and a buffer changes the slew
at the inputs of the cells after it; which of the two moved these six
nets was not read. The stage-timing comparison passed (setup at SS
+21.7 ps, hold at FF +4.9 ps in the flow's sessions).

Sign-off ended::

    SIGNOFF FAIL sigatoka (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

``electrical`` passed 13 of 13. ``rebuilt`` compared the work tree's
``views/``, which still held the fourth build's views, and ``record`` the
recorded figures of release 1.0 (``cell_area_um2``, ``power_mw``,
``synth_cells``); the views are now this build's (``f0b496c``), and the
recorded run writes 2.0's figures. ``goals`` passed 9 of 9:

.. list-table::
   :header-rows: 1

   * - Goal
     - Sixth build
     - Bound
     - Fourth build
   * - ``power_mw``
     - 63.689
     - at most 64.0
     - 63.67
   * - ``cell_area_um2``
     - 8,940.5
     - at most 9,400
     - 8,937.8
   * - ``setup_slack_ns``
     - 0.0217 (SS, ``u_slot_crossbar.head[10]`` to a header register's
       ``D``)
     - at least 0.0025
     - 0.0240
   * - ``hold_slack_ns``
     - 0.00487 (FF)
     - at least 0.00229
     - 0.00494
   * - ``bench_headers8_requests_per_cycle``
     - 0.798
     - at least 0.798
     - 0.798

Setup at TT +132.2 ps and FF +189.1 ps; hold at SS +25.3 ps and TT
+13.5 ps; shift-mode hold +25.3 ps at SS and +4.9 ps at FF. Power by kind:
clock 8.98 mW, registers 11.67 mW, logic 16.42 mW, register files
26.63 mW. IR drop 2.31% (VDD), port-register skew 33.8 ps, clock-pin slew
39.6 ps at TT, 51,758 placed cells.

``make checks-final`` passed every check: core clock pins at 237.4 to
280.3 ps at SS with 42.9 ps of skew (34.8 ps at TT, 30.6 ps at FF), AXI
clock pins at 262.4 to 268.1 ps at SS (303.3 to 309.0 ps in the fourth
build, whose power stage had swapped the divider's cells), SLVT 8.41%
final, utilization 47.42% at the floorplan and 56.78% final, reset
simulation, scan flush and clock slew as in the fourth build. ``make
compare`` wrote the before-and-after table of 1.1 and 2.0, which the
release notes give (:doc:`../doc/release`).

Power page
----------

``make -j3 power-report`` stopped at once on this build: the copy of the
sign-off configuration that it makes for each compared bench run looked
for the ``[power]`` table in ``signoff/sigatoka.toml``, and 2.0's
configuration takes it from ``signoff/common.toml``. ``scripts/power_config.py``
now copies the include that holds the table with the run (its
``workload`` line) beside the output and names the copy in the include
list; on a configuration with no such table it fails
(``power_config: FAIL ... has no [power] table with a workload and no
include``).

Release run
-----------

Set-up:

* a clone of main at ``f0b496c`` in a folder of its own, whose design,
  flow, constraints, views and sign-off files are the sixth build's (the
  views were copied from that build's review folder).
* ``build`` a link to a new, empty folder outside the clone; ``HOME`` a
  new, empty folder; the rest of the environment as the machine gives it.
* 15 cores, 47 GB. For its first 25 minutes the sixth build's sign-off
  and checks ran beside it, and a CI run of ``.ci/run`` (10 min 42 s) ran
  beside its ``5_eco_shift`` stage.

At 17:42 UTC::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

Every stage ran, from the macro views and synthesis on. Stage times in
seconds: synthesis 54.6, ``3_place`` 300.4, ``4_cts`` 112.8, ``5_grt``
242.7, ``5_route`` 903.0, ``5_eco_shift`` 1,057.3, ``5_eco2_route``
1,009.4, ``5_eco3_route`` 1,035.4, ``5_eco_power`` 90.0, ``5_eco_slew``
990.2, ``5_eco_slew2`` 1,001.4, ``6_final`` 76.9. The slew passes added 11
and 7 buffers, as in the sixth build, and the final stage named no pin
over 320 ps. The recorded sign-off ended::

    SIGNOFF PASS sigatoka: 31 passed; not applicable: antenna, levels, record

``make checks-final`` and ``make compare`` passed, and ``make signoff``
ended ``signoff: PASS, the sign-off and every check`` at 20:10 UTC. The
final database, DEF and netlist are equal byte for byte to the sixth
build's; the GDS files differ, and were not compared further. Every
figure of the sign-off report equals the sixth build's but the RTL
simulation's run time, and the before-and-after table of ``make compare``
is equal to the sixth build's. The recorded run rewrote
``runs/signoff.csv`` with 2.0's figures (power 63.6893 mW, cell area
8,940.47 um2, setup 0.021701 ns, hold 0.004865 ns, 43,145 synthesized
cells, 602,260 um of wire).

Then, in the same clone::

    signoff run signoff/sigatoka.toml --release -j 12 --out build/signoff/release-2.0

which ended at 20:22 UTC (its ``record`` check passed 22 of 22 items
against the recorded ``runs/signoff.csv``)::

    SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels

Release 2.0 is signed off. ``runs/signoff.csv`` as the recorded run wrote
it is committed after ``f0b496c``; the commits between ``f0b496c`` and it
change documents, the power page's scripts and ``runs/`` only.

Not checked
-----------

- Each slew pass routes every net again on the kept guides; after the
  first pass six nets that it had not changed were over 272 ps. The last
  pass's route is not followed by a further repair, and only the final
  stage's report and sign-off read it. The worst slew is 0.3116 ns at SS
  against 0.32.
- The final stage's slew report, now with its SPEF read back, named no pin
  in the sixth build and the release run, as sign-off found none; it was
  not run on the fifth build's database, where it would have to name the
  eight pins that sign-off found. It only reports, and gates nothing.
