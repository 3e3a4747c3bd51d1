Sigatoka-MUX design plan
========================

Sigatoka-MUX is the LD-ID flit demultiplexer and response merger of a CXL
memory expander with one x8 port at 64 GT/s. It takes 256-byte M2S flits from
the link layer on the west edge, sorts their requests and write lines into
per-LD queues, schedules them to the memory controller on the east edge, and
packs the controller's NDR and DRS responses into S2M flits that leave by the
west edge. It is one flat block in ASAP7, clocked at 1.0 GHz, with 14 SRAM
macros. What you can see at its ports and registers is in
:doc:`interface`. The pipeline and the unit boundaries are in :doc:`units`.
The floorplan, pins and power grid are in :doc:`floorplan`.

.. list-table:: Level and names
   :header-rows: 1

   * - Item
     - Name
   * - level, top module, sign-off configuration
     - ``sigatoka`` (``signoff/sigatoka.toml``)
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``core_clk`` on ``clk``, 1.0 ns; ``axi_clk``, generated, ``clk``
       divided by 2; ``scan_clk``, 10 ns, shift mode only
   * - resets
     - ``rst_n`` (core), ``axi_rst_n`` (AXI), active low
   * - LD count
     - ``LD_COUNT`` = 4, the only value supported

LD count
--------

