Release 1.0 rebuilt, and the NDR packing ECO of release 1.1 in development
==========================================================================

Release 1.0 (``d2b94c7``, :doc:`21-vt-swap`) listed a functional miss: after
the link stalls behind a flit, a flit can carry two NDR while three or more
have waited. A later clean build of ``df7ecae`` also ended SIGNOFF FAIL on
the ``rebuilt`` check. This record covers the fix of the views generator
and the clean rebuild of 1.0 with it, the cause of the packing miss and its
RTL fix, and the ECO flow that carries the fix into 1.0's routed database,
which is not finished: no route of it both ended without router markers
and kept 1.0's setup at SS, and neither its sign-off nor the release run
of 1.1 was made.

Views generator and the final stage's summary
---------------------------------------------

``write_sdc`` writes one derate line for each loaded copy of a register
file's library, in an order that changes from session to session; the
shift view, written in a session with three corners, held twelve such
lines. ``flow/view_sdc.tcl`` writes them once, sorted, for both SDC views.
``make views``, run twice on run 21's final database, gave equal files for
all six reviewed views (the SDC views changed against the committed ones
only in those lines, ``cab5cc8``).

The final stage's summary read core_clk setup at SS -11.5 ps while
sign-off read +2.4. A scratch session on run 21's ``6_final.odb`` showed
why::

    order: spef-then-sdc corners=slow      core_clk slow max 2.437051
    order: spef-then-sdc corners=slow fast core_clk slow max 2.243428

The stage read the SDC ahead of the parasitics, so ``at_mean_arrival``
counted the port budgets from the unrouted mean arrival (292.3 ps there);
read after the SPEF, both corners loaded, it gives +2.2 ps, and one corner
alone sign-off's +2.4. The stage now prints area, utilization and router
markers only, and its timing is the one-corner ``6_final_timing_check``.
Rebuilt on run 21's ``5_eco_vt.odb`` with the new script, ``6_final.odb``,
its DEF and its netlist were equal byte for byte to run 21's.

Release 1.0 rebuilt from a clean clone
--------------------------------------

A clean clone of ``eef90f8`` with an empty ``build/`` and ``HOME`` ran
``make signoff THREADS=12`` from 08:49 to 11:22 UTC. It was fast-forwarded
to ``cab5cc8``, which changes only the two committed SDC views, before its
sign-off started. The back end took 1 h 50 min (detailed route 1,152 s,
the three ECO routes 1,368, 1,335 and 1,402 s), and the figures equal run
21's::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=66.622 period_ns=1 setup_slack_ns=0.002437 hold_slack_ns=0.002292 ...
    SIGNOFF PASS sigatoka: 31 passed; not applicable: frozen, antenna, levels

``make checks-final`` passed (``checks: PASS``).

Cause of the packing miss
-------------------------

Release 1.1's bench (``eco/ndr_packing.patch``, :doc:`../doc/verification`)
fails release 1.0's merger in the ``backpressure`` run::

    ERROR [239] flit offered at edge 235 carried 2 NDR, but 3 had waited 2 edges or more (ages 32 28 24)

The flit before it carried six NDR and was held at beat 1 for 32 edges;
three NDR were taken during the hold. In 1.0 a flit's count at beat 0 is
the number of unclaimed entries already in the eight-entry window
(``ndr_count = min(6, window_unclaimed)``). The held flit keeps its six
entries in the window until its beat 3, so only two more fit, and when
they shift out the room frees a cycle late, because ``window_reserved``
does not subtract ``window_shift``. The next beat 0 is formed in that
cycle and counts two. The same two lines limit a full queue after a stall
to four NDR a flit. A second case: a beat 0 formed while the link holds
the previous flit's beat 3 keeps the count of its formation.

The fix (``eco/ndr_packing.patch``, ``rtl/response_merger.sv``) frees the
window's room in the cycle in which entries shift out
(``window_held``), counts at beat 0 the entries held for the flit and up
to four still in the queue, which two reads a cycle bring into the window
by beat 3, tops up the count and the slot 14/15 codes while a formed beat 0
waits in the outbound skid, and lets ``window_unclaimed`` subtract at beat
3. It adds no register and changes no port. With release 1.1's bench,
``signoff run --only design,bench`` passes 16 of 16 items on the patched
merger and fails the ``backpressure`` run with 40 errors on a merger
without the top-up (``ERROR [760] flit offered at edge 756 carried 1 NDR,
but 3 had waited 2 edges or more``). ``make verify-eco`` passed design,
bench, coverage (100% of lines, 99.3% of branches) and mutants (29 of 30,
20 of 20).

The ECO flow
------------

``make eco`` (``eco/eco.mk``) applies the patch to a copy of the sources,
synthesizes it with 1.0's settings (47,041 cells against 46,689), and
compares the two netlists endpoint by endpoint
(``eco/find_changed_endpoints.py``)::

    endpoints: 16137 endpoints compared, 1224 differ in form (69378 canonical nodes, 10.5 s)
    endpoints: SAT proof over the whole miter holds for 1201 endpoints (attempt 5)
    endpoints: 6 endpoints that equiv_simple passed differ in the whole-miter SAT proof
    endpoints: 1201 of them proved equal by Yosys, 23 changed (444.2 s)

