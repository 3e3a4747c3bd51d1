Release 1.1: the NDR packing ECO routed, signed off and released
=================================================================

Release 1.1 carries the response merger's NDR fetch and count fix
(``eco/ndr_packing.patch``, cause and fix in :doc:`22-ndr-eco`) into
release 1.0's routed database as a functional ECO (``eco/``). This record
covers the changes to the ECO's route stage that made its route both clean
and free of timing loss against 1.0, the trials that led to them, and the
release run from a clean clone.

Route stage
-----------

``eco/stage_route.py`` routes the listed nets (the nets that the cones
and buffer stages changed) in a session on the stage's input database and
copies their wires into a fresh read of it, so that every other net keeps
its wire, guides and access points exactly. As run for release 1.1 it:

* keeps every other net's wire as a regular wire and takes its guides off,
  since the detailed router routes again every net that has a guide and
  leaves an unguided net with a wire alone. The earlier form held the other
  nets as special shapes; on a test case its router ended with no marker
  and sign-off's ``routing`` check then failed with 34 corner-spacing
  violations (:doc:`22-ndr-eco`). The stage's route of release 1.1's ECO
  in the first trial below passed that check (``PASS routing 5 of 5 items``
  with a scratch configuration whose ``files.odb`` was that route);
* keeps as they are the clock nets, release 1.0's setup nets within 30 ps
  at SS (9 nets, ``eco/critical_nets.tcl``), its hold nets within 10 ps at
  FF in each mode (7 nets), and every net within 1 um of those or of the
  clock trunks (the 31 nets down to ``core_clock_level2_*``);
* closes the global router's cells within 1 um of the near-critical and
  trunk wires, on the wire's own layer from M3 up, with obstructions that
  are taken out again ahead of the detailed route;
* routes again, with the listed nets, the held nets whose wires cross the
  new cells' pins on M1 to M3, except the kept nets above, the clock nets
  and the nets from the input ports through their port buffers;
* routes the held nets of any router marker again in the next attempt
  (three attempts), and accepts a net that the router rewired by itself
  unless it is a clock net or a near-critical net, listing it as rewired.

Trials
------

All trials ran the ECO's stages on the dev build (a copy of run 21's
build, whose 1.0 databases equal the clean rebuild's, :doc:`22-ndr-eco`),
at 12 threads. Timing is the flow's (extraction by the flow, one corner a
session), against release 1.0's own figures from the same scripts: setup
at SS +2.4 ps, hold at FF +2.3 ps in both modes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Timing after the route or at 6_final
     - Cause read from it
   * - Other wires regular and unguided, held crossing nets routed again
       (1,312 nets)
     - 1 marker after 30 passes; 0 in the second attempt (1,314 nets);
       sign-off's routing check passed
     - setup at SS +1.1 ps (head gate path)
     - ``_00970_``, a changed net, routed for 7.3 um on the track beside
       ``net2193``'s M6 wire (+0.84 fF)
   * - Global-route region adjustments beside the near-critical wires
     - the same route
     - +1.1 ps
     - ``set_global_routing_region_adjustment`` changed no capacity (the
       resource table stayed at 295,110 on M6 in a test session, where an
       obstruction took 162 off it)
   * - Obstructions for the global route beside the near-critical wires
     - 0 markers in one attempt; the router rewired 6 unlisted nets, 4 of
       them beside the near-critical nets
     - setup at SS +2.4 ps; shift hold at FF +1.6 ps
     - ``net2085`` (``mc_drs_data[55]`` to a line register), a held net
       routed again because it crossed a new cell's pin, fell from 28.2 to
       18.5 fF and its hold from beyond 30 ps to 1.6 ps
   * - Crossing nets left to the router, hold nets kept
     - 25 markers after 30 passes (351 nets), 43 in the second attempt,
       stopped
     - not timed
     - the router rarely moves a held wire off a pin
   * - Crossing nets routed again except port-input nets
     - 0 markers in one attempt, 10 nets rewired
     - setup at SS +2.0 ps; hold at FF +2.3 ps in both modes
     - the same path, 0.4 ps later: the core tree's mean arrival moved by
       2.1 ps and the head gate's clock by 1.9 ps, with
       ``core_clock_source_net`` +0.65 fF and ``core_clock_level2_4_net``
       +0.74 fF of coupling from rerouted nets
   * - Clock trunks' neighbourhood kept and kept clear too (``94fd3b1``,
       the release flow)
     - 3 markers after 30 passes (973 nets, 2,895 regions closed), 0 in the
       second attempt (976 nets); 5 nets rewired
     - setup at SS +2.5 ps; hold at FF +2.3 ps in both modes; every class
       of 1.0 kept (``eco-timing-compare``)
     - \-

