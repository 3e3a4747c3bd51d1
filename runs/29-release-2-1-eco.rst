Release 2.1: the STATUS exit bits on release 2.0's spare cells
==============================================================

Release 2.1 adds bits 2 and 3 of ``STATUS`` (``low_seen`` and
``mc_idle_seen`` of the credit pool, sampled with bits 0 and 1) to release
2.0 as a metal-only change: every cell, its place and the fill stay, and
the function is made from spare cells and wires alone. This record gives
the builds of the ECO on 2.0's final database, each in this repository's
work tree at the commit named, with ``build/`` a copy of release 2.0's
release build (run 28, equal to it byte for byte in every database) and
the ECO's results in ``build/eco2/``, 12 threads on cores 0 to 11.

Difference and map
------------------

``eco/find_changed_endpoints.py`` compared the synthesized netlist of the
patched RTL with 2.0's (the ``--new-registers`` option admits the two
status-sample registers). Release 2.0's sign-off proved its final netlist
equal to its synthesized one, so this is also the difference to the final
netlist::

    endpoints: 16168 endpoints compared, 1046 differ in form
    endpoints: 1044 of them proved equal by Yosys, 2 changed (136.2 s)
    changed register {u_axi_registers.s_axi_rdata[2]$_SDFFE_PP0P_/D}
    changed register {u_axi_registers.s_axi_rdata[3]$_SDFFE_PP0P_/D}
    added register {u_axi_registers.status_sample[2]$_SDFF_PP0_/D}
    added register {u_axi_registers.status_sample[3]$_SDFF_PP0_/D}

The change is written as a small netlist over 2.0's nets in
``eco/status_bits.map``. The two flops take ``low_seen`` and
``mc_idle_seen`` (from their ``QN``) through a NOR with the core reset;
the read path's complement of ``read_value[2]`` and ``[3]``, at the load
NAND of ``s_axi_rdata``, loses the bit where ``STATUS`` is read and the
sample bit is set, with the address terms that already select ``STATUS``
for bits 0 and 1. ``eco/stage_map.py`` checks that the map covers exactly
the four endpoints above and each named net's driver, then puts each group
into the spare cluster that adds the least wire, with its flops on a
core-clock leaf. The spare flops store the RTL register's value, as every
other scan flop does, and the read terms take ``QN`` through NOR gates,
so no inverter is needed on ``QN``. Sign-off's ``equiv`` and ``rtl``
passed on the mapped, unrouted database (6 of 6 items; 2 of 41,918 compare
points rest on 20,000 random cycles).

First build
-----------

The map used 12 spares, the read group in cluster 5 and the status sample
in cluster 11, and changed 23 nets, none of them on 2.0's near-critical
lists (67 setup nets within 30 ps at SS, 41 hold nets within 10 ps at FF
in either mode). For the core reset it took the widest copies,
``net10604`` and ``net9765`` (13 loads each, 60 um across).

The route (``eco/stage_route.py``) routed the 23 nets and the 49 held
nets over the used spares' pins, with every other net's wire held. The
detailed router stopped three times with DRT-1231 at a held pin far from
the change (``u_slot_crossbar.g_entry[16].stored[53]`` D,
``g_entry[7].stored[75]`` SE and ``u_header_queue.g_flags[2].flags[26]``
SE), each about four minutes into its attempt; the stage routed each such
net again in the next attempt. A first try that took the fill out of the
routing session stopped at the same pin, so the fill stayed. The fourth
attempt ended with 0 violations and every other net's wire unchanged::

    eco_route: 23 listed nets, 52 released nets and 0 rewired nets routed, 53181 kept, 0 violations

The stage took 1,379 s. The final stage's timing equalled 2.0's in every
class to 0.1 ps (``make eco-timing-compare``: PASS), its SPEF put no pin
over 320 ps, and ``views/2.1/sigatoka.lef`` equals 2.0's LEF but for its
first line. ``make checks-eco`` passed, and the GDS comparison found only
M1 to M7 and V1 to V6 changed.

Sign-off of the first build ended::

    SIGNOFF FAIL sigatoka-eco2 (not signed off): 28 passed; failed: frozen, goals, faults, record

- ``frozen`` failed on layer M1: each new V1 via has its lower enclosure
  on M1. The configuration now freezes V0, V7, M8, V8 and M9 (12 of 12
  items passed on the same database).