Yosys's ``equiv_simple`` alone had passed ``ndr_read_pointer[2]`` to
``[7]``, and sign-off's ``equiv`` check on the first ECO database failed
them (``6 of 12855 registers' next states differ``); the finder now keeps
a pass only where a SAT proof over the whole miter holds. The 23 changed
endpoints are 21 register D pins (``ndr_read_pointer``, ``ndr_arrivals``,
``window_unclaimed``, ``flit_ndr_count``, bits 26 and 28 of
``link_tx_data`` and ``spare_data``) and the read enables of both NDR
register files. ``eco/stage_eco_cones.tcl`` builds their cones (270 cells)
in a copy of 1.0's final database, sweeps the dead gates and places the
new cells with every other cell locked. On the buffer stage's database,
sign-off's ``equiv`` (6 of 6), ``structure`` (7 of 7) and ``placement``
(4 of 4) checks passed, with a scratch configuration made from
``signoff/sigatoka_eco1.toml`` with ``files.odb`` set to that database and
without its ``[frozen]`` table, goals and views; they passed again
on the cones of the last trials (equal gates reused, eight register
leaves buffered at ``ECO_LEAF_DISTANCE_UM=20``).

``eco/stage_route.py`` routes the changed nets with every other net held
as a special net with its wire's shapes, and copies the new wires into a
fresh read of the input, so that the other nets keep their wires exactly.
Its trials on the dev build (a copy of run 21's build, whose databases
equal those of the clean rebuild above):

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Router markers
     - Setup at SS after the route (flow extraction)
   * - Changed nets only
     - 364
     - 32 after 15 of 30 iterations (stopped)
     - not timed
   * - With the 871 held nets that cross the new cells' pins on M1 to M3
     - 1,235
     - 0 (1,043 s)
     - -21.6 ps, ``u_core_reset.sync_n`` to
       ``u_ld_scheduler.below_limit[3]``; -1.2 ps at the head gate copies
   * - Clock nets held, leaves from buffered copies
     - 1,206
     - 0 (720 s)
     - -22.7 ps at the same reset path; -18.3 ps inside the ECO
       (``window_shift[1]`` to ``ndr_read_pointer[7]``); -1.3 ps at the
       head gate copies
   * - Equal database gates reused (30), far register leaves buffered (9)
     - 1,430
     - 11 after 30 iterations
     - not timed
   * - Also release 1.0's near-critical nets and the 4,331 nets within
       1 um of them held
     - 1,312
     - 2 after 30 iterations
     - not timed
   * - Also one of those neighbours routed again, from a marker
     - 1,313
     - 1 after 30 iterations: a short on M2 at (93.60, 44.15) um between
       ``eco1_leaf_3_net`` and ``u_response_merger.beat_low[10]``
     - not timed
   * - Leaves buffered only beyond 20 um (8 buffers)
     - 1,292
     - 2 after 30 iterations: shorts on M2 at (93.5 to 93.7, 44.15) um
       between ``u_response_merger.beat_low[10]`` and two routed nets
     - not timed

The causes read from those trials: the core reset synchronizer's output
net took two new gates about 20 um away and grew from 0.25 to 6.1 fF,
which slowed every reset path; eleven clock-tree nets had been routed
again in the second trial; and in the third the nets of the head gate
path were not routed, but their capacitance grew with the new neighbours
(``u_ld_scheduler.u_head_gate.enable`` 11.34 to 12.10 fF,
``net2193`` 19.95 to 20.41 fF), which moved that path by 3.7 ps. The ECO's
own paths need the repair stages (``eco/stage_repair.tcl``), which were not
reached.

The last three trials keep the scheduler's near-critical nets (the nine
nets of 1.0's setup paths within 30 ps at SS, all on the ``mc_req_ready``
paths to the head gate copies, ``eco/critical_nets.tcl``) and their
neighbours held, but the router then left markers where two of the new
leaf buffers stand beside their registers in a dense spot at the east
side, so none of them reached the timing check; with the leaves buffered
only beyond 20 um the markers stayed at the same spot. Each trial took 13 to 25
minutes at 12 threads, most of it pin access and the stubborn-tile
iterations of the detailed router.

A separate trial of the special-net route, on a test case of 119 nets in
a copy of run 21's database (100 nets of ``u_response_merger`` registers
and the nets of six moved gates), ended with 0 router markers but failed
sign-off's ``routing`` check with 34 corner-spacing violations on M2 and
M3, each between a routed net and a held one: the detailed router does not
check corner spacing against special shapes. So a route of
``eco/stage_route.py`` without markers is not yet a clean route. Another
method passed on the same case: keep every other net's wire as a regular
wire with its guides taken off (the detailed router then leaves it alone),
route the listed nets globally with the kept wires taken out of the
capacity and in detail, and copy their wires into a fresh read of the
input. It ended with 0 markers, every other net's wire unchanged (all
127,105 other instances and nets compared as text), and ``PASS routing 5
of 5 items`` in sign-off, but took 75 minutes at three threads, 32 of them
in a pin access that used one thread. It was not put into the flow.

What was not done
-----------------

No ECO route of the current scripts ended without markers, and none that
did kept 1.0's setup at SS, so the repair, final, GDS and views stages of
release 1.1, its sign-off (``signoff/sigatoka_eco1.toml``, with its
``[frozen]`` table and goals), ``make checks-eco``, ``views/1.1/`` and the
release run were not made. The next steps are to move the route stage to
the method that kept regular wires (the special-net route's clean results
can still break corner spacing), to legalize the leaf buffers away from
the dense spot (or let the marker release reach a
routed net's neighbours on both sides), time the first route without
markers, and then let the repair stages size the ECO's own cells, whose
read-pointer paths missed by 18.3 ps in the third trial.

All trials ran on a copy of run 21's build in the work tree (not
a clean clone), whose 1.0 databases equal the clean rebuild's. ``make ci``
(``.ci/run`` with an empty ``HOME``, on a clean clone of ``2305c9b``)
passed, with ``make verify-eco`` among its steps.

Later
-----

The route stage moved to the method that keeps regular wires, and the
ECO's route was finished, signed off and released in
:doc:`23-release-1-1`.
