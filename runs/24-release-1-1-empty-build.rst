Release 1.1 from an empty build folder
======================================

Run 23 released 1.1 from a clean clone whose ``build/`` still held
release 1.0's stages and the ECO's synthesis from earlier that day
(:doc:`23-release-1-1`). This run repeats the release procedure with
nothing reused: a fresh clone, an empty ``build/`` and an empty ``HOME``.

Set-up
------

* a clone of the repository at ``a720f92``, whose design, flow,
  constraints, views and sign-off files are those of ``f4489fd`` (the
  commits between them change ``README.md``, ``doc/`` and ``runs/`` only,
  and ``runs/signoff.csv`` is not among them).
* ``build`` a link to a new, empty folder outside the clone;
  ``HOME`` a new, empty folder; the rest of the environment as the
  machine gives it.
* 15 cores, 47 GB; no other build or run used the machine during the
  run, apart from the file comparisons below.

Command and result
------------------

At 20:53 UTC::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

Every stage ran, from the macro views and synthesis on. Lines from the log (stage times in
seconds)::

    flow: synthesis took 61.85 s
    flow: 3_place took 289.96 s
    backend: 4_cts took 135.27 s
    backend: 5_grt took 297.64 s
    backend: 5_route took 1022.54 s
    backend: 5_eco_shift took 1259.53 s
    backend: 5_eco2_route took 1246.63 s
    backend: 5_eco3_route took 1297.10 s
    backend: 6_final took 57.12 s
    check_gds: PASS
    PASS  rebuilt      6 of 6 items passed, 2 s
    figures: ... cell_area_um2=9557.5 wire_length_um=6.0412e+05 power_mw=66.622 period_ns=1 setup_slack_ns=0.002437 hold_slack_ns=0.002292 ...
    SIGNOFF PASS sigatoka: 30 passed; not applicable: frozen, antenna, levels, record
    checks: PASS
    flow: synthesis took 62.67 s
    eco: endpoints took 497.25 s
    eco: 7_cones took 45.69 s
    eco: 7_buffer took 58.24 s
    eco: 7_route took 1958.64 s
    eco: 7_setup took 65.21 s
    eco: 7_hold took 58.43 s
    eco: 7_hold_shift took 64.02 s
    eco: 7_reroute took 36.17 s
    eco: 6_final took 71.98 s
    check_gds: PASS
    timing_compare: PASS eco
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 210 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=9568.6 wire_length_um=6.0589e+05 power_mw=66.747 period_ns=1 setup_slack_ns=0.002505 hold_slack_ns=0.002292 ...
    SIGNOFF PASS sigatoka-eco1: 31 passed; not applicable: antenna, levels, record
    checks: PASS
    compare_releases: wrote .../build/eco/compare.rst, 36 slack rows, 39 figures
    signoff: PASS, both sign-offs and every check

It ended at 00:29 UTC, 3 h 36 min after the start. The ECO's route ran in
two attempts, as in run 23, and ended::

    eco_route: 351 listed nets, 625 released nets and 5 rewired nets routed, 61017 kept, 0 violations

The recording left ``runs/signoff.csv`` unchanged (``git status`` of the
clone was clean), so the recorded figures of both releases equal run 21's
and run 23's. ``build/eco/compare.rst`` equalled the committed
``runs/23-release-1-1-compare.inc`` line for line. Then, at 00:33 UTC, on
the same build::

    signoff run signoff/sigatoka_eco1.toml --release -j 12 --out build/signoff/release-1.1

ended::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  frozen       5 of 5 items passed, 193 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sigatoka-eco1: 32 passed; not applicable: antenna, levels

at 00:49 UTC, with no check failed and nothing in ``signoff/pending``.

Equal results
-------------

The results were compared with run 23's build (:doc:`23-release-1-1`)
with ``cmp``:

* release 1.0: ``5_route.odb``, ``6_final.odb``, ``6_final.def`` and
  ``6_final.v`` equal byte for byte;
* release 1.1: the ECO's ``7_route.odb``, ``6_final.odb``,
  ``6_final.def`` and ``6_final.v`` equal byte for byte;
* the GDS of each release differs from run 23's in the date fields of its
  BGNLIB and BGNSTR records only: a short comparison of the record
  streams with those records left out (a throw-away script, not
  committed) gave equal digests over 10,343,541 records (1.1) and
  10,312,192 records (1.0).

Figures
-------

Equal to run 23's, which the README's target table and
:doc:`../doc/release` give: release 1.1 setup at SS +2.505 ps (1.0
+2.437 ps), hold at FF +2.292 ps in both modes, 66.747 mW (1.0
66.622 mW), cell area 9,568.6 um2. The before-and-after table is
:doc:`23-release-1-1` (its include file, equal to this run's).

What was not done
-----------------

* The run was made once, at 12 threads. A build at another thread count
  was not made; its routes need not be equal to these.
* Review findings R20 and R21 stay open (:doc:`../doc/design_review`).
