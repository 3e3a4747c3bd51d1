Releases
========

Main builds release 3.0, which passes sign-off on its build in the work
tree and has had no release run from a clean clone (Release 3.0 below).
Release 2.0, built from a clean clone of ``f0b496c``
(:doc:`../runs/28-release-2-0-slew`), is the last release with such a
run. Release 2.1, a metal-only change of 2.0, is built and signed off
on a copy of 2.0's release build, and no release run of it was made.
Releases 2.1, 2.0, 1.1 and 1.0 are rebuilt from their own commits, each in
a clone that stands in a folder of its own, as below.

Release 3.0
-----------

Release 3.0 is release 2.1's function with three faults at the ports
mended (:doc:`design_review`, R39, R40 and R20), built as a new base layer
from the patched sources in release 1.1's footprint. The mends need more
logic than the spare cells hold, so 3.0 is a new run of the whole flow,
not a metal-only change of 2.1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - What the block does now
   * - Quiet state's exit (R39)
     - The core leaves the quiet state only once every header and write
       line that it took before it became quiet has been issued, and on an
       ``mc_idle`` sample taken after the last ``mc_req_`` handshake. This
       holds for any low time of ``link_up``, one cycle included. Responses
       to those requests are discarded and never reach the restarted host,
       and the exit grants 32 and 32.
   * - AXI handshakes (R40)
     - A write or read whose valids are low at the edge of the slave's
       readies, as a master's are in its reset, is not performed and gets
       no response.
   * - DRS plan of a waiting beat 0 (R20)
     - A flit carries every DRS taken two or more edges before its beat 0
       is first offered, up to three, also when beat 0 waits behind a held
       beat 3.

Every port, pin, register and figure of the interface is release 2.1's
otherwise. The sources are ``rtl/``, ``model/`` and ``tb/`` with
``eco/status_bits.patch``, ``eco/port_faults.patch``,
``eco/bench_cases.patch`` and ``eco/quiet_exit.patch``, and the sign-off
configuration is ``signoff/sigatoka.toml`` with release 2.0's goals.

What is built
~~~~~~~~~~~~~

In :doc:`../runs/33-release-3-0-quiet-exit`, ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` built 3.0 in the work tree, from synthesis at
``6d52b47`` and from the flow's last repair stage at ``db72fb8``, with
every stage's timing guard passed. ``make checks-final`` and ``make
compare`` passed, and ``signoff run signoff/sigatoka.toml --release`` on
that build ended::

    SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Release 3.0
     - Release 2.0
   * - ``power_mw``
     - at most 64.0
     - 63.659
     - 63.689
   * - ``cell_area_um2``
     - at most 9,400
     - 8,981.3
     - 8,940.5
   * - ``setup_slack_ns``
     - at least 0.0025
     - 0.008638
     - 0.021701
   * - ``hold_slack_ns``
     - at least 0.00229
     - 0.005468
     - 0.004865
   * - ``bench_headers8_requests_per_cycle``
     - at least 0.798
     - 0.798
     - 0.798

The views in ``views/`` are 3.0's, and ``views/sigatoka.lef`` is 2.0's
unchanged, so the outline, pins and power pins are 2.0's. The earlier
build of 3.0, signed off in the work tree at ``142be4c``
(:doc:`../runs/32-release-3-0-power`), lacks ``eco/quiet_exit.patch``.

To rebuild 3.0, run ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in
a clean clone of main with an empty ``build/`` and ``HOME``, then
``signoff run signoff/sigatoka.toml --release``. This takes about four
hours on 12 threads.

What stays open
~~~~~~~~~~~~~~~

- No release run of 3.0 from a clean clone.
- Mutant 7 survives, and the starting utilization is 47.35% against 48%
  (:doc:`verification`).

Release 2.1 (built on a copy of 2.0's release build, no release run)
--------------------------------------------------------------------

Release 2.1 adds bits 2 and 3 of ``STATUS`` (``link_up`` low since the core
became quiet, and ``mc_idle`` as last sampled) to release 2.0 as a
metal-only change on 2.0's final database: every cell, its place and the
fill stay, and the function is made from 11 of the 720 spare cells and the
wires of 58 nets (sign-off's count of nets routed again). Its sources are ``eco/status_bits.patch`` on 2.0's
``rtl/``, ``model/`` and ``tb/``, its flow ``eco/eco.mk`` and its sign-off
configuration ``signoff/sigatoka_eco2.toml``, whose goals allow no cell to
be added, removed, moved or resized, at most 300 nets routed again, and
setup and hold at least 2.0's (0.0217 and 0.00486 ns), with 2.0's goals on
power, area and the header-only rate. The builds are in
:doc:`../runs/29-release-2-1-eco`. The release run from a clean clone, in
which ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` builds 2.0 and
then 2.1 and signs off both, has not been made, so 2.1 is not a release
yet and 2.0 stays the signed-off release.

