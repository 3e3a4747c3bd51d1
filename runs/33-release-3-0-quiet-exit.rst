Release 3.0: requests taken at the fall of link_up
==================================================

Release 3.0's quiet-state exit could be decided before the headers of the
last inbound beat were counted. This record gives the failing case, the
mend (``eco/quiet_exit.patch``) and its bench cases, and the build of the
whole flow from the mended sources, which ran in the work tree with 12
threads on cores 0 to 11.

Cause
-----

The unpacker takes a beat while the core is active, and the beat at the
edge that first samples ``link_up`` low is taken too. The core turns quiet
at the next edge. With ``link_up`` high again from that edge, the exit
conditions could all hold one edge later, while the beat's headers were
still in the unpacker's decoded lanes (``header_valid``). The staging FIFO
and the free counts, which ``all_free`` in ``rtl/credit_pool.sv`` reads,
take them only at the edge after that, so the exit counted none of them.
The controller was idle, so the ``mc_idle`` term did not hold the exit
either. The core granted credits with the cut beat's requests still in the
block, and their responses went to the restarted host.

A fall of two cycles or more gives the staging FIFO time to take the
headers before the exit is decided, which is why the earlier ``link`` cases
passed. A write's line is counted from the same edge as its header, since
a write's finish sets the decoded lane of its header, so the lane term
covers lines too. The other exit terms were read again for such a gap.
The header and line releases reach the free counts one edge late, which
only delays the exit. The merger's registered empty flag can miss a
response taken at the edge after the one that samples the fall, but the
flush of that fall clears the merger at the edge at which such an exit
takes effect, and ``mc_idle`` was low while the controller offered it.

Fix and bench cases
-------------------

``all_free`` also needs the decoded lanes to be empty. The bench's ``link``
run drops ``link_up`` for one cycle and for two at the edge that takes beat
0 of a flit with Req of LDs 0 to 2, and at the edge that takes the beat
with a write's last data slot, with the controller always ready
(:doc:`../doc/verification`, Requests taken at the fall of link_up).

With only the RTL hunks of the patch reversed in a scratch copy of the
sources, ``signoff run --only design,bench`` failed ``link`` alone::

    FAIL  bench        15 of 16 items passed, 43 s
    ERROR [4044] initial grant of 29 header and 32 data credits, expected 32 and 32
    ERROR [4047] Req ld 0 tag 6bd4 ... of the flit cut at the fall of link_up at edge 4038 handed to the controller at edge 4047, after the initial grant was first offered after edge 4043
    ERROR [4165] initial grant of 31 header and 31 data credits, expected 32 and 32

On the mended sources, ``signoff run --only lock,design,bench,coverage,mutants``
passed bench 16 of 16, 831 of 831 lines and 319 of 319 branches, and
mutants 29 of 30 and 20 of 20, with survivor 7 as before.

First build
-----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` started at ``6d52b47``
in the work tree, from synthesis, since the RTL had changed. The bench
cases of the patch were added while the back end ran (``c25a95c``), which
left the synthesized RTL unchanged, so the recorded sign-off ran them. Every
stage's timing guard passed, but the last slew pass left one marker and
one pin over the limit::

    summary: 5_eco_slew2, 11 buffers added, router_violations 1
    final: u_line_assembler.line_write_data[357]$_DFF_P_/D at 331.5 ps of slew
    FAIL  electrical   11 of 13 items passed, 152 s
            fail slew/func/SS: 1 pins over; worst u_line_assembler.line_write_data[357]$_DFF_P_/D 0.3315 ns (at most 0.32)
    FAIL  routing      4 of 5 items passed, 740 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: net92 and u_header_queue.bank1_high_data[41] at 51.409 55.668 um
    SIGNOFF FAIL sigatoka (not signed off): 29 passed; failed: routing, electrical; not applicable: antenna, levels, record

The pin's net comes from ``place8503`` at x = 20 um and runs 162 um to the
flop at (104.5, 129.9) um. The first slew pass put a ``BUFx6f`` beside the
driver for its one load, and the second pass put another beside that
buffer, so one wire of 162 um was still driven from the west end. The
marker came from the second pass's route, since the first pass's route had
none.

Repair stage
------------

``5_eco_repeat`` (``flow/stage_eco_repeat.tcl``) runs on the second slew
pass's database and its extracted parasitics. Each net with a pin over
300 ps at SS gets a ``BUFx6f`` for the farther half of its loads, placed
halfway between the driver and their centre. The nets named in the
router's markers are taken out of the netlist record, so that they get a
new global route with the changed nets, and the stage routes as the slew
passes do. The final stage now reads this stage's marker report. The first
attempt at ``1567e9f`` stopped because the marker report writes a net's
brackets escaped and the lookup removed the escapes. At ``db72fb8``,
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran from
``5_eco_repeat``::

    eco_repeat: 5_eco_slew2_slew_8_net14510 331.5 ps, 1 of 1 loads behind 5_eco_repeat_repeat_1 at (63.0, 90.9), 81.3 um from the driver
    eco_repeat: 2 nets named in the markers of .../5_eco_slew2_drc.rpt: {u_header_queue.bank1_high_data\[41\]} net92
    summary: 5_eco_repeat, 1 repeaters added, router_violations 0
    summary: 6_final, 0 pins over 320 ps of slew
    timing_compare: PASS 6_final

The stage took 1,100 s. The recorded sign-off failed only ``rebuilt``,
because the new views were copied into ``views/`` after that check had
read them::

    FAIL  rebuilt      1 of 6 items passed, 2 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  routing      5 of 5 items passed, 321 s
    SIGNOFF FAIL sigatoka (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

``make checks-final`` passed, and ``make compare`` wrote its table. With
the views in place, ``signoff run signoff/sigatoka.toml --release`` on the
same build ended::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sigatoka: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32, fourth build
     - This build
   * - Power at the workload (mW)
     - 63.74
     - 63.66
   * - Setup at SS / TT / FF (ps)
     - +16.6 / +126.5 / +179.2
     - +8.6 / +148.1 / +203.2
   * - Hold at SS / TT / FF, both modes (ps)
     - +26.2 / +13.1 / +4.4
     - +26.8 / +14.8 / +5.5
   * - Cell area (um2)
     - 8,969.4
     - 8,981.3
   * - Synthesized cells
     - 43,445
     - 43,364
   * - Starting utilization
     - 47.39%
     - 47.35%
   * - SLVT share, final
     - 4.44%
     - 4.62%
   * - IR drop VDD / VSS
     - 1.68% / 2.12%
     - 1.65% / 2.11%
   * - Worst slew at SS (ns)
     - 0.3001
     - 0.2842
   * - Core clock pins at SS (ps), skew
     - 254.3 to 317.9, 63.6
     - 242.6 to 309.5, 66.9
   * - AXI clock pins at SS (ps)
     - 266.0 to 270.5
     - 257.5 to 263.4

The worst setup at SS is now the input path from ``mc_drs_data[82]`` to
``u_response_merger.g_line[0].data_q[82]``, +8.6 ps against the goal of
+2.5. The worst hold is ``u_ld_scheduler.head_select[12]`` to a scan
input, +5.5 ps at FF.

Not run: a release run from a clean clone.
