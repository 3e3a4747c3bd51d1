Verification
============

The testbench (``tb/sigatoka_tb.sv``) drives the block at its ports only and
checks it against the reference model (``model/sigatoka_reference.sv``). Both
were written from :doc:`interface`. The files in ``rtl/``, ``model/`` and
``tb/`` are release 2.0's. The release is built and checked from a copy in
``build/source/`` with ``eco/status_bits.patch`` and
``eco/port_faults.patch`` applied, which change the RTL, the model and the
bench (Release 2.1 checks and Quiet exit, AXI handshakes and DRS packing,
below), and ``eco/bench_cases.patch``, which adds directed cases to the
bench and leaves the RTL as it is (Owed credits at a fall of link_up,
below). The bench's host holds the credits that the outbound flit headers
return and makes them usable 26 cycles after the
outbound beat 0 that carried them. Its memory-controller model answers reads
with DRS and writes with NDR from its own memory, and drives ``mc_idle``. Its
AXI master is clocked by its own divider, which follows ``axi_phase`` as the
integration notes require.

You run the bench with ``make bench``, which writes ``build/source/`` and
calls ``signoff run signoff/sigatoka.toml --only lock,design,bench``. Each run is
selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - 960 reads are held at the controller, then back-to-back flits of three
       writes over all LDs while the DRS are released at full rate, with
       random data without 0x00 or 0xFF bytes. The 1,200-cycle window starts
       60 cycles after the release. Prints ``rx_cycles_per_flit`` and
       ``tx_cycles_per_flit`` and gives the activity for power.
     - R1, R3, R15
   * - ``latency``
     - Single Req and RwD for every LD in early and late slots. Prints the
       worst ``request_latency_cycles``.
     - latency limit
   * - ``headers8``
     - 100 back-to-back eight-header flits. Reports the accept and east-port
       rates and requires at least 0.653 requests a cycle.
     - R5
   * - ``staging``
     - The worst staging pair (slots 8 to 15, then 1 to 8), LDs whose bank
       alternation collides, the bank-drift pattern with one LD at limit 1
       and 58 headers queued, and LD 2's 64 entries filled behind a deep
       staging FIFO by a host that answers at the next edge.
     - R2, R13, mutant 97
   * - ``errors``
     - Each malformed-flit rule, truncation after beats 0, 1 and 2, beats
       without a flit, out-of-range LD-IDs (four in one beat), unexpected
       NDR and DRS (two in one cycle), counters read and cleared, and
       ``ERR_UNEXPECTED`` and ``ERR_LD_RANGE`` driven into saturation.
     - error handling
   * - ``limit1``
     - One LD at limit 1 with 60-cycle responses while the others run.
     - R4
   * - ``backpressure``
     - NDR packing behind a stalled flit (see below), then random
       ``link_tx_ready``, ``mc_req_ready``, response stalls and beat gaps,
       then an LD with all lines full while ``mc_req_ready`` toggles and the
       host refills.
     - R14, NDR packing
   * - ``axi``
     - Reset values, weights and limits (a write of 0 reads 1), unmapped
       addresses, counter clear, six reads of a counting ``ERR_UNEXPECTED``,
       a read and write in one cycle, and 22 picks checked against weighted
       round robin.
     - R4, registers
   * - ``resets``
     - Each reset alone at its minimum length mid-traffic, both together
       from random starts, ``rst_n`` at each core cycle of an AXI write and
       read, and an access in the first cycle after each release.
     - R7, R17, R18
   * - ``link``
     - ``rst_n`` with and without a ``link_up`` cycle, a fall of ``link_up``
       with 31 reads held at the controller, reused tags, falls 0 to 2 edges
       behind the last beat of an inbound flit, whole or cut, falls for one
       and two cycles at the edge that takes a beat with requests, and a
       fall in the middle of an outbound flit.
     - R6, R16, R21
   * - ``random``
     - Two mixes in one seeded run, each with its own random weights, limits,
       ready patterns and latencies, and a few errors.
     - general
   * - ``testmode``
     - The single-request latency and an AXI read on ``clk``, then ``clk``
       stopped, ``test_mode`` high and ``axi_phase`` held low: the same
       latency and read in ``scan_clk`` cycles, registers, traffic, six reads
       of a counting ``ERR_UNEXPECTED``, and each reset for one ``scan_clk``
       cycle.
     - test mode