The queues are split evenly between the LDs, so the host may hold no more
credits than the emptiest share can take. Each LD owns ``128 / LD_COUNT``
lines. A three-line flit every four cycles is 0.75 lines a cycle, so the
credit loop (from a credit's return to the write that spends it) may take at
most ``lines per LD / 0.75`` cycles.

.. list-table:: Credit loop budget
   :header-rows: 1

   * - ``LD_COUNT``
     - Lines per LD
     - Loop allowed
     - Outside the block
   * - 4
     - 32
     - 42 cycles
     - 30 cycles
   * - 8
     - 16
     - 21 cycles
     - 9 cycles
   * - 16
     - 8
     - 10 cycles
     - none

About 12 cycles of the loop are inside the block. At 64 bytes a nanosecond a
256-byte flit takes 4 ns on the link, and CRC needs the whole flit, so the
outbound flit that returns a credit and the inbound flit that spends it take
8 of the outside cycles before any PHY, FEC, link layer or host delay. At
``LD_COUNT`` = 8 one cycle would remain for all of those, so the full write
rate could not be held. ``LD_COUNT`` is therefore 4, whatever the cell count.
The cell counts at 4 and 8 are recorded under Size. The testbench's host
model answers in 26 cycles outside the block.

The design supports ``LD_COUNT`` = 4 and no other value. Eight and sixteen
LDs fail the credit loop above. From eight LDs on, the register map also
overlaps itself, because the per-LD blocks are four words apart:
``WEIGHT[4]`` to ``WEIGHT[7]`` would fall on ``LIMIT[0]`` to ``LIMIT[3]``
(0x020 to 0x02C), and the higher limits and in-flight counts on ``INFLIGHT``
and the error counters. Fewer LDs, or a count that is not a power of two,
have never been synthesized or simulated, and the testbench and reference
model are written for four. The top therefore stops elaboration with
"sigatoka: LD_COUNT must be 4" for any other value.
``tests/cases/ld_count_elaboration.sh`` elaborates the top with Yosys and
slang at 4, which must pass, and at 8, which must stop with that message.
Sign-off's faults check also runs it on a copy of the project whose top has
lost the guard, where it must fail.

Size
----

The macros take 12 x 280.9 + 2 x 234.1 = 3,839 um2. The core is computed
from the synthesized cell area and the macro area at 48% utilization, 1.5
times as tall as wide, by ``scripts/outline.py``.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - ``LD_COUNT``
     - Cells
     - Cell area (um2)
     - Run
   * - 4
     - 46,632
     - 6,942.8
     - ``runs/01-synthesis-size.rst``
   * - 8
     - 49,894
     - 7,320.2
     - ``runs/01-synthesis-size.rst``

Both counts lie within 4% of the planned 48,000, and 4 is also the nearer.
With about 6,940 um2 of cells and 3,839 um2 of macros, 48% utilization
gives a core of about 22,500 um2. At 1.5 times as tall as wide that is
122.7 um by 185.8 um, taller than the 180.2 um that three macro columns of
four and a 40 um south band need (see :doc:`floorplan`).

Clocks and resets
-----------------

The core tree starts at ``clk`` and passes the clock mux (``clock_mux``),
which selects ``scan_clk`` when ``test_mode`` is high. The AXI clock comes
from ``clock_divider``, a register that loads ``axi_phase`` on every core
edge, followed by a mux that selects ``scan_clk`` in test mode. The SDC
creates ``axi_clk`` on the output of that mux as ``clk`` divided by two. The
AXI master must clock its own divider from the same ``axi_phase`` net, so the
two AXI clocks cannot come up a core cycle apart after a reset, which a
divider that restarts on its own reset release could do. Paths between
``core_clk`` and ``axi_clk`` are timed as synchronous paths.

Each reset passes a two-flop synchronizer in its own domain
(``reset_synchronizer``), for assertion and release alike, and the
synchronizer is bypassed in test mode. Every other register resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. A reset
of one domain therefore reaches the port gating and the register D pins of
that domain only at a clock edge, and it never reaches running logic of the
other domain at an arbitrary time. Ready and valid outputs are gated by the
synchronized reset. The minimum reset lengths are derived in
:doc:`interface`.

Queues and their depths
-----------------------

The header staging FIFO takes up to four headers a beat and writes two a
cycle into the banks. A pair of eight-header flits back to back (slots 8 to
15, then 1 to 8) brings 4, 4, 3 and 4 headers on consecutive edges, and
headers of different LDs whose alternation names the same bank are written
one a cycle. Under the worst alternation the FIFO drains at one header a
cycle while it fills at two, for as long as the host holds header credits, so
no fixed depth covers every pattern unless the credits cover the FIFO. The
credit rule therefore counts the staging FIFO as a third share: header
credits outstanding plus FIFO occupancy never exceed its 32 entries. At 32,
the three-line workload needs 0.75 headers a cycle over a loop of at most 42
cycles, 31.5 credits, so the FIFO term costs it nothing. Eight-header flits
are taken at the flit rate while credits last (four flits) and then at 32
headers a loop, which at the bench's loop of about 40 cycles is 0.8 requests
a cycle against the east port's one.

Each LD's headers alternate strictly between the banks. The read side
alternates in the same way, so the two banks of an LD never differ by more
than one entry and a header with a valid credit always has a place in its
bank. The rule of keeping the banks within one entry by writing to the
emptier one fails when the read side drains one bank first (the bank-drift
case in :doc:`design_review`).

The read path from pick to the ``mc_req_`` output queue never stalls. A pick
reserves an output queue entry, which is returned at the handshake that takes
it, four cycles after the pick at the earliest. Five entries therefore keep
picks going at one a cycle. Entries and lines are released at their macro
read, one cycle after the pick, so the data of a freed entry has always been
read before its credit can return.

The scheduler's idle flag is set at the edge of the last handshake, while
the registered ``mc_idle`` still shows the controller as it was before
that edge. The quiet state's exit therefore needs the flag at this edge
and at the one before, so that the ``mc_idle`` sample that it reads was
taken after the controller took the request.

The unpacker takes a beat while the core is active, the beat at the edge
that first samples ``link_up`` low included. The core is quiet from the next
edge and can leave at the one after, while that beat's headers are still in
the unpacker's decoded lanes. The staging FIFO and the free counts take them
only at that edge, so the exit also needs the decoded lanes to be empty. A
write's line needs no term of its own, because the finish of a write sets
the decoded lane of its header at the same edge.

The DRS staging holds four lines: three for the flit being sent, whose codes
are all in beat 0, and one being taken. A line frees as the beat that
carries its last slot is written into the outbound skid, in beats 1, 2 and
3, so the next flit again finds three complete lines. The
NDR queue has 128 entries in two banks and feeds a window of eight entries in
flops, from which a flit takes up to six NDR. The window holds the NDRs of the
flit being sent until its beat 3. From release 1.1 on, the fetch refills it
at two entries a cycle from the cycle in which they shift out, and at beat 0
a flit counts the entries held for it and up to four still in the queue,
which all reach the window before beat 3. A beat 0 that waits in the
outbound skid behind a held beat has not been seen by the link, so it is
formed again in every cycle that it waits. Its NDR count is topped up, and
lines that complete during the wait take the DRS places that it left empty,
while it keeps the credits that it took when it was first formed. The
packer's line selects hold the plan, so beats 1 to 3 follow it unchanged,
and ``link_tx_ready`` still reaches only the skid. Release 1.0 counted only
the entries already in the window and freed their room a cycle late, so a
flit after a stall could carry two NDR while more had waited
(:doc:`release`).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 0.63 V, 100 C
   * - ``link_`` input to the beat register
     - 1000 - 350 - 30 ps, less the 5% derate, about 570 ps
   * - ``mc_`` input to its register
     - 1000 - 500 - 30 ps, less the derate, about 420 ps
   * - ``s_axi_`` input to its register
     - 2000 - 900 - 30 ps, less the derate, about 970 ps
   * - macro clock to output (218 ps, 10% derated) to the read register
     - one short hop in the channel beside the macro
   * - scheduler pick
     - one cycle, with no macro or port on the path
   * - ``mc_req_ready``, ``link_tx_ready``
     - into the output queue and skid only

SLVT cells stay at or below 28% of all cells. Synthesis maps registers to
LVT; the tree buffers and clock gates are SLVT. From release 2.0, a stage
after the setup swap gives the LVT cells with setup slack to spare, most
registers among them, their RVT twins for power
(``flow/stage_eco_power.tcl``). From release 3.0 it does the same for the
SLVT cells outside the clock tree, and the stage before the final one repairs
the nets over 272 ps of slew at SS on the routed parasitics and routes
them again (``flow/stage_eco_slew.tcl``).

Test
----

Every register but the reset synchronizers becomes a scan flop, in one of 16
chains stitched by placement. Registers on ``axi_clk`` are kept in chains of
their own, and no chain ends on a synchronizer stage. Clock gates take
``scan_en`` on their test enable. A scan-shift simulation of the routed
netlist flushes every chain.

Spare cells
~~~~~~~~~~~

From release 2.0 on, the layout carries spare cells, so that a later fix can
be made in the metal layers alone. They take about 1% of the cell area and
stand in 48 clusters spread over the logic area. No cluster lies inside a
macro, its halo or a read channel. Every cluster holds the LVT cells
below, and its ``TIELOx1`` ties every input of the cluster low. The gate
outputs are left open. Each spare instance is named
``spare_<cluster>_<kind>_<n>``, and the tie net of a cluster is
``spare_<cluster>_low``.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Cell
     - Kind in the name
     - Count
     - Area in the cluster (um2)
   * - ``NAND2x1_ASAP7_75t_L``
     - ``nand2``
     - 2
     - 0.175
   * - ``NOR2x1_ASAP7_75t_L``
     - ``nor2``
     - 2
     - 0.175
   * - ``AOI21x1_ASAP7_75t_L``
     - ``aoi21``
     - 1
     - 0.117
   * - ``OAI21x1_ASAP7_75t_L``
     - ``oai21``
     - 1
     - 0.117
   * - ``AOI22x1_ASAP7_75t_L``
     - ``aoi22``
     - 1
     - 0.146
   * - ``OAI22x1_ASAP7_75t_L``
     - ``oai22``
     - 1
     - 0.146
   * - ``INVx2_ASAP7_75t_L``
     - ``inv``
     - 2
     - 0.117
   * - ``BUFx2_ASAP7_75t_L``
     - ``buf``
     - 1
     - 0.073
   * - ``AO22x1_ASAP7_75t_L``
     - ``ao22``
     - 1
     - 0.131
   * - ``SDFHx1_ASAP7_75t_L``
     - ``sdfh``
     - 2
     - 0.729
   * - ``TIELOx1_ASAP7_75t_L``
     - ``tielo``
     - 1
     - 0.044

The kit has no MUX2, so ``AO22x1`` stands in for a mux.

A cluster takes 1.968 um2, so the 48 clusters take 94.5 um2 in 720 cells,
0.99% of release 1.1's final cell area of 9,568.6 um2. The spare flops are
the same scan flop that the other registers became. Each one takes
``scan_en`` on SE and the ungated core clock net ``core_clk`` on CLK. The
clock tree hangs it on the nearest leaf buffer of ungated registers, and the
chain stage stitches it like any other ``core_clk`` flop. Only D is tied,
so a fix that rewires D and QN leaves the chains whole.

``scripts/check_placed.py`` holds the placed design to these rules:

* Every cluster holds each kind above and a tie cell.
* The spare area is 0.8% to 1.5% of the standard-cell area, taps and fill
  aside. The share is higher at placement than at the end, because repair
  and the clock tree add cells later.
* Every spare cell is ``FIRM`` on a free site of a row, outside the macros,
  their halos and the read channels.
* No point of the logic area, sampled every 2 um, is more than 25 um
  (Manhattan) from a cluster centre.
* Every spare flop is an SDFH with SE on ``scan_en`` or its buffers, D on
  a tie net, and CLK on ``core_clk`` or on a tree buffer or clock gate
  below it.
* Every input of a spare gate is on a tie net, and no gate output drives a
  load.

Verification
------------

The protocol rules were model-checked before the queue and credit RTL was
written (:doc:`models`). A reference model in ``model/`` gives the expected
behaviour at the ports, and the testbench in ``tb/`` was written from
:doc:`interface` alone. Its runs are listed in :doc:`verification`.
