Release 3.0: the quiet exit, the AXI handshakes and the DRS plan of a waiting beat 0
====================================================================================

Three faults at the ports of release 2.1's sources (release 2.0's ``rtl/``
with ``eco/status_bits.patch``) needed RTL changes: review rows R39, R40
and R20. The mends change the credit pool's exit from the quiet state,
the AXI slave's write and read enables and the response merger's flit
plan, which is more logic than the spare cells of 2.0's layout hold, so
release 3.0 is a new run of the whole flow from the patched sources in
release 1.1's footprint, with release 2.1's function. This record gives
the mends, the bench that shows them, and the build, made in this
repository's work tree with ``build/`` a link to a new, empty folder, 12
threads on cores 0 to 11.

Mends
-----

The sources are ``rtl/``, ``model/`` and ``tb/`` (release 2.0's, which the
lock compares) with ``eco/status_bits.patch`` and then
``eco/port_faults.patch``, written to ``build/source/`` by ``make source``.

**Quiet exit** (``rtl/credit_pool.sv``, R39). The exit read
``mc_idle_seen``, the pin registered at edge E, beside the scheduler's
``idle``, registered at E from ``reserved_next``, which already subtracts
E's handshake. After the last request handshake both read 1 in the next
cycle although the sample shows the controller before it took the request,
so the core left the quiet state three edges after the handover while
``mc_idle`` was low, and a DRS taken a cycle later went to the restarted
host. The pool now registers ``scheduler_idle`` once more and the exit
needs both, so the ``mc_idle`` sample that it reads was taken after the
last handshake. The other terms hold no such gap: a header counts against
its LD's free entries from its push into the staging FIFO until its macro
read, one cycle after the pick that reserves its output queue entry, and
nothing enters the merger while the core is quiet, so ``merger_empty``
lags safely.

**AXI handshakes** (``rtl/axi_registers.sv``, R40). ``write_accept`` is
registered from the valids one edge before the readies are high, and the
write response, ``WEIGHT``, ``LIMIT`` and the counter-clear toggle acted
on it alone. A master whose reset falls in between drops its valids, so a
write took place and was answered without a handshake. The three write
terms now take ``write_accept`` with ``s_axi_awvalid`` and
``s_axi_wvalid``, and the read response ``read_accept`` with
``s_axi_arvalid``. The valids therefore reach the write enables through
more than one level of logic, which the interface's port rule now states.