The workload's data has no 0x00 or 0xFF byte, so no byte of it is a zero
or a sign extension of its neighbour, the two cases that zero and
significance compression remove (Canal, González and Smith, "Value
Compression for Efficient Computation", section 2). Data that cannot be
compressed in this way gives no reduction of peak power (section 4.3 of the
same paper), so the workload's activity sets the peak power for the IR
analysis.

Every run checks per-LD order and exactly-once delivery, bit for bit, the
outbound flit layout, that no handshake completes while a domain's
synchronized reset can be asserted, that no flit leaves while the core must
be quiet, and that the credits granted never exceed the bound that the ports
can show (32 of each kind at the host, and for each LD at most 64 headers and
32 lines plus the five entries of the output queue). At the end of every run
the block must be drained, the host must hold 32 credits of each kind again,
and the counters must match the model.

Test mode
---------

The ``testmode`` run first measures two figures on ``clk``. A single Req
reaches ``mc_req_valid`` 5 edges after the last beat of its flit, and a
``CONFIG`` read takes 4 ``axi_clk`` edges. The run then stops ``clk`` low and raises
``test_mode`` while ``scan_clk`` is low, so that neither clock mux glitches,
and from there the bench settles each ``scan_clk`` edge as it settles a
``clk`` edge in the other runs. ``axi_phase`` is held low, so the AXI port
has a clock only if the divider is bypassed, and the bench's AXI master acts
at every ``scan_clk`` edge. The run then requires the following.

* The single Req takes 5 ``scan_clk`` edges and the ``CONFIG`` read 4, which
  shows that each domain advances one of its own cycles per ``scan_clk``
  cycle.
* Register writes and reads, 800 cycles of mixed traffic and the counting
  reads below pass every check of the other runs.
* When ``rst_n`` falls between two edges, ``mc_ndr_ready``, ``mc_drs_ready``,
  ``link_tx_valid`` and ``mc_req_valid`` are low 1 ns later. When it rises
  again one edge later, both readies are high 1 ns later. The reset reaches
  the ports with no synchronizer stage in either direction.
* That one edge of ``rst_n`` clears ``ERR_MALFORMED`` and leaves the core
  quiet (``STATUS`` reads 2).
* A waiting write response is withdrawn 1 ns after ``axi_rst_n`` falls, and
  one edge of ``axi_rst_n`` restores the weights.
* A write presented at the release of ``axi_rst_n`` is taken at the third
  ``scan_clk`` edge after it. One synchronizer stage would delay it to the
  fourth.

``scan_en`` stays low, because the RTL has no scan chains. Shift is checked
on the stitched netlist by ``scripts/scan_flush.py``. Copies of the RTL
without the test-mode arm of ``clock_mux``, ``clock_divider`` or
``reset_synchronizer`` each fail this run.

Register reads across the clock domains
---------------------------------------

The ``axi`` and ``testmode`` runs check what a read of a core-domain register
may return (:doc:`interface`, Registers). The bench presents an unexpected
NDR (LD-ID 15) at every edge, clears ``ERR_UNEXPECTED`` and reads it six times.
The clear zeroes the counter at the first core edge after the ``axi_clk``
edge that takes the write, and each later edge adds one. A read taken at
core edge ``e``, with the clear at edge ``c``, must therefore return
``e - c`` or ``e - c - 1``. The run also fails if the stream of NDRs breaks
between 16 edges before the clear and the last read. In the ``axi`` run all
six reads return ``e - c``, the RTL's value, which also shows that the clear
wins over the increment at its edge. In the ``testmode`` run all six return
``e - c - 1``, the earlier value.

Not checked by the bench: saturation of ``ERR_MALFORMED`` and
``ERR_TRUNCATED``, error returns larger than the credits that the host held,
flits that are both malformed and truncated, and the block's response to a
host that sends beyond its credits.

Coverage and mutants
--------------------

``make verify`` adds line and branch coverage and the drawn mutants, on
the release's sources in ``build/source/``. The runs cover 100% of the
lines (831 of 831) and 100% of the branches (319 of 319). Before
``eco/bench_cases.patch`` they covered 317 of 319 branches, and the two
not reached were the arms of ``credit_pool`` that floor the owed header and
data credits at zero (``rtl/credit_pool.sv`` lines 208 and 209 of the
patched copy, R21), which the ``link`` run now reaches (Owed credits at a
fall of link_up, below). The mutant check caught 29 of 30 mutants over all
modules and 20 of 20 in control logic. The one survivor is mutant 7, below.
Mutant 97 survived until ``eco/bench_cases.patch`` added a case for it to
the ``staging`` run (Mutant 97 with a fast host, below).

On release 1.x's RTL the mutant check caught 29 of 30 mutants over all
modules and 20 of 20 in control logic (``runs/03-mutants.rst``, and the release runs
``runs/19-tree-balance.rst``, ``runs/20-read-enable.rst`` and
``runs/21-vt-swap.rst``, the last two on the RTL with the line buffer's
read at every pick and the scheduler's tail entry loaded at every read). Run 18d caught 28 of 30 (below). The
survivor inverts the clock at the gate of staging entry 31 in
``slot_crossbar``::

    rtl/clock_gate.sv:11: u_header_queue.g_write[0].u_write_gate.clk inverted at pin CLK of u_slot_crossbar.g_entry[31].u_entry_gate.u_icg

The entry then loads at the falling edge, half a cycle before the rising
edge that should load it. The packed headers and the load enable come from
registers, so it loads the same data. A port can only differ if the entry
is read at an edge at which it is loaded again, which needs two loads of
one entry on consecutive edges with a read between them. The tail moves at
most four of the 32 entries a cycle, and an entry is loaded only while it is
free and read only while it holds a header. The credit rule keeps the
occupancy plus the header credits held by the host or in flight at or below
32, so with a host that keeps to its credits a load and a read of one entry
never fall on the same edge. Only a host that sends beyond its credits into
a full FIFO could bring them together, and the interface leaves the block's
behaviour undefined there, so no run is written for it. No zero-delay
simulation of legal traffic can catch the mutant, in RTL or at gate level.

What the mutant changes is timing, and static timing is the check that sees
it. With the entry's registers and its clock gate on the falling edge of
``core_clk``, the load enable from the tail pointer, the path from the
unpacker's lane registers through the packing muxes into the entry, and the
path from the entry to the header write registers all become half-cycle
paths, which sign-off's ``slack`` check times against 500 ps instead of
1 ns. The survivor stays listed.

The sign-off of run 18d (``runs/18-guided-eco.rst``) caught 28 of
30 and listed a second survivor, which the sign-off of the final run of
``runs/17-closure.rst`` had not listed::

    rtl/response_merger.sv:151: u_response_merger.window_space[0] stuck at 0 (Yosys's $sub, pin Y, bit 0 of 4)

Read from the RTL: ``window_space`` is the room left in the NDR packing
window, and the merger fetches at most that many NDR entries a cycle
(two at most). With bit 0 held at 0, a room of 1 reads as 0 and a room of 3
as 2, so the merger fetches nothing in a cycle where exactly one slot is
free and fetches the entry a cycle later. Responses still come out
complete and in order, so the function checks of the other runs pass.

The ``backpressure`` run starts with an NDR packing phase, which you can also
run alone with ``+test=ndrpack`` (not one of the listed runs, because
sign-off allows twelve). The interface requires a flit to take the NDRs that
are waiting, up to six. Release 1.0's bench requires every flit to carry
at least as many NDRs, up to six, as were taken 16 or more edges before its
beat 0 was first offered on the link and have not left in an earlier flit;
release 1.1's bench requires the same of NDRs taken two or more edges
before, the bound that the interface now states. At 16 edges a merger that
left out the NDRs arriving in the cycle in which beat 0 is formed passed the
``backpressure`` run; at two edges it fails.

In the release 1.0 bench the phase stalls a flit that carries one NDR while
six more are taken, lets the next flit, which carries the six, send its beat
0, and holds ``link_tx_ready`` low again behind it. One NDR, and in a second
round two, are taken four edges apart during the stall, which lasts about 30
edges, and the next flit must carry them all. With the mutation applied by
hand to ``rtl/response_merger.sv`` (bit 0 of ``window_space`` forced to 0),
the ``backpressure`` and ``ndrpack`` runs failed::

    ERROR [192] flit offered at edge 188 carried 1 NDR, but 2 had waited 16 edges or more (ages 40 36)

On the release 1.0 RTL every run of that bench passes. In the sign-off of
the release run (``runs/19-tree-balance.rst``) the mutant check drew the same
mutant as number 29 and the ``backpressure`` run caught it.

The same rule fails on the release 1.0 RTL when three or more NDRs are taken
behind a stalled flit that carries six, or nine or more behind a stalled
flit that carries one. The next flit then carries two NDRs although more
have waited about 30 edges, and the flits after it catch up. The 1.0 phase
therefore takes at most two NDRs behind the stalled flit and does not check
NDR packing after longer stalls.

NDR packing after long stalls
-----------------------------

Release 1.1 changes how the response merger fetches and counts NDRs
(``eco/ndr_packing.patch``), and its bench checks the same rule after stalls
of any length. The phase has three parts.

* Eight directed stalls of 30 to 70 edges behind a flit with six NDRs or with
  one, with 1 to 16 NDRs and up to four DRS taken behind the held beat.
* Twelve directed stalls of beat 3, from 4 to 100 edges. One to 12 NDRs are
  taken during the hold, 1 to 12 edges apart, some with DRS among them. In
  four of the stalls 3 to 20 NDRs are taken behind the flit's beat 0 first,
  so that the queue still holds entries while beat 3 waits. The next flit's
  beat 0 is first offered when the held beat 3 leaves, so it owes every NDR
  taken two or more edges before that, up to six.
* 60 random stalls of 3 to 100 edges, each begun at a queue fill level drawn
  from five bands (empty, 1 to 31, 32 to 63, 64 to 95, and 96 or more), while
  NDRs and DRS arrive at random rates. About half of them start as beat 2
  leaves, so that they hold beat 3.

The phase fails unless it held a flit with six NDRs and three taken behind
it, a flit with one and nine behind it, a beat 3 with three or more taken
behind it in both the directed and the random stalls, and a random stall in
each band. With ``+test=ndrpack`` the bench prints each flit's NDR count, the
edges for which each of its beats was held, and the NDRs taken behind its
beat 3.

``signoff run signoff/sigatoka.toml --only design,bench`` gave the following
results with release 1.1's bench (the ``tb/`` part of the patch).

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Response merger
     - ``backpressure``
     - First failing line
   * - Release 1.0
     - fails
     - ``ERROR [239] flit offered at edge 235 carried 2 NDR, but 3 had
       waited 2 edges or more (ages 32 28 24)``
   * - Release 1.1
     - passes
     -
   * - Release 1.1, without the count of NDRs taken while a formed beat 0
       waits behind a held beat 3
     - fails
     - ``ERROR [760] flit offered at edge 756 carried 1 NDR, but 3 had
       waited 2 edges or more (ages 29 25 21)``

The other eleven runs pass on all three. Release 1.1's patch is now part
of the sources, so ``make verify`` runs the bench, coverage and mutants on
1.1's RTL (at ``a720f92`` this was ``make verify-eco`` on a patched copy);
it passed 16 of 16 bench items, 100% of lines and 99.3% of branches (``rtl/credit_pool.sv``
lines 190 and 191, the owed credits held at zero, are no longer reached),
and 29 of 30 mutants and 20 of 20 in control logic, with the same survivor
as release 1.0. In a build of the bench without the
directed stalls of beat 3, the merger without that count still fails seven
times in the random stalls.

Release 2.0's power changes (:doc:`../runs/27-release-2-0-power`) gate the
response merger's spare, the held chunks and the header flags. ``make
verify`` on them (commit ``246fc3c``) passed 16 of 16 bench items, 100% of
lines and 99.3% of branches, 29 of 30 mutants over all modules and 19 of 20
in control logic. The first survivor is the clock-gate inversion above. The
second is new::

    rtl/header_queue.sv:87: 'write_ld[bank] == LD_BITS'(ld)' stuck at 1 in 'write_valid[bank] && write_ld[bank] == LD_BITS'(ld)', in the logic of u_header_queue.g_flags[2].flags

With it, a cycle that writes LD 2 on one bank and another LD on the other
also writes LD 2's flag at LD 2's next entry of the second bank. That entry
is written again before the reader reaches it, unless LD 2's queue is full,
when the next entry is the oldest one still waiting. So only a full queue
for one LD, with writes to two LDs in one cycle, can show the mutant, and
no run of the locked bench fills an LD's queue that way. The bench could
not be changed in release 2.0, so the survivor stayed listed. Release 2.1
shows that the bench's host cannot reach the case (Release 2.1 checks,
below).
A first version of the change wrote the flags of all LDs into one array,
from which Yosys inferred a memory; sign-off then could not prove the
control draw's mutant 109 equivalent and listed it as a survivor. The flags
now sit in one vector per LD; the draw on the final RTL holds another
mutant as number 109, which the ``latency`` run caught.

At gate level, sign-off's ``gatesim`` with release 1.1's bench fails the
``backpressure`` run on release 1.0's synthesized and final netlists (a
scratch configuration from ``signoff/sigatoka_eco1.toml`` with 1.0's
``files.synth`` and ``files.odb``, ``signoff run --only design,gatesim``:
22 of 24 items, both with the first error above, from all four starts),
and passes 24 of 24 on release 1.1's patched and final netlists in the
release run (:doc:`../runs/23-release-1-1`).

Release 2.1 checks
------------------

Release 2.1 adds bits 2 and 3 of ``STATUS`` (:doc:`interface`, Link state).
Its RTL, model and bench changes are ``eco/status_bits.patch``. At
``e428a76``, ``make verify-eco`` ran the bench, coverage and mutants on
that patch alone, in ``build/eco2/source/``, and its figures are given
below.

The model follows both bits from the pins at every core edge. Bit 2 is set
while the model's core is quiet and ``link_up`` is low, from the fourth edge
after ``rst_n`` rises, and is cleared by ``rst_n`` and by the initial grant.
Bit 3 is ``mc_idle``, and both are 0 while ``rst_n`` is low. The bench keeps
the model's two bits from the edge that takes each ``STATUS`` read, and
every read compares them along with the bits 1:0 that the run expects. A bit
that changed in the six core edges before the read may read either value,
and so may bit 2 from the edge at which the pins allow the exit until the
initial grant arrives, because the core may leave the quiet state before
its grant is seen.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - ``STATUS`` checks of release 2.1
   * - every run
     - 0xB at the end (active, ``link_up`` high, ``mc_idle`` high)
   * - ``axi``
     - 0xB after the grant and after a write to ``STATUS``
   * - ``resets``
     - 0xA after ``rst_n`` with ``link_up`` high, 0 under ``rst_n``, a read
       at each core cycle of a 3-cycle ``rst_n``, and with ``link_up`` low:
       0xC before ``rst_n``, 0 under it, 0xC after the release and 0xB after
       the grant
   * - ``link``
     - 0 under ``rst_n`` with ``link_up`` and ``mc_idle`` high, 0xA after
       ``rst_n`` without a ``link_up`` cycle, 0xC while quiet with
       ``link_up`` low, 0x4 and then 0x6 while the controller holds reads
       across a fall and rise of ``link_up``, reads back to back across the
       exit as the held reads drain, 0x3 while active with reads held and
       0xB after them, a read at each of eight core cycles around a fall of
       ``link_up`` in operation, and a read at each of eight core cycles
       around the exit, which the bench starts by raising ``mc_idle``
   * - ``testmode``
     - 0xA after one ``scan_clk`` cycle of ``rst_n``

The reads around a fall and around the exit require bit 0 and bit 2 to
differ, since they change at one sample. Bit 1 may fall one sample before
them at a fall. In the ``link`` run the reads around the fall return 0xB,
0x9 and 0xC, and those around the exit 0x6, 0xE and 0xB.

``make verify-eco`` passed 16 of 16 bench items, 100% of lines (818 of 818)
and 99.3% of branches (296 of 298, ``rtl/credit_pool.sv`` lines 190 and 191
as before), and 29 of 30 mutants and 19 of 20 in control logic, with the
two survivors of release 2.0 (7 and 97). No mutant of the draw lies in the
new logic. The runs whose figures the goals read did not move. Both
``make verify`` on release 2.0 and ``make verify-eco`` report 0.798
requests a cycle and 10.024 cycles a flit for ``headers8``, and 4.000 inbound
and 4.000 outbound cycles a flit in the ``workload`` window from 1,580 to
2,780 ns.

The new bench fails where it must.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Design
     - Result
     - Failing line, for example
   * - Release 2.0 RTL (``signoff run --only design,bench``, scratch
       ``design.json``)
     - 0 of 12 runs
     - ``ERROR [200] STATUS after rst_n reads 00000002, expected bits 1:0
       10, bit 2 (link_up low since quiet) 0 and bit 3 (mc_idle) 1``
       (``resets``). Every run fails at least ``STATUS at the end``.
   * - Release 2.0 synthesized and final netlists (``signoff run --only
       design,gatesim``, scratch configuration)
     - 0 of 24 items
     - The same error lines as on the RTL, from all four starts
   * - Release 2.1 RTL with bit 2 sampled one edge late
     - ``link`` fails
     - ``ERROR [1624] STATUS read with link_up falling at offset 3
       answered 00 with 00000008``
   * - Release 2.1 RTL with bit 2 showing a low ``link_up`` now, not since
       the core became quiet
     - ``link`` fails
     - ``ERROR [1280] STATUS while the controller holds reads reads
       00000002``

The last two are copies of the patched RTL changed by hand, built with the
same bench. On release 2.1's synthesized and final netlists (the third
build of :doc:`../runs/29-release-2-1-eco`), sign-off's ``gatesim`` passed
24 of 24 items.