The repair stage's setup repair stopped with a segmentation fault in
``makeBufferedNetGroute`` under the buffer-removal move, as the rebuffering
move had before, and runs without both now. Its hold repair at a 10 ps
margin tried to buffer a held register's output for one of release 1.0's
own endpoints (``RSZ-3009`` at ``u_response_merger.window_unclaimed[2]``,
no free load) and stopped; it runs at 0 margin, so that it mends only the
ECO's violations, and none was left to mend in the trials above.

Gate-level simulation of release 1.0
------------------------------------

Release 1.1's bench on release 1.0's netlists (a scratch configuration
made from ``signoff/sigatoka_eco1.toml`` with ``files.synth`` and
``files.odb`` set to 1.0's, ``signoff run --only design,gatesim``) fails
the ``backpressure`` run on both the synthesized and the final netlist,
with the same first error as in RTL::

    FAIL  gatesim      22 of 24 items passed, 392 s
            fail synth/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL (40 errors), after: ERROR [239] flit offered at edge 235 carried 2 NDR, but 3 had waited 2 edges or more (ages 32 28 24)
            fail final/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL (40 errors), after: ERROR [239] flit offered at edge 235 carried 2 NDR, but 3 had waited 2 edges or more (ages 32 28 24)

Sign-off of the dev build's ECO
-------------------------------

``signoff run signoff/sigatoka_eco1.toml`` on the dev build (``94fd3b1``
with the views of ``cbdd0e3``, at three threads beside the release run)
passed every check but ``record``, which has no row for ``sigatoka-eco1``
until a recorded run writes one::

    SIGNOFF FAIL sigatoka-eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Its ``frozen`` check passed 5 of 5 items (ports, pins, pin order, outline
and clock tree: 0 changes each), its goals read 249 cells added (at most
400), 142 removed (at most 200), 0 moved (at most 0) and 1,042 nets
rerouted (at most 2,000), and ``equiv`` proved 12,855 of 12,855 registers'
next states equal to the patched netlist's.

The release run's ``7_route.odb`` was equal byte for byte to the dev
build's, which was built at another path from the same inputs at the same
thread count.

Own check of the before-and-after table
---------------------------------------

``eco/compare_releases.py`` writes the table below from both sign-off
reports and both logs of the project's checks, and stops on a missing or
unparsed item. Run on release 1.0's report against a copy whose first
slack item's text was replaced, it failed as it should::

    compare_releases: FAIL unparsed slack item slack:setup/func/SS: bad text

Release run
-----------

In a clean clone of its own, whose ``build/`` (a link to a folder
outside the clone) had been started empty at 08:49 UTC for the clean
rebuild of release 1.0 at ``eef90f8``/``cab5cc8`` (:doc:`22-ndr-eco`), the
clone was fast-forwarded to ``e8721bc`` and the ECO's synthesis and
endpoint search were built there at 18:30
(``make build/eco/backend/cones.txt`` on three other cores; their netlist
and ``cones.txt`` equal the dev build's apart from the paths in comments).
It was then fast-forwarded to ``94fd3b1``, and at 18:46 UTC ran, with an
empty ``HOME``::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

A first start under ``env -i`` stopped at once, since it lacked
``FLOW_HOME`` (``flow: FAIL an input of libs is missing``), and built
nothing. During release 1.0's sign-off the clone was fast-forwarded to
``cbdd0e3``, which adds ``views/1.1/``, the layout picture and the fixed
header line of the views' make rule, so the ECO's build and sign-off ran
on ``cbdd0e3``'s files. Release 1.0's stages ran nothing again, their
inputs' content being that of the morning's clean build; its sign-off and
checks ran in full. The run ended at 20:07::

    SIGNOFF PASS sigatoka: 30 passed; not applicable: frozen, antenna, levels, record
    checks: PASS
    eco: 7_cones took 40.04 s
    eco: 7_buffer took 44.26 s
    eco: 7_route took 1679.25 s
    eco: 7_setup took 61.65 s
    eco: 7_hold took 58.50 s
    eco: 7_hold_shift took 59.18 s
    eco: 7_reroute took 31.53 s
    eco: 6_final took 61.45 s
    check_gds: PASS
    timing_compare: PASS eco
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  frozen       5 of 5 items passed, 203 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=9568.6 wire_length_um=6.0589e+05 power_mw=66.747 period_ns=1 setup_slack_ns=0.002505 hold_slack_ns=0.002292 ...
    SIGNOFF PASS sigatoka-eco1: 31 passed; not applicable: antenna, levels, record
    checks: PASS
    compare_releases: wrote .../build/eco/compare.rst, 36 slack rows, 39 figures
    signoff: PASS, both sign-offs and every check

The route ran in two attempts (3 markers after the first, 0 after the
second), routed 351 listed, 625 released and 5 router-rewired nets, and
kept 61,017. Its ``7_route.odb``, ``6_final.odb`` and final DEF were equal
byte for byte to the dev build's. The recorded figures were committed
(``f4489fd``, ``runs/signoff.csv``; release 1.0's rows unchanged), the
clone fast-forwarded to it, and at 20:09::

    signoff run signoff/sigatoka_eco1.toml --release -j 12 --out build/signoff/release-1.1

ended::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  frozen       5 of 5 items passed, 190 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sigatoka-eco1: 32 passed; not applicable: antenna, levels

at 20:24 UTC.

Frozen figures and goals
~~~~~~~~~~~~~~~~~~~~~~~~

``[frozen]`` compares the ECO's final database with release 1.0's
``6_final.odb``: ports, pins, pin order, outline and clock tree, 0 changes
each. The goals: 249 cells added (at most 400; 240 gates of the cones and
9 tie cells and leaf buffers; the buffer and repair stages added none), 142 removed (at most 200), 0 moved
(at most 0) and 1,042 nets rerouted (at most 2,000).

Before and after
~~~~~~~~~~~~~~~~

Release 1.0's sign-off and release 1.1's in the same run, and the
project's checks on each final database (``make eco-compare``).
Slacks are sign-off's, in ps; ``min_period`` and ``pulse_width`` are
margins.

.. include:: 23-release-1-1-compare.inc

The binding margins are kept: setup at SS +2.5 ps (+2.4 in 1.0) at the
head gate enables, hold at FF +2.3 ps in both modes at the same endpoint
as 1.0's. The largest losses are on paths from the core reset
synchronizer and ``rst_n``, whose nets took new loads: output setup at SS
146.6 to 137.7 ps in functional mode and 1,633.2 to 1,582.7 ps in shift
mode, far from their limits.

AXI arcs
~~~~~~~~

``views/1.1/sigatoka_slow.lib`` and ``sigatoka_fast.lib`` carry setup,
hold and clock-to-output arcs on 57 ``s_axi_*`` ports, related to ``clk``
(49 ports are unused or tied). ``python3 scripts/liberty_budgets.py
views/1.1/sigatoka_slow.lib views/1.1/sigatoka_fast.lib 270.5 191.4 248.3
140.1`` (the mean arrivals of release 1.1's sign-off) gives the AXI inputs
852.6 ps of setup margin and 35.9 ps of hold margin against the 900 ps
budget, and the AXI outputs 611.1 and 70.9 ps
(:doc:`../doc/integration`).

What was not done
-----------------

* The release run did not start from an empty ``build/``: release 1.0's
  stages and the ECO's synthesis and endpoint search were reused from the
  same clone, with equal inputs. A run from an empty ``build/`` takes
  about three and a half hours and was not made. (Later: run 24,
  :doc:`24-release-1-1-empty-build`, made it at ``a720f92`` and got the
  same databases and sign-off lines.)
* The route stage's rule for held nets that cross the new cells' pins is
  a heuristic: it reroutes them whole, which can change their delay in
  either direction. The port-input nets are excluded for hold; other nets
  rerouted so are judged only by the timing comparison and sign-off.
* Review findings R20 and R21 stay open (:doc:`../doc/design_review`).
