Threshold-voltage swap after the last route, and the third release run
=====================================================================

Run 20 (:doc:`20-read-enable`) ended SIGNOFF OPEN on one class: setup at
SS -7.8 ps at seven copies of ``u_ld_scheduler.u_head_gate`` from
``mc_req_ready``. The same class of path had missed by 2.0 to 7.8 ps in
runs 18d, 19 and 20, each time after an ECO round had repaired it on
routed parasitics and the round's own route had taken 10 to 37 ps back.
This record gives the fix, a stage after the last route that changes no
wire, its two trials on run 20's databases, and the release run that
built the design with it from a clean clone.

Diagnosis
---------

Sign-off's path (run 20, ``func/SS/setup.rpt``) to
``u_ld_scheduler.u_head_gate.u_icg_clone_37/ENA``, cells and flavours as
built::

    mc_req_ready (in)                          0.7975  budget 500 ps from 292.3
    input2194/Y   (BUFx4f_ASAP7_75t_SL)        0.8241
    _65469_/Y     (AO21x2_ASAP7_75t_SL)        0.8904
    place8368/Y   (BUFx3_ASAP7_75t_L)          0.9184
    place8367/Y   (BUFx2_ASAP7_75t_L)          0.9472
    _75291_/Y     (OA21x2_ASAP7_75t_SL)        0.9865
    wire11087/Y   (BUFx12f_ASAP7_75t_SL)       1.0241
    wire11086/Y   (BUFx16f_ASAP7_75t_SL)       1.0730
    wire11085/Y   (BUFx16f_ASAP7_75t_SL)       1.1164
    ENA           (ICGx5_ASAP7_75t_SL)         1.1483  required 1.1405, slack -0.0078

Two of the eight cells are LVT placement buffers; the rest are SLVT
already. Any change of a cell's size moves pins and needs a route, and
each route of the rounds had moved this path. A change of threshold
voltage does not: a scratch Python script compared the three cell LEFs of the kit,
macro by macro with the flavour suffix taken off, and found that every
one of the 212 LVT and 212 RVT cells that has an SLVT twin differs from it
only in the names of the threshold implant layers of its obstruction
(``LVTN``/``LVTP`` against ``SLVTN``/``SLVTP``): outline, pins and metal
obstructions are equal, so a swap keeps every wire valid.

Probe
-----

A scratch session on run 20's ``6_final`` with its SPEF, both corners
loaded, took each cell on a path under 15 ps of setup at SS and gave it
its SLVT twin where its worst hold path at FF kept 10 ps
(``replace_cell``; a first version that called the database's
``swapMaster`` while walking the path objects stopped with a segmentation
fault in its first round, whose cause was not looked into further)::

    probe: before setup slow -8.016809 hold fast 2.291695
    probe: round 0 19 endpoints under 15 ps
    probe: round 0 swapped 3; setup slow 2.243428 hold fast 2.291695
    probe: round 1 8 endpoints under 15 ps
    probe: round 1 swapped 0; setup slow 2.243428 hold fast 2.291695
    probe: swap place8368 BUFx3_ASAP7_75t_L hold 43.252178
    probe: swap place8367 BUFx2_ASAP7_75t_L hold 42.019306
    probe: swap clone19041 BUFx8_ASAP7_75t_R hold 179.711472

Fix
---

A back-end stage ``5_eco_vt`` (``flow/stage_eco_vt.tcl``, commit
``df730b3``) between ``5_eco3_route`` and ``6_final`` does the same on
the routed database: up to four rounds, each over every endpoint under
``BACKEND_ECO_VT_SETUP_MARGIN`` (15 ps) at SS, swapping a cell only where
its hold paths at FF keep ``BACKEND_ECO_VT_HOLD_GUARD`` (10 ps). It writes
the swaps to ``build/backend/reports/5_eco_vt_swaps.txt`` and fails if
hold at FF went from met to missed or if setup at SS got worse. The
final stage loads its database.

First trial
-----------

The clone of run 20 was fast-forwarded to ``df730b3``
and ``make backend-gds backend-views views`` rebuilt ``5_eco_vt``,
``6_final``, the GDS and the views (nothing before them). The stage read
as the probe had (-8.0 to +2.2 ps at SS, hold +2.3 ps at FF unchanged,
three cells). The three Liberty views changed only in the
``mc_req_ready`` setup and hold arcs (setup 142.6 to 128.0 ps at SS on
the rising edge); they were committed at ``2b438ed``.

A sign-off of that database (``signoff run -j 8 --out
build/signoff/preview21``) failed ``lvs``, ``drc`` and ``routing``::

    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 6.435 um, on M2 at 13.116 49.797 um, ...
    fail rules/Min_Area/M2: 13124 in .../routing/violations.txt: ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

and ``slack`` only on its pending row (``nothing fails under the pending
row sigatoka:slack: remove the row``). None of the nine points lies at a
swapped cell (``place8367`` and ``place8368`` stand at 94, 43 um,
``clone19041`` at 119, 132 um). The stage had extracted the routed
design in its own session and then saved that database, and extraction
drops the detailed router's patches; the final stage writes its database
and DEF before it extracts for that reason.

Second trial
------------