Mutant 97 shows only when LD 2 holds 63 waiting headers, 32 of them in one
bank, and its 64th header is written in the same cycle as another LD's
header X goes into that bank. The two are then the oldest entries of the
staging FIFO, so all 63 waiting headers are older than X. When X enters the
FIFO, the credits held by the host or in flight can therefore only be X's
own, since 63 + 2 is more than the LD's 64 entries, and the credit for the
64th header is granted after X has entered. The block grants it 4 cycles
later at the earliest. With the bench's host, which spends a credit 26
cycles after the outbound beat 0 that carried it, the 64th header enters
the FIFO 34 cycles after X (measured in a scratch copy of the bench with
LD 2 held at limit 1). The FIFO writes its oldest header in every cycle
and holds 32, so X has been written by then. No run with this host can
catch the mutant.

A faster host leaves room in this count. Let ``d`` be the time from a grant
to the entry of the header that spends it (30 cycles with the bench's
host). X has to wait ``4 + d + 1`` cycles, and the staging limit, applied
``d`` cycles before X enters, allows at most ``31 - d`` headers ahead of
it, so ``d`` must be 13 or less, which is a host that answers within about
9 cycles of the outbound beat 0. Hosts that answer in 0 to 10 cycles were
tried in a scratch copy of the bench, with LD 2 held at limit 1 and about
7,000 generated traffic patterns, and none reached the case. This does not
prove that no such host can.