- ``faults``: the spare cases' expected lines also stood in the passing
  output (``0 inputs not tied``). They now name the count (8 of 8 passed).
- ``record`` had no row for ``sigatoka-eco2``, which only a recorded run
  writes.
- ``goals``: setup at SS 0.021681 ns against 0.0217 and hold at FF
  0.004857 ns against 0.00486, where 2.0 had 0.021701 and 0.004865. The
  worst paths are 2.0's, and only their clocks moved.

.. list-table:: What moved the worst paths (sign-off's SPEF of 2.0 and of the first build)
   :header-rows: 1

   * - Path
     - Clock net
     - Change
     - Cause
   * - setup, ``u_slot_crossbar.head[10]`` to
       ``u_header_queue.g_write[1].data[24]``
     - ``core_clock_level2_4_net``
     - 9.885 to 9.921 fF
     - 0.057 fF of new coupling to ``scan_enable_level0_106_net``, routed
       again for a pin without an access point
   * - hold, ``g_entry[6].stored[74]`` to ``g_entry[22].stored[72]/SI``
     - ``core_clock_level2_2_net``
     - 11.642 to 11.608 fF
     - coupling to the core reset's ``net9765`` 0.111 to 0.035 fF and
       ``net10604`` 0.008 to 0 fF, both routed again; 0.037 fF new to
       ``_17337_``

Second build
------------

Two changes, each against one cause above:

- The map counts a copy's own bounding box when it picks among copies of
  a net through buffers, since a changed net is routed again over its
  whole length. It took the two NAND outputs ahead of the reset buffers,
  ``_23990_`` and ``_23991_`` (0.16 and 0.11 fF in 2.0, no coupling to a
  clock net), in place of ``net10604`` and ``net9765`` (23.8 and 24.9 fF,
  0.78 and 0.85 fF of it to clock nets).
- A net routed again only for a pin without an access point keeps its
  old wire where no new wire comes within 1 um of it. The route released
  the same three nets in four attempts; ``_14423_`` and
  ``scan_enable_level0_106_net`` kept their old wires, and
  ``scan_enable_level0_129_net`` its new one, which lies beside another
  new wire (73 nets routed, 0 violations, 1,198 s).

The stage timing then put setup at SS at +5.2 ps (``make
eco-timing-compare`` passed, since it allows any slack above zero).
A scratch session on the final database and SPEF at SS gave the path:

.. code-block:: text

   u_core_reset.sync_n$_DFF_P_/QN      86.6  356.96
   _50649_/Y (NAND2x1)   7.92 fF       51.1  408.04  _23991_
   _50650_/Y (NAND2x2)                 48.9  456.93  _23992_
   place9013/Y (BUFx2)                 55.2  512.10  net9011
   _50652_/Y (NOR2x1)                  69.9  582.01
   ...
   mc_drs_ready (out)                        736.57  slack 5.2 ps

``_23991_`` now carries the wire to cluster 11 (7.9 fF, from 0.11), and
its NAND2x1 gave the reset's path to ``mc_drs_ready`` about 40 ps. The
map's cost counts wire, not the driver's strength or the slack of the
paths through a net, and the near-critical lists hold only nets within
30 ps. Sign-off of this build was stopped, since the goal on setup could
not be met.

Third build
-----------

The map now takes the core reset in its true polarity from the NAND2x2
``_23992_`` and its buffered copies, so the status sample needs two NOR
gates and no NAND. It picked ``net9011`` (``place9013``, a BUFx2 with two
loads 11 um from cluster 11, 0.14 fF in 2.0), which lies on the same
reset path but behind a buffer.

The route released the same three nets in four attempts and kept the old
wires of two of them, as before: 21 listed nets and 44 held nets over the
used spares' pins were routed, 0 violations, every other net's wire
unchanged (1,198 s). The stage timing equalled 2.0's in the functional
mode (setup +21.7 ps at SS, hold +4.9 ps at FF), and the shift mode's
output setup at SS (``rst_n`` to ``link_tx_sof``), far from its limit,
fell from 1,523.6 to 1,501.2 ps, since ``net9011`` lies on that path. Sign-off of
the third build ended::

    SIGNOFF FAIL sigatoka-eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

with ``goals`` 14 of 14 (setup 0.021701 ns and hold 0.004865 ns, 2.0's to
the last digit, power 63.69 mW, cell area 8,940.5 um2, 0.798 requests a
cycle), ``frozen`` 12 of 12, ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``faults``
8 of 8 and ``rebuilt`` 6 of 6. ``record`` failed because
``runs/signoff.csv`` had no row for ``sigatoka-eco2`` yet. ``make
checks-eco`` passed: SLVT 8.41%, the clock tree within its limits at every
corner, the scan flush of every chain, the four-state reset check of the
final netlist, ``check_placed.py`` with the 11 used spares (566 unused
gates, every input tied), and the GDS layers::

    compare_gds_layers: PASS only metal and via layers differ: M1 drawing 19/0, M2 drawing 20/0,
    V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0,
    V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0, V6 drawing 65/0,
    M7 drawing 70/0 (23 s)

M1 changes only by the V1 vias' lower enclosures.

.. list-table:: Release 2.0 and the third build of 2.1 (``make eco-compare``)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup, functional, SS / TT / FF (ps)
     - +21.7 / +143.0 / +199.2
     - +21.7 / +143.0 / +199.2
   * - Output setup, functional, SS (ps)
     - +25.8
     - +25.8
   * - Hold, functional and shift, SS / TT / FF (ps)
     - +25.3 / +13.5 / +4.9
     - +25.3 / +13.5 / +4.9
   * - Setup, shift, SS; output setup, shift, SS (ps)
     - +5,012.1; +1,523.6
     - +5,011.7; +1,501.2
   * - Core insertion at SS, earliest to latest; skew (ps)
     - 237.4 to 280.3; 42.9
     - 237.4 to 280.3; 42.9
   * - AXI insertion at SS, earliest to latest; skew (ps)
     - 262.4 to 268.1; 5.7
     - 262.4 to 268.1; 5.7
   * - Port-register skew, functional, SS (ps)
     - 16.6
     - 16.6
   * - Clock-pin slew, worst (ps)
     - 39.6
     - 39.6
   * - IR drop, VDD / VSS (%)
     - 2.31 / 2.16
     - 2.31 / 2.16
   * - Power at the workload (mW)
     - 63.7
     - 63.7
   * - Cell area (um2); placed cells
     - 8,940.5; 51,758
     - 8,940.5; 51,758
   * - Wire length (um)
     - 602,260
     - 602,413
   * - Worst slew, SS (ns)
     - 0.3116 at ``_66985_/A1``
     - 0.3116 at ``_66985_/A1``
   * - Nets routed again
     - \-
     - 58 by sign-off's ``frozen`` figure; the route stage's list holds
       65 (21 changed, 44 over the used spares' pins), and two more
       routed in the session kept their old wires
   * - Spares used / left
     - 0 / 672 gates and flops
     - 11 / 661 (cluster 5: 7 of 14, cluster 11: 4 of 14, 46 others
       untouched)

The recorded run of the same configuration on the same build
(``signoff run signoff/sigatoka_eco2.toml -j 12 --record``) ended
``SIGNOFF PASS sigatoka-eco2: 31 passed; not applicable: antenna, levels,
record`` and wrote 2.1's rows of ``runs/signoff.csv``. ``frozen`` gave 0
cells added, removed, moved or resized, 0 changes of ports, pins, pin
order, outline, placement, base layers, clock tree and the frozen layers,
and 58 nets routed again.

On the same build, ``signoff run signoff/sigatoka_eco2.toml --release
-j 6`` ended ``SIGNOFF PASS sigatoka-eco2: 32 passed; not applicable:
antenna, levels`` (record 22 of 22 against the rows just written), and
``signoff run signoff/sigatoka.toml --release -j 6``, run beside it, ended
``SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels``, so
release 2.0 still signs off from the build that holds 2.1. Both ran in
output folders of their own.

The full table of ``make eco-compare``, every slack class by mode and
corner, follows, with the spare clusters' use (``eco/spare_use.py``).

.. include:: 29-release-2-1-compare.inc

What was not checked: the release run from a clean clone, which builds 2.0
and 2.1 and records both, was not made in this session. The third
build's database was made by the flow at ``cb41b9f`` with
``eco/status_bits.map`` as committed after it, on a copy of run 28's
build whose stamps were rewritten to this checkout's paths.