ECO list
~~~~~~~~

``eco/stage_map.py`` writes the list to ``build/eco2/backend/reports/eco_list.txt``.
Each used spare keeps its name, master and place, and each input that the
function does not use stays on its cluster's tie net.

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Function
     - Output
     - Inputs
   * - ``spare_11_nor2_0``
     - ``NOR2x1``
     - bit 2's data: ``low_seen`` and not the core reset
     - ``eco21_sample2_d``
     - A ``_00209_`` (``low_seen``'s ``QN``), B ``net9011`` (core reset)
   * - ``spare_11_nor2_1``
     - ``NOR2x1``
     - bit 3's data: ``mc_idle_seen`` and not the core reset
     - ``eco21_sample3_d``
     - A ``_12614_`` (``mc_idle_seen``'s ``QN``), B ``net9011``
   * - ``spare_11_sdfh_0``
     - ``SDFHx1``
     - ``status_sample[2]``, its own value, on ``core_clock_leaf_57_net``, the leaf of ``low_seen`` and ``status_sample[1]``
     - ``spare_11_sdfh_0_scan_qn`` (also the next flop's ``SI``)
     - D ``eco21_sample2_d``; SE, SI and CLK unchanged
   * - ``spare_11_sdfh_1``
     - ``SDFHx1``
     - ``status_sample[3]``
     - ``spare_11_sdfh_1_scan_qn``
     - D ``eco21_sample3_d``; SE, SI and CLK unchanged
   * - ``spare_5_nor2_0``
     - ``NOR2x1``
     - ``STATUS`` address without ``read_address[4]``
     - ``eco21_status_address``
     - A ``_33844_``, B ``_33870_``
   * - ``spare_5_nor2_1``
     - ``NOR2x1``
     - bit 2 set and ``read_address[4]`` low
     - ``eco21_status_bit2``
     - A ``spare_11_sdfh_0_scan_qn``, B ``_33867_``
   * - ``spare_5_aoi22_0``
     - ``AOI22x1``
     - bit 3 set and ``read_address[4]`` low (a NOR of two pairs)
     - ``eco21_status_bit3``
     - A1, A2 ``spare_11_sdfh_1_scan_qn``, B1, B2 ``_33867_``
   * - ``spare_5_nand2_0``
     - ``NAND2x1``
     - not (``STATUS`` read and bit 2 set)
     - ``eco21_read2_keep``
     - A ``eco21_status_address``, B ``eco21_status_bit2``
   * - ``spare_5_ao22_0``
     - ``AO22x1``
     - complement of read value bit 2 with the status bit
     - ``eco21_read_value2_new_n``, into ``_63049_/B``
     - A1 ``net12667``, A2 ``eco21_read2_keep``
   * - ``spare_5_inv_0``
     - ``INVx2``
     - read value bit 3
     - ``eco21_read_value3``
     - A ``net13563``
   * - ``spare_5_aoi21_0``
     - ``AOI21x1``
     - complement of read value bit 3 with the status bit
     - ``eco21_read_value3_new_n``, into ``_63019_/B``
     - A1 ``eco21_status_address``, A2 ``eco21_status_bit3``, B ``eco21_read_value3``

Cluster 5 lies at (72.7, 13.5) um beside the AXI read registers, cluster
11 at (74.5, 34.6) um beside the credit pool.

Masks
~~~~~

``scripts/compare_gds_layers.py`` (in ``make checks-eco``) compared 2.0's
and 2.1's GDS layer by layer on the third build of
:doc:`../runs/29-release-2-1-eco`. Every cell definition and every placed
instance of the top cell is 2.0's; only the top cell's wiring on M1 to M7
and V1 to V6 differs, M1 only by the lower enclosures of the new V1 vias.
The base layers, V0, M8, M9, V7 and V8 are unchanged, so 2.1 needs new
masks for M1 to M7 and V1 to V6 alone. The script fails on a changed base
layer or a moved cell (``make check-gds-layers-case``).

Building release 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.1's ECO flow (``eco/eco.mk``, ``eco/stage_map.py``,
``eco/status_bits.map``, ``eco/stage_route.py``, ``eco/stage_final.tcl``
and the scripts beside them, with ``signoff/sigatoka_eco2.toml``) stays in
the tree but is no longer part of the build or of CI. It runs at commit
``e428a76``, whose ``make signoff`` builds 2.0 and then 2.1. From a clean
clone of that commit, with an empty ``build/`` and ``HOME`` and the tools
of the README installed:

.. code-block:: sh

   make signoff THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/sigatoka_eco2.toml --release -j 12 --out build/signoff/release-2.1
   signoff run signoff/sigatoka.toml --release -j 12 --out build/signoff/release-2.0

The first builds 2.0 and 2.1 and records both sign-offs in
``runs/signoff.csv``, which the ``--release`` runs' ``record`` checks read.
This release run has not been made.

Release 2.0
-----------

Release 2.0 is a new base layer of release 1.1: the same function,
footprint, pins and hand-off views (AXI arcs included), with power and
cell area recovered, two base-layer fixes and spare cells for later
metal-only fixes. Its goals are the ``[[goal]]`` tables of
``signoff/sigatoka.toml``. The release is commit ``f0b496c``, built in the
release run of :doc:`../runs/28-release-2-0-slew` from a clean clone with
an empty ``build/`` and an empty ``HOME``. The commits after it add the
recorded figures (``runs/signoff.csv``), the power page with a fix to its
scripts (``scripts/power_config.py``, ``scripts/power_report.py``,
``scripts/power.mk``, which ``make signoff`` does not run) and documents.

What is signed off
~~~~~~~~~~~~~~~~~~

The recorded sign-off (``make signoff THREADS=12 SIGNOFF_FLAGS=--record``)
ended::

    SIGNOFF PASS sigatoka: 31 passed; not applicable: antenna, levels, record

with ``make checks-final`` and ``make compare`` passing, and ``signoff run
signoff/sigatoka.toml --release`` on the same build then ended::

    SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels

Every goal is met: power 63.689 mW at the workload (at most 64.0), cell
area 8,940.5 um2 (at most 9,400), setup +21.7 ps at SS (at least +2.5),
hold +4.87 ps at FF (at least +2.29) and 0.798 requests a cycle on
header-only traffic (at least 0.798). The final database, DEF and netlist
are equal byte for byte to those of the sixth build of the same record,
whose figures are below.

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL, each change with its report (:doc:`design_review`, R26 to R28):

  - the output queue has no head register; its five entries are read in
    place under a one-hot head pointer, so ``mc_req_ready`` drives no
    clock-gate enable (R26);
  - the AXI divider's select is the kit cell ``u_clock_divider.u_select``,
    and ``constraints/func.sdc`` creates ``axi_clk`` on its ``Y`` pin
    without walking the netlist (R27);
  - the response merger's spare, the line assembler's held chunks and the
    header flags are clocked only in the cycles whose value is used later
    (R28).

  The locked bench passes all 16 runs (request latency 8 cycles, both
  flit rates 4.000 cycles a flit, 0.798 requests a cycle on header-only
  traffic).
- 720 spare cells (94.5 um2) in 48 clusters over the logic area, with 96
  spare scan flops in the chains (:doc:`integration`, Spare cells).
- Pins placed from release 1.1's footprint (``flow/footprint_1_1.def``);
  sign-off's ``frozen`` check compares outline, pins, pin order and the
  register files' places with it.
- Flow: clock-gate copies of up to 28 registers within 28 um; tree
  groups bounded by span (leaves 40 um, level 2 60 um); a threshold swap
  to RVT for power after the setup swap (``5_eco_power``), which leaves the
  clock cells and the AXI divider's cells; two last slew passes that buffer
  long nets beside their drivers (``5_eco_slew``, ``5_eco_slew2``).
- Views: ``views/`` holds 2.0's LEF, Liberty at SS, TT and FF with the AXI
  arcs, and the SDC of both modes; 1.1's stay in ``views/1.1/``.

Before and after
~~~~~~~~~~~~~~~~

``make compare`` (``scripts/compare_releases.py``) on the sign-off report
and checks log of the release run, against release 1.1's
(``runs/release-1.1``), gave the table below (equal to the sixth build's);
the full table, every slack class by mode and corner, is written by every
``make signoff`` to ``build/compare.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Power at the workload (mW)
     - 66.7
     - 63.7 (goal at most 64.0)
   * - Cell area (um2)
     - 9,568.6
     - 8,940.5 (goal at most 9,400)
   * - Synthesized / placed cells
     - 47,041 / 59,934
     - 43,145 / 51,758
   * - Setup, functional, SS / TT / FF, worst of every class (ps)
     - +2.5 / +94.9 / +142.0
     - +21.7 / +132.2 / +189.1
   * - Hold, functional, SS / TT / FF (ps)
     - +30.1 / +20.9 / +2.3
     - +25.3 / +13.5 / +4.9
   * - Hold, shift, SS / TT / FF (ps)
     - +16.1 / +17.1 / +2.3
     - +25.3 / +13.5 / +4.9
   * - Output setup, functional, SS (ps)
     - +137.7
     - +25.8
   * - Core insertion at SS, earliest to latest; skew (ps)
     - 245.7 to 320.7; 75.0
     - 237.4 to 280.3; 42.9
   * - AXI insertion at SS, earliest to latest; skew (ps)
     - 255.1 to 262.1; 7.1
     - 262.4 to 268.1; 5.7
   * - Port-register skew, functional, SS (ps)
     - 32.2
     - 16.6
   * - IR drop, VDD / VSS (%)
     - 1.77 / 2.32
     - 2.31 / 2.16
   * - SLVT share, final (%)
     - 6.40
     - 8.41
   * - Utilization, final (%)
     - 59.53
     - 56.78
   * - Wire length (um)
     - 605,885
     - 602,260

Figures that got worse, and why:

- **Output setup at SS, +137.7 to +25.8 ps** (``head_select[7]`` to
  ``mc_req_data[141]``): the output queue's entries are now read in
  place, so the request ports leave through the one-hot select after the
  registers (R26). The output budget is met; this is the cost of taking
  ``mc_req_ready`` off the clock-gate enables, which gave setup at SS
  +21.7 ps against 1.1's +2.5.
- **Hold at SS and TT, functional** (+30.1 to +25.3 ps and +20.9 to
  +13.5 ps): the hold repair works to its margin at FF, the binding
  corner, which rose from +2.3 to +4.9 ps.
- **IR drop on VDD, 1.77 to 2.31%** against 2.4% at the workload (3% at
  1.25 times it), with less power: the worst point is now at the core
  clock's root buffer in the middle of the die (``core_clock_root``,
  16.1 mV); 1.1's worst point was not compared, and the cause was not
  traced further. VSS fell from 2.32 to 2.16%.
- **SLVT share, 6.40 to 8.41%**, within 28%; not traced by cell kind.
- **Worst slew** is 0.3116 ns at SS against 0.32 (``_66985_/A1``); 1.1's
  was at most 0.280 ns.
- **AXI insertion at SS, 262.1 to 268.1 ps**, within 420 ps.
- Shift-mode output setup at SS fell from 1,582.7 to 1,523.6 ps, and the
  minimum pulse width at SS from 424.1 to 418.0 ps, far from their limits.

What stays open
~~~~~~~~~~~~~~~

- The two findings of 1.1's review (:doc:`design_review`, R20 and R21).
- Two mutants survive the locked bench: a clock gate's clock inverted on
  one staging entry (every zero-delay run), and a header-flag write enable
  that only a full queue for one LD shows (:doc:`verification`).
- Starting utilization is 47.42% against the specification's 48%: the
  die is 1.1's, sized at 48% on the first synthesis, and 2.0's netlist is
  smaller. The project's floorplan check allows 2 points below.
- The worst slew is 0.3116 ns at SS against 0.32, after two slew passes
  whose routes move other nets' slew; nothing repairs after the last one.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

From a clean clone of ``f0b496c`` (or of ``e428a76``, whose ``make
signoff`` builds 2.1 after it), with an empty ``build/`` and ``HOME`` and
the tools of the README installed:

.. code-block:: sh

   make signoff THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/sigatoka.toml --release -j 12 --out build/signoff/release-2.0

The recorded run rewrites ``runs/signoff.csv`` with 2.0's figures, which
the ``--release`` run's ``record`` check reads. The release run took 2 h
28 min for ``make signoff`` (17:42 to 20:10 UTC) and 12 minutes for the
``--release`` run, and gave the verdicts above.

Release 1.1
-----------

Release 1.1 is release 1.0 with the response merger's NDR fetch and count
fixed, so that after a stall of the link a flit carries the NDRs that are
waiting, up to six, as the interface states (Outbound flits). It is made as
a functional ECO on 1.0's routed database (``eco/``, ``make eco``), and
its Liberty views give the AXI ports arcs related to ``clk``
(:doc:`integration`). The release is commit ``a720f92``, built in run 24
(:doc:`../runs/24-release-1-1-empty-build`) from a clean clone with an
empty ``build/`` and an empty ``HOME``. Its design, flow, views and
sign-off files are those of ``f4489fd``, which run 23
(:doc:`../runs/23-release-1-1`) built and released with equal results; the
commits between them change documents only.

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL and bench: ``eco/ndr_packing.patch``, which ``make`` applies to a
  copy of the sources under ``build/eco/source``. The merger frees the
  NDR window's room in the cycle in which entries shift out, counts at beat
  0 the entries held for the flit and up to four still in the queue, and
  tops up the count while a formed beat 0 waits in the outbound skid. It
  adds no register and changes no port. The bench's ``backpressure`` run
  checks the full stall case with no cap, and the interface states the
  waiting bound (two edges). The cause of the miss is in
  :doc:`../runs/22-ndr-eco`.
- Layout: the changed registers' fan-in cones (23 endpoints, 249 new
  cells with the leaf buffers) were carried into 1.0's final database with
  every other cell held in place, and only the changed nets, the nets over
  the new cells' pins and the nets of router markers were routed again
  (``eco/stage_route.py``). Release 1.0's near-critical nets, the clock
  trunks and their neighbours kept their wires, so that the ECO took none
  of 1.0's setup or hold margin (:doc:`../runs/23-release-1-1`).
- Views: ``views/1.1/``, with setup, hold and clock-to-output arcs at 57
  ``s_axi_*`` ports related to ``clk``; 1.0's views in ``views/`` are
  unchanged.

What is signed off
~~~~~~~~~~~~~~~~~~

The recorded sign-off of release 1.1 (``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` in a clean clone of ``a720f92`` with an empty
``build/`` and ``HOME``, run 24) ended::

    SIGNOFF PASS sigatoka-eco1: 31 passed; not applicable: antenna, levels, record

with release 1.0's sign-off in the same run::

    SIGNOFF PASS sigatoka: 30 passed; not applicable: frozen, antenna, levels, record

and left ``runs/signoff.csv`` unchanged. ``signoff run
signoff/sigatoka_eco1.toml --release`` on the same build then ended::

    SIGNOFF PASS sigatoka-eco1: 32 passed; not applicable: antenna, levels

``make checks-final`` and ``make checks-eco`` passed. Run 23 had given the
same lines and figures at ``f4489fd`` from a clone whose ``build/`` held
release 1.0's clean build of that day and the ECO's synthesis, which
``make`` reused; the databases, DEF and netlists of both runs are equal
byte for byte (:doc:`../runs/24-release-1-1-empty-build`). The figures
below are those of both runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Function (``bench``, ``coverage``, ``mutants``)
     - 16 runs pass with the full stall case; 100% of lines and 99.3% of
       branches; 29 of 30 mutants and 20 of 20 in control logic caught
   * - Equivalence and register comparison (``equiv``, ``rtl``)
     - Pass against the patched RTL's netlist, 12,855 of 12,855 registers'
       next states, compared with ``scan_en`` at 0
   * - Gate-level simulation (``gatesim``)
     - 24 of 24 on the patched netlist and the ECO's final netlist
   * - Frozen against 1.0's final database (``frozen``)
     - Ports, pins, pin order, outline and clock tree: 0 changes each
   * - ECO goals
     - 249 cells added (at most 400), 142 removed (200), 0 moved (0),
       1,042 nets rerouted (2,000)
   * - Setup, functional mode
     - +2.5, +94.9 and +142.0 ps at SS, TT and FF (1.0: +2.4, +95.2,
       +141.9)
   * - Hold, both modes
     - Functional +30.1, +20.9 and +2.3 ps at SS, TT and FF; shift +16.1,
       +17.1 and +2.3 ps
   * - Clocks
     - Port-register skew 32.2 ps at SS against 50; clock-pin slew 40.5 ps
       at TT against 60
   * - Power and IR drop
     - 66.7 mW at the workload (TT); VDD 1.77% and VSS 2.32% against 2.4%
   * - DRC, LVS, routing
     - Pass, with no router violation
   * - Committed views (``rebuilt``)
     - 6 of 6 in ``views/1.1/`` equal to the views just built
   * - Own checks (``make checks-eco``)
     - SLVT 6.40%; utilization 59.53%; reset check and scan flush pass;
       core insertion 320.7 ps and skew 75.0 ps at SS

The ECO took none of 1.0's binding margins: every slack class at SS, TT
and FF in both modes, insertion, skew, IR drop, SLVT share and
utilization, before and after, are in :doc:`../runs/23-release-1-1`. The
largest losses are on paths from the reset synchronizer and ``rst_n``
(output setup at SS 146.6 to 137.7 ps in functional mode, 1,633.2 to
1,582.7 ps in shift mode), far from their limits.

What stays open
~~~~~~~~~~~~~~~

- Two findings of the change's review: the interface's DRS rule when a
  beat 0 waits behind a held beat, and two credit-pool branches that no run
  reaches in 1.1 (:doc:`design_review`, R20 and R21).
- ``window_unclaimed`` always equals ``window_keep`` in 1.1; the redundant
  registers were kept to keep the change small.
- The limitations of release 1.0 below apply to 1.1 as well, except the
  NDR packing miss and the missing AXI arcs, which 1.1 fixes.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Clone ``a720f92`` into a folder of its own, with nothing beside the clone,
and with the tools of the README installed run:

.. code-block:: sh

   make signoff THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/sigatoka_eco1.toml --release -j 12 --out build/signoff/release-1.1

With nothing beside the clone, ``signoff lock`` reports ``LOCK N/A``,
since there are no locked files to compare with, and the sign-offs list
``lock`` as not applicable where runs 23 and 24 passed it. A clone that
stands beside later sources' locked files fails ``lock`` on
``tb/sigatoka_tb.sv``, since those hold 1.1's bench.

``make signoff`` builds release 1.0, runs its sign-off and checks, then
builds the ECO on 1.0's final database and runs the ECO's sign-off
(``signoff/sigatoka_eco1.toml``) and checks, and writes the before-and-after
table (``make eco-compare``). The recorded run rewrites
``runs/signoff.csv``, which the ``--release`` run's record check reads.

Release 1.0
-----------

Release 1.0 of Sigatoka-MUX is the LD-ID flit demultiplexer and response
merger with four LDs, laid out flat on ASAP7 at 127.008 x 190.080 um with
14 register files, and delivered with its GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and the SDC of both modes. The release is commit
``d2b94c7``, built in run 21 (:doc:`../runs/21-vt-swap`) from a clean
clone of that commit with an empty ``build/`` and an empty ``HOME``.
The commits after it add the recorded figures (``runs/signoff.csv``), the
power page and documents; none of them changes a file that the build
reads.

The release bar is met. The recorded sign-off of that build ended::

    SIGNOFF PASS sigatoka: 30 passed; not applicable: frozen, antenna, levels, record

and ``signoff run signoff/sigatoka.toml --release`` on the same build, at
``c3823c8``, which adds only the recorded figures, ended (its record
check passed 22 of 22 items against ``runs/signoff.csv``)::

    SIGNOFF PASS sigatoka: 31 passed; not applicable: frozen, antenna, levels

The project's own checks (``make checks-final``) all pass.

A later clean build of ``df7ecae`` (``make signoff THREADS=12`` with an
empty ``build/`` and ``HOME``) ended::

    FAIL  rebuilt      5 of 6 items passed, 3 s
            fail views/sigatoka_shift.sdc: differs from build/backend/views/review/sigatoka_shift.sdc
    SIGNOFF FAIL sigatoka (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The two files differed only in the order of the register files' derate
lines, which ``write_sdc`` gives in an order that changes from session to
session, one line for each loaded copy of a macro's library. The views
generator now writes each macro derate once, in sorted order
(``flow/view_sdc.tcl``), and the committed SDC views were rewritten from it
(``cab5cc8``); the LEF and Liberty views did not change. Two builds of the
views from the same database gave equal files. A clean clone of
``eef90f8``, with its views at ``cab5cc8``, rebuilt 1.0 to SIGNOFF PASS
with the same figures as run 21 (:doc:`../runs/22-ndr-eco`), so ``cab5cc8``
is the commit that rebuilds release 1.0 to SIGNOFF PASS; ``d2b94c7`` holds
the same design and database. Release 1.0's sign-off in run 24, which built
both releases from an empty ``build/`` at ``a720f92``, passed again with
the same figures (:doc:`../runs/24-release-1-1-empty-build`).

A build named 1.0 at ``3a71dc1`` (run 20, :doc:`../runs/20-read-enable`)
did not meet the release bar (setup at SS -7.8 ps at the scheduler's head
gate enables) and was not built from a clean clone of its own commit; it
is withdrawn and replaced by this release.

Building the release
~~~~~~~~~~~~~~~~~~~~

From a clean clone, with the tools of the README installed:

.. code-block:: sh

   make signoff THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/sigatoka.toml --release -j 12 --out build/signoff/release

The recorded run rewrites ``runs/signoff.csv``, which the ``--release``
run's record check reads; in run 21 it was committed (``c3823c8``) and the
clone fast-forwarded to it before the ``--release`` run.

In run 21, ``make signoff`` started at 02:44 UTC: synthesis to placement
took about 16 minutes (beside another sign-off on three cores), the back
end to GDS and views about 1 h 40 min at 12 threads (detailed route
1,025 s, the three ECO routes 1,199, 1,192 and 1,179 s), the sign-off
about 15 minutes and ``make checks-final`` about 8 more; it ended at
05:06. When the sign-off ends SIGNOFF FAIL (rather than OPEN or PASS),
``make`` stops before the checks; run ``make checks-final`` then.

What is signed off
~~~~~~~~~~~~~~~~~~

The recorded sign-off passed every check that applies, in both modes at
SS, TT and FF. The main figures are below, and the README's target table
gives the rest.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Function (``bench``, ``coverage``, ``mutants``)
     - 16 runs pass; 100% of lines and 99.7% of branches; 29 of 30 mutants
       and 20 of 20 in control logic caught
   * - Equivalence and register comparison (``equiv``, ``rtl``)
     - Pass, compared with ``scan_en`` at 0
   * - Gate-level simulation (``gatesim``)
     - 24 of 24
   * - Crossings, SDC, exceptions
     - Pass
   * - Clocks
     - Port-register skew 32.1 ps at SS against 50; clock-pin slew 40.1 ps
       at TT against 60
   * - Setup, functional mode
     - +2.4, +95.2 and +141.9 ps at SS, TT and FF
   * - Hold, both modes
     - Functional +29.7, +20.9 and +2.3 ps at SS, TT and FF; shift +15.8,
       +16.9 and +2.3 ps
   * - Electrical
     - Slew at most 0.280 ns against 0.32 at every corner
   * - Power and IR drop
     - 66.6 mW at the workload (TT); VDD 1.77% and VSS 2.30% against 2.4%
   * - DRC, LVS, routing
     - Pass, with no router violation
   * - Committed views (``rebuilt``)
     - 6 of 6 equal to the views just built
   * - Planted faults
     - 6 of 6
   * - Own checks (``make checks-final``)
     - SLVT 6.32%; utilization 48.19% and 59.48%; reset check and scan
       flush pass; core insertion 320.6 ps and skew 74.9 ps at SS

Known limitations
~~~~~~~~~~~~~~~~~

- Setup at SS has 2.4 ps of margin, at the head register's clock-gate
  enables from ``mc_req_ready``. The last ECO round's route leaves that
  path at -8.0 ps in the flow's timing; the swap stage ``5_eco_vt`` gives
  three buffers on those paths their SLVT twins (:doc:`../runs/21-vt-swap`).
- The register files are the kit's fake register files. Their timing views
  are typical only, and their power is the specification's 2.0 and 1.2 mW,
  so the paths that touch them and the IR figures are estimates.
- After the link stalls behind a flit, a flit can carry two NDR while
  three or more have waited about 30 cycles, and after a stall a full queue
  drains at four NDR a flit. The interface says that a flit takes the NDRs
  that are waiting, up to six. Release 1.0's bench checks packing only up to
  two NDR behind a stall (:doc:`verification`). With the full stall case of
  release 1.1's bench, the ``backpressure`` run fails on 1.0's RTL at its
  limit of 40 errors, the first of them::

      ERROR [239] flit offered at edge 235 carried 2 NDR, but 3 had waited 2 edges or more (ages 32 28 24)

  Release 1.1 fixes it.
- One mutant, a clock gate's clock inverted on one staging entry, survives
  every zero-delay run. Static timing is the check that sees it
  (:doc:`verification`).
- The Liberty views have no arcs at the AXI ports, whose clock is generated
  inside the block, so the AXI budgets cannot be checked from them
  (:doc:`integration`). They carry no derate either, so the port margins
  read from them are larger than sign-off's (:doc:`integration`).
- ``LD_COUNT`` must be 4. Other values stop elaboration.
- The line buffer's register files read at every pick, also at a pick
  whose header carries no line, and the scheduler's tail buffer entry
  loads at every read; both reads and loads are discarded when unused.
  Both cost power that the design before run 20 did not spend; the
  workload's power of 66.6 mW (65.4 mW in run 19) was read with them
  (:doc:`power`, :doc:`units`).