Mutant 97 with a fast host
--------------------------

:doc:`interface` bounds the credit loop from above only, so a host that
spends a credit at the edge after the outbound beat 0 that carries it keeps
to the rules. With such a host the case is reached, and
``eco/bench_cases.patch`` adds it to the ``staging`` run after the bank
drift. The bench's host then makes returned credits usable one edge after
the beat 0 instead of 26, and takes up the default again for the drain.

Each round holds LD 2 at limit 1 with its first request held at the
controller. LD 2's first waiting header is a RwD, whose flag the mutant
would clear. The host fills the staging FIFO with runs of headers that name
one bank, one header of each LD in a run and LD 2 first, until LD 2 has
room for a set number of headers. The model counts each LD's headers since
the core reset, which gives the bank of each LD's next header. The FIFO
then stays about 18 deep, and a run of four takes three cycles to drain
instead of two. The host next sends LD 2 alone up to its 63rd waiting
header, which fills LD 2's share of one bank, and puts a Req X of another
LD that names the same bank behind it in the same flit. LD 2's 64th header
is queued at once, so that the host sends it at the edge after its credit
arrives. When it was sent only after the credit had been seen, it entered
the FIFO one edge after X had left. The run takes rooms of 12 to 18
headers, one round each.

A scratch copy of the bench that watched the header queue found the two
writes in one cycle with 32 waiting LD 2 entries in X's bank for rooms 15
and 16 (edges 3,877 and 4,196). X left the FIFO 1 to 3 edges too early in
the other rounds. The bench cannot see the coincidence at the ports, so the
mutant check is what shows that the case does its work. On a scratch copy
of the patched RTL with the mutation applied by hand (the flag write of
``g_flags[2]`` taken for either bank whatever its LD), the ``staging`` run
fails first with ``ERROR [3906] LD 2 request out of order or corrupted``
and ``LD 2 write data differs``, since LD 2's first RwD leaves without
reading its line. On the patched RTL the run passes. ``make verify``
caught mutant 97 in the ``staging`` run, with 29 of 30 mutants over all
modules and 20 of 20 in control logic.