**DRS plan of a waiting beat 0** (``rtl/response_merger.sv``, R20). The
plan (lines, DRS headers, slot codes, the packer's selects) was fixed when
beat 0 was written, also into the outbound spare behind a held beat 3,
while only the NDR count was topped up during the wait. Now the packer's
line selects hold the plan of beat 0 and are zero between flits. While
beat 0 waits in the spare, the lines that complete take the places that it
left empty, the read line moves past them, and beat 0 is formed again in
every cycle from the selects, with the credits that it took when it was
first formed. The spare hands the formed beat to the head, so
``link_tx_ready`` still reaches only the skid, and the beat on offer never
changes. Four staging lines and one flit every four cycles stay.

Bench
-----

The bench and model changes are in ``eco/port_faults.patch`` too
(:doc:`../doc/verification`, Quiet exit, AXI handshakes and DRS packing).
``signoff run --only design,bench`` with the new bench failed ``link``,
``axi``, ``backpressure`` and ``random`` on release 2.1's RTL and passed
16 of 16 items on the release's::

    ERROR [2576] initial grant first offered after edge 2576, but mc_idle was not sampled high with link_up high between the last request handshake at edge 2573 and that edge (mc_idle last high at edge 2573, link_up 1, link_up low seen 1)
    ERROR [2380] BVALID rose before AXI edge 1190, but no write handshake waits for a response
    ERROR [53] flit first offered after edge 49 carried 1 DRS, but 2 had been taken two or more edges before (oldest DRS taken at edges 46 47)

``make verify`` on the release's sources passed: bench 16 of 16, 100% of
lines (831 of 831), 99.4% of branches (317 of 319), mutants 29 of 30 and
19 of 20 in control logic, with the survivors 7 and 97 of release 2.0.
``headers8`` and ``workload`` kept their figures (0.798 requests a cycle,
4.000 and 4.000 cycles a flit, latency 8). Release 2.1's bench alone also
passed 16 of 16 items on the mended RTL.

First build
-----------

``make signoff THREADS=12`` at ``479698d`` (the flow of release 2.0, the
sources above) synthesized 43,445 standard cells (43,145 for 2.0) and
reached every stage to ``5_eco3`` with the guard of each stage passed.
Then the guard of the second ECO round stopped it::

    timing_compare: 5_eco2_route func fast hold          2.1 ps (0) ->     -1.2 ps (5) REGRESSED
    timing_compare: 5_eco2_route shift fast hold        -2.5 ps (13) ->     -1.2 ps (5) ok
    timing_compare: FAIL 5_eco2_route lost 1 met classes
    backend: FAIL 5_eco2_route lost timing

The five endpoints are bit 468 of the five output queue entries, all
behind ``u_line_buffer.read_line[390]`` through one NOR gate. The round's
slew repair had sized that flop from ``SDFHx1`` to ``SDFHx2`` for the
345.5 ps slew of its ``QN`` net ``_05200_``, so the route stage routed the
net again. Read in scratch sessions at FF, functional mode, one corner a
session:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - ``QN`` load
     - NOR delay
     - Hold at ``g_entry[3].stored[468]/D``
   * - ``5_eco_shift``, its own SPEF
     - 23.3 fF
     - 84.9 ps
     - +83.6 ps
   * - ``5_eco2`` (flop sized), ``5_eco_shift``'s SPEF, as the route stage's hold repair saw it
     - 23.3 fF
     - 79.2 ps
     - +63.9 ps
   * - ``5_eco2_route``, its own SPEF
     - 6.4 fF
     - 18.4 ps
     - -1.2 ps

The old wire was a 23 fF detour, and the new route is short. The hold
repair saw 63.9 ps of margin on figures that the route then replaced.

**Fix** (``flow/stage_eco_round_route.tcl``, ``write_spef_without`` in
``flow/eco_round_procs.tcl``). The round's route stage now times the nets
that it will route again (those whose pins or cells changed since the
routed stage) on the placement estimate, and the other nets on their
routed SPEF: it writes a copy of the SPEF without those nets, estimates
every net from placement, and reads the copy over the estimate. On
``5_eco2`` the copy left out 377 of the 591 changed nets (the others are
new and had no wire), and the endpoint above read -16.2 ps, while two
unchanged endpoints read 51.6 and 44.9 ps with either parasitics. The
build went on from ``5_eco2`` at ``d331adf``.

Second build
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``d331adf``, on
the first build's folder, ran again from ``5_eco2``, whose script input
had changed; ``5_eco2`` gave the same figures as before. The route stage
of the second round left 377 of 591 changed nets out of the SPEF and
then found more endpoints short of its 15 ps margin::

    write_spef_without: 377 of 591 nets left out of 5_eco2_route_kept.spef
    eco_round: 5530 core_clk endpoints within 15 ps of hold at the fast corner
    eco_round: 1330 delay cells ahead of hold endpoints
    timing_compare: 5_eco2_route func fast hold          2.1 ps (0) ->      4.4 ps (0) ok
    timing_compare: PASS 5_eco2_route

The third round added 70 delay cells, the power stage swapped 17,120
cells to RVT, and the slew passes added 24 and 11 buffers. Stage times in
seconds: ``5_eco2`` 122, ``5_eco2_route`` 1,526, ``5_eco3`` 120,
``5_eco3_route`` 1,555, ``5_eco_vt`` 91, ``5_eco_power`` 155,
``5_eco_slew`` 1,421, ``5_eco_slew2`` 1,333, ``6_final`` 106::

    summary: 6_final, 0 pins over 320 ps of slew
    summary: 6_final, cell_area 9061.0 um2, utilization 56.6%, router_violations 0
    timing_compare: 6_final    func fast hold          4.4 ps (0) ->      4.5 ps (0) ok
    timing_compare: 6_final    func slow setup        15.4 ps (0) ->     21.9 ps (0) ok
    timing_compare: PASS 6_final

The recorded sign-off ended::

    FAIL  goals        8 of 9 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sigatoka (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

with ``power_mw fail 64.307 (at most 64)``. ``make checks-final`` passed
(core clock pins 253.6 to 314.9 ps at SS, 61.3 ps of skew; AXI 265.7 to
270.5 ps; 47.39% at the floorplan; SLVT 7.75% final; scan flush of 16
chains of 857 or 858 flops), and so did ``make compare``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 28)
     - Release 3.0
   * - Setup at SS / TT / FF (ps)
     - +21.7 / +132.2 / +189.1
     - +21.9 / +121.9 / +174.5
   * - Hold at SS / TT / FF, both modes (ps)
     - +25.3 / +13.5 / +4.9
     - +25.8 / +13.2 / +4.5
   * - Power at the workload (mW)
     - 63.69
     - 64.31
   * - Combinational / registers / clock / register files (mW)
     - 16.42 / 11.67 / 8.98 / 26.63
     - 17.05 / 11.64 / 8.93 / 26.68
   * - Cell area (um2)
     - 8,940.5
     - 9,061.0
   * - Synthesized / placed cells
     - 43,145 / 51,758
     - 43,445 / 53,708
   * - IR drop VDD / VSS
     - 2.31% / 2.16%
     - 1.69% / 2.13%
   * - Worst slew at SS (ns)
     - 0.3116
     - 0.2739
   * - Core clock skew at SS (ps)
     - 42.9
     - 61.3
   * - Wire (um)
     - 602,260
     - 616,072

Power misses its goal by 0.31 mW. Sign-off's ``power/instances.tsv``
gives the second round's 1,330 delay cells 0.346 mW and the third round's
70 cells 0.019 mW. The placement estimate is shorter than most routes, so
it overstates the hold risk of every net that the round routes again, not
only of the sized flops' nets whose detours vanish. The next attempt
would keep the estimate to nets whose driver the round sized or moved.
The row stands in ``signoff/pending``; a sign-off of the same build with
it ended::

    OPEN  goals        8 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN sigatoka (not signed off): 31 passed; open: goals; not applicable: antenna, levels

``make -j3 power-report`` then wrote :doc:`../doc/power` from this
build's final database and its recorded sign-off. Not run: ``signoff run
--release`` and a release run from a clean clone.

The power miss is removed in :doc:`32-release-3-0-power`.