Commit ``f4ddede`` extracts ``5_eco3_route`` in a session that saves
nothing (``flow/extract_spef.tcl``, ``build/backend/reports/5_eco3_route.spef``)
and the swap stage reads that SPEF. Rebuilt the same way, the stage read
the same figures and swapped the same three cells; the views equalled
the committed ones. ``signoff run --only lvs,slack,rebuilt`` then read::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 70 s
    FAIL  slack        36 of 37 items passed, 115 s
            fail pending/*: nothing fails under the pending row sigatoka:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.002437 hold_slack_ns=0.002292

The pending row was removed (``d2b94c7``), and a full sign-off of that
database with the empty pending list (``--out build/signoff/preview21c``,
3 threads beside the release run) read:

::

    SIGNOFF PASS sigatoka: 31 passed; not applicable: frozen, antenna, levels

with setup at SS +2.4 ps (``setup_slack_ns=0.002437``), hold +2.3 ps,
DRC, LVS and routing passing, and ``record`` 22 of 22 against run 20's
figures. This was a preview on a database built partly from older
commits; the release run below rebuilt everything from a clean clone.

Release run
-----------

A clean clone of ``d2b94c7`` (the swap stage, its extraction session,
the committed views and the empty pending list) in a folder of its own,
with ``build/`` a link to an empty folder and an empty ``HOME``: ``make
signoff THREADS=12 SIGNOFF_FLAGS=--record`` started at 02:44 UTC. Every
back-end database up to ``5_eco3`` was compared with run 20's as it was
written, and each was byte for byte the same (``md5sum``; ``3_place``,
``3_chains``, ``4_cts``, ``4_cts_shift``, ``5_grt``, ``5_route``,
``5_eco``, ``5_eco_hold``, ``5_eco_shift``, ``5_eco2``, ``5_eco2_route``
and ``5_eco3``, and the floorplan databases before them). The synthesis
netlist differs from run 20's only in the clone's path in the ``src``
attributes. The swap stage read::

    eco_vt: before, setup at slow -8.0 ps, hold at fast 2.3 ps
    eco_vt: round 1, 19 endpoints under 15 ps, 3 cells swapped, setup at slow 2.2 ps
    eco_vt: round 2, 8 endpoints under 15 ps, 0 cells swapped, setup at slow 2.2 ps
    eco_vt: after, 3 cells swapped, setup at slow 2.2 ps (was -8.0), hold at fast 2.3 ps (was 2.3)

and the final stage's comparison against the second round's routed
result passed::

    timing_compare: 6_final    func slow setup         5.8 ps (0) ->      2.4 ps (0) ok
    timing_compare: 6_final    func fast hold          7.6 ps (0) ->      2.3 ps (0) ok
    timing_compare: 6_final    shift fast hold         7.6 ps (0) ->      2.3 ps (0) ok
    timing_compare: 6_final    shift slow hold        23.3 ps (0) ->     22.7 ps (0) ok
    timing_compare: PASS 6_final

The back end reached GDS and views at about 04:40 (detailed route
1,025 s; the shift ECO's route 1,199 s; the rounds' routes 1,192 and
1,179 s; the swap stage 57 s). The recorded sign-off (in the clone's
``build/signoff/sigatoka``) ended::

    SIGNOFF PASS sigatoka: 30 passed; not applicable: frozen, antenna, levels, record

Setup at SS +2.4 ps (``mc_req_ready`` to
``u_ld_scheduler.u_head_gate.u_icg_clone_37/ENA``), +95.2 ps at TT and
+141.9 ps at FF; hold +29.7, +20.9 and +2.3 ps in functional mode and
+15.8, +16.9 and +2.3 ps in shift mode at SS, TT and FF; port-register
skew 32.1, 28.7 and 27.3 ps; clock-pin slew 40.1 ps at TT; slew at most
0.280 ns; IR drop VDD 1.77% (12.4 mV) and VSS 2.30% (16.1 mV) at
66.6 mW; 6 of 6 views equal to the build; mutants 29 of 30 and 20 of 20;
coverage 100% of lines and 99.7% of branches; gate-level simulation 24 of
24. ``runs/signoff.csv`` comes from this run (``c3823c8``). ``make
checks-final`` passed every check at 05:06: SLVT 6.32% final (8.55%
synthesized), utilization 48.19% and 59.48%, the reset check, the scan
flush of all 16 chains, and the clock tree::

    clock_tree: SS     core_clk   12791     28    245.6    320.6    350     74.9     80
    clock_tree: TT     core_clk   12791     28    196.7    259.5    350     62.8     80
    clock_tree: FF     core_clk   12791     28    171.1    227.5    350     56.4     80
    clock_tree: SS     axi_clk      105      0    255.0    262.1    420      7.1     80

The clone was fast-forwarded to ``c3823c8``, which adds only
``runs/signoff.csv``, and ``signoff run signoff/sigatoka.toml --release
-j 10 --out build/signoff/release`` ended::

    SIGNOFF PASS sigatoka: 31 passed; not applicable: frozen, antenna, levels

The same path in the release run's ``func/SS/setup.rpt``, with the two
swapped buffers 4.7 and 5.2 ps faster and the enable 10.2 ps earlier::

    place8368/Y   (BUFx3_ASAP7_75t_SL)         0.9138
    place8367/Y   (BUFx2_ASAP7_75t_SL)         0.9373
    _75291_/Y     (OA21x2_ASAP7_75t_SL)        0.9762
    wire11085/Y   (BUFx16f_ASAP7_75t_SL)       1.1062
    ENA           (ICGx5_ASAP7_75t_SL)         1.1381  required 1.1405, slack 0.0024

Remaining margin
----------------

Setup at SS is met by 2.4 ps at the head gate's copies. Every cell left
on those paths is SLVT, so the swap stage has nothing more to give there;
a design change that moves this class of path (fewer gate copies beside
the ``mc_req_ready`` pin, or a data-path hold of the head entry) is still
the way to more margin, and was not tried. Hold at FF is met by 2.3 ps
(``line_write_data[299]`` to a register file's ``wdata_in[43]``), as in
run 20.