Quiet exit, AXI handshakes and DRS packing
------------------------------------------

``eco/port_faults.patch`` adds three rules to the model and the bench, each
checked in every run, and a directed case for each in an existing run.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Rule
     - Check in every run
     - Directed case
   * - Quiet exit (:doc:`interface`, Link state)
     - At the first offer of the initial grant after a quiet period,
       ``mc_idle`` was sampled high at an edge after the last ``mc_req_``
       handshake and before the offer, with ``link_up`` high after a low.
       A response taken before that sample is discarded, and the model
       names one that reaches the host.
     - ``link``: one Req of LD 2 waits in the output queue while
       ``link_up`` is low for two edges. The controller takes it from one
       edge before to six edges after the first edge that samples
       ``link_up`` high, lowers ``mc_idle`` from the next cycle and answers
       with a DRS 1 to 4 edges later (32 cases). Then ``link_up`` is low
       for one cycle, and for two, at the edge that takes a beat with
       requests (Requests taken at the fall of link_up, below).
   * - AXI handshakes (:doc:`interface`, Registers)
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` rise only for a write or read
       whose handshake took place.
     - ``axi``: the master enters its reset with ``axi_rst_n`` 0 to 3 core
       cycles after the slave sees its valids, and drops them at once. A
       clear of ``ERR_MALFORMED`` that did not complete leaves the count,
       and abandoned writes of ``WEIGHT`` and ``LIMIT`` must not change the
       scheduler's order between LD 0 and LD 1.
   * - DRS packing (:doc:`interface`, Outbound flits)
     - At the first offer of each beat 0, the flit carries every DRS taken
       two or more edges earlier, up to three, and none taken later than an
       edge earlier.
     - ``backpressure``, at its start: beat 3 of a flit with one DRS is
       held for 2 to 40 edges while DRS arrive in 11 patterns, so that the
       next beat 0 waits behind it.

The rules fail on release 2.1's RTL (``eco/status_bits.patch`` alone) and
pass on the release's, both under ``signoff run --only design,bench``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Release 2.1 RTL
     - First failing line
   * - ``link``
     - FAIL
     - ``ERROR [2576] initial grant first offered after edge 2576, but
       mc_idle was not sampled high with link_up high between the last
       request handshake at edge 2573 and that edge``, then the DRS taken
       at edge 2575 named as one that had to be discarded
   * - ``axi``
     - FAIL
     - ``ERROR [2380] BVALID rose before AXI edge 1190, but no write
       handshake waits for a response``, and ``ERR_MALFORMED after a clear
       with the AXI reset 0 core cycles after its valids were seen reads
       00000000, expected 00000002``
   * - ``backpressure``
     - FAIL
     - ``ERROR [53] flit first offered after edge 49 carried 1 DRS, but 2
       had been taken two or more edges before``, in 10 of the 11 patterns
   * - ``random``
     - FAIL
     - ``ERROR [136] flit first offered after edge 130 carried 2 DRS, but 3
       had been taken two or more edges before``

The other eight runs pass on both. A handover one edge before the rise of
``link_up`` does not show the fault of release 2.1, and neither does a DRS
latency of 1, since ``mc_idle`` is high again before the grant. The cases
run 165,343 core cycles in all, 1.8% more than release 2.1's bench. The
master drops its valids in a reset only in the directed cases, and the
``WEIGHT`` and ``LIMIT`` writes are seen only through the scheduler's order.

Owed credits at a fall of link_up
---------------------------------

The credit pool counts the header and data credits that the host holds or
has in flight. A grant raises the counts, and each allocation and each
returned credit lowers them. A fall of ``link_up`` sets both to zero. With a
host that keeps to its credits, only one case can take a count below zero,
and the arms of ``rtl/credit_pool.sv`` at lines 208 and 209 of the patched
copy hold it at zero there (R21). The case is a beat taken just before the
core turns quiet, whose allocations reach the pool after the fall has
cleared the counts. :doc:`interface` allows it, since ``link_up`` may fall
behind any beat and a flit cut by the fall keeps the messages that have
committed.

When the beat is taken at edge ``e`` and ``link_up`` is first sampled low
at edge ``e + 1``, the fall clears the counts at ``e + 2`` and the beat's
allocations lower them at ``e + 3``. The bench's host drops ``link_up`` in
the cycle after its last beat, which gives exactly that timing. When the
fall comes one edge later or more, it clears the counts at the edge of the
allocations or after it, and they stay at zero without the arms.

``eco/bench_cases.patch`` adds the case to the ``link`` run. The host sends
one flit and drops ``link_up`` 0, 1 or 2 edges after its last beat, with two
flits at each offset. The whole flit has seven Req in slots 1 to 7 and a RwD
in slot 11, so that beat 3 completes the write. The other flit is cut after
beat 1, with a RwD in slot 1 and Req in slots 6 to 10, so that beat 1
completes the write and commits two Req. After each fall the core must grant
32 header and 32 data credits again, and the requests that committed must
reach the controller and drain. A scratch copy of the RTL that prints every
floored sum showed both arms reached at offset 0 only, by 1 header and 1
line with the whole flit and by 3 headers and 1 line with the cut one.

With either arm removed in a scratch copy of the patched RTL, so that the
count takes the low eight bits of the sum, the ``link`` run fails at the
first case. Without the header arm it reports ``ERROR [3764] initial grant
of 0 header and 32 data credits, expected 32 and 32``, and without the data
arm ``ERROR [3764] initial grant of 32 header and 0 data credits, expected
32 and 32``. Both runs then stop on the drain of that case and the watchdog.

Requests taken at the fall of link_up
-------------------------------------

An active core takes the beat at the edge that first samples ``link_up``
low, and becomes quiet at the next edge. With ``link_up`` high again from
that next edge, the exit can be decided one edge later, while the beat's
headers are still in the unpacker's decoded lanes. The ``link`` run covers
this case with two flits, each with ``link_up`` low for one cycle and for
two:

- beat 0 with Req of LDs 0, 1 and 2 in slots 1 to 3, dropped at the edge
  that takes beat 0;
- a RwD of LD 0 in slot 1, dropped at the edge that takes beat 1, which
  holds the write's last data slot.

Both flits also carry a Req in slot 9, which is never sent. The controller
is always ready. The bench checks that the beat was taken at the edge that
first sampled ``link_up`` low and that every request of the cut beat reaches
the controller before the initial grant is first offered. Each of their
answers must be taken while the core is quiet, and none may reach the host.
The grant must be 32 and 32, and the next flit must count no truncation and
leave every ``INFLIGHT`` count at 0. The model closes the cut flit at that
edge.

With only the RTL hunks of ``eco/quiet_exit.patch`` reversed in a scratch
copy of the sources, ``signoff run --only design,bench`` passed 15 of the 16
items and failed ``link``::

    ERROR [4044] initial grant of 29 header and 32 data credits, expected 32 and 32
    ERROR [4056] DRS for LD 0 tag 6bd4 reached the host after the exit, but it answers a request of the flit cut at the fall of link_up at edge 4038
    ERROR [4165] initial grant of 31 header and 31 data credits, expected 32 and 32

The two-cycle cases pass on that copy too. With the mend, the run reports::

    [4061] link: link_up low from edge 4038, 3 requests handed over by edge 4049, 3 answers discarded, initial grant 32 and 32 offered after edge 4057
    [4195] link: link_up low from edge 4173, 1 requests handed over by edge 4182, 1 answers discarded, initial grant 32 and 32 offered after edge 4191

The handover check catches the unmended RTL only because its exit (edge
4043) comes before the first handover (edge 4047). The grant check does not
depend on that order. Answers are matched to the cut requests by LD and tag
alone, which is safe here because the block is drained before each case.

Workload seeds
--------------

The ``workload`` run stops with ``read backlog not issued`` when it is given
``+seed=3`` or ``+seed=4`` in a scratch run of the bench binary, and also
with ``+seed=7`` and ``+seed=8``. Its 960 held reads are spread over the
LDs at random. A scratch copy of the bench counted them for seeds 1 to 8 and
printed the block's state when the run stopped at cycle 8,001.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 42

   * - Seed
     - LD 0
     - LD 1
     - LD 2
     - LD 3
     - Result
   * - 1
     - 234
     - 249
     - 240
     - 237
     - passes
   * - 2
     - 237
     - 222
     - 249
     - 252
     - passes
   * - 3
     - 231
     - 242
     - 258
     - 229
     - stops, 957 issued, 3 reads of LD 2 waiting
   * - 4
     - 247
     - 257
     - 232
     - 224
     - stops, 958 issued, 2 reads of LD 1 waiting
   * - 5
     - 245
     - 245
     - 241
     - 229
     - passes
   * - 6
     - 249
     - 232
     - 237
     - 242
     - passes
   * - 7
     - 218
     - 243
     - 237
     - 262
     - stops, 953 issued, 7 reads of LD 3 waiting
   * - 8
     - 266
     - 224
     - 221
     - 249
     - stops, 949 issued, 11 reads of LD 0 waiting

Each seed that stops gives one LD more than 255 reads, its in-flight limit,
and the largest count in a seed that passes is 252. When the run stops, that
LD's count in ``u_ld_scheduler`` is 255 with its below-limit flag low, and
the reads still waiting are exactly those over 255. Every other LD has
nothing waiting, the host holds its 32 header and 32 data credits, and the
staging FIFO is empty. The controller releases no read until all 960 have
been issued, so the run cannot go on. This is a fault of the bench's
stimulus, and the RTL keeps the limit as :doc:`interface` requires.
Sign-off runs the default seed 1, whose largest count is 249, and the
stimulus of that run is left unchanged because its activity sets the power
figures.

Planted faults
--------------

Sign-off's ``faults`` check plants each ``[[fault]]`` of
``signoff/sigatoka.toml`` in a copy of the project and runs one of the
project's own checks there. The check must pass on a clean copy and fail on
the planted one with the line given below.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Fault
     - Planted
     - Check and line
   * - ``ld_count_unguarded``
     - The top without its ``LD_COUNT`` guard (a patch)
     - ``tests/cases/ld_count_elaboration.sh``, "ld_count: FAIL LD_COUNT=8
       elaborated"
   * - ``slvt_share_over``
     - ``tests/cases/slvt_share_over.v`` in place of the synthesized netlist
     - ``scripts/slvt_share.py``, "slvt_share: FAIL 37.50% SLVT"
   * - ``reset_xcheck_unreset``
     - ``tests/cases/reset_xcheck_unreset.v`` in place of the synthesized
       netlist
     - ``scripts/reset_xcheck.py``, "xcheck: unknown mc_req_valid"
   * - ``utilization_sparse``
     - The floorplan that ``tests/cases/utilization_sparse.tcl`` writes, in
       place of ``build/flow/db/2_taps.odb``
     - ``scripts/utilization.py --target 48 --tolerance 1``, "utilization:
       FAIL 14.69%"
   * - ``scan_flush_bypass``, ``scan_flush_inversion``
     - The small stitched case of ``tests/cases/scan_flush_case.py`` with the
       second flop of chain 5 off the shift path, or with the wrong inversion
       listed for chain 9 (patches of the case script)
     - ``scripts/scan_flush.py``, "flush: 1 of 16 chains failed"

The netlist and floorplan faults need the synthesized netlist and the
floorplan database in ``build/`` (``make flow-synth``, then
``build/flow/db/2_taps.odb``). With both built, ``signoff run
signoff/sigatoka.toml --only faults`` caught all six. The clock tree and clock
slew cases of ``make check-faults`` are not listed, because their clean
input is the back end's clock tree database (``build/backend/db/4_cts.odb``),
which that build does not hold, and an entry that cannot run fails the check.
They run under ``make check-faults`` only.

Protocol models
---------------

Two Murphi models check the credit loop and the two-bank header write
(:doc:`models`). You run them with ``make model``, outside CI.
