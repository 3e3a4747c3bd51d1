Sigatoka-MUX interface
======================

Sigatoka-MUX sits between the CXL link layer of a memory expander and its
memory controller. It takes 256-byte M2S flits from the link layer, checks and
decodes their request and write messages, keeps them in per-LD queues and
issues them to the memory controller one request a cycle. It takes the
controller's NDR and DRS responses, packs them into 256-byte S2M flits and
returns M2S credits in the header of every outbound flit. This page gives
everything that you can see at the ports and registers. Every figure below
that depends on the build parameter is given for its one supported value.

.. list-table:: Build parameter
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``LD_COUNT``
     - 4 only. Any other value stops elaboration with an error.
     - At eight LDs the credit loop leaves 9 cycles outside the block, less
       than the link layers and the host need, and the register map below
       overlaps (``WEIGHT[4]`` would be ``LIMIT[0]``). Fewer LDs were never
       built or simulated (see the plan).

Clocks and resets
-----------------

``clk`` is the core clock (``core_clk``, 1.0 GHz). The AXI4-Lite port runs on
``axi_clk``, which the block divides from ``clk`` by two. The divider register
loads ``axi_phase`` on every rising edge of ``clk``, so ``axi_clk`` is high in
the core cycle after a cycle in which ``axi_phase`` was high. You must drive
``axi_phase`` from the same toggle register that clocks your AXI master's own
divider, so that both AXI clocks have one phase. ``axi_phase`` must toggle on
every core cycle whenever ``clk`` runs, in reset too. Every ``s_axi_`` port
is timed against the rising edge of ``axi_clk``.

``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` serve
scan test only. With ``test_mode`` high, both ``core_clk`` and ``axi_clk`` are
replaced by ``scan_clk``, and the reset synchronizers pass ``rst_n`` and
``axi_rst_n`` straight through. Hold ``test_mode`` and ``scan_en`` low in
functional operation.

Both resets are active low. Each passes a two-stage synchronizer in its own
clock domain, so assertion and release both take effect on a clock edge, two
to three cycles after the pin changes. The clocks must run during reset.

.. list-table:: Resets
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - Every queue, pointer, counter, the credit pool, the scheduler and the
       packer return to their reset state. Inbound beats are ignored.
       ``mc_req_valid``, ``link_tx_valid``, ``mc_ndr_ready`` and
       ``mc_drs_ready`` are low. The AXI registers keep their values, and AXI
       reads of core status (error counters, in-flight counts) return their
       reset values. After release the core is quiet (see Link state) until
       ``link_up`` has been seen low and then high.
   * - ``axi_rst_n`` low
     - The AXI registers return to their defaults, and the core uses the
       defaults from the next core cycle. ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low. Core
       traffic goes on.
   * - both low
     - Both of the above.

No port accepts or offers a transfer in a cycle in which the synchronized
reset of its domain is asserted. A ready or valid output is low from the
first core edge at which the synchronizer output is asserted until the first
edge at which it is released.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 3 cycles of ``clk``
     - Two cycles so that the first synchronizer stage samples the low level
       at one edge with a whole cycle of margin, and one edge at which every
       core register, all of which reset synchronously, is cleared. No
       handshake has to finish, because the ports are gated at the same edge.
   * - ``axi_rst_n``
     - 3 cycles of ``axi_clk`` (6 of ``clk``)
     - The same rule in the AXI domain. A write or read response that is
       pending is dropped.

A reset shorter than its minimum may be missed or may reset only part of the
domain. An access in the first cycle after the synchronized release is served
normally.

Ports
-----

Every output is driven from a register, except the ``mc_req_`` request
fields, which are selected from the output queue's entries by a registered
head pointer. Every input that is not a clock or reset goes to a register
through at most one level of logic, except the ``ready`` inputs, which feed
the skid or output queue of their port only, and ``s_axi_awvalid``,
``s_axi_wvalid`` and ``s_axi_arvalid``, which also enable the register
writes and responses at the edge that completes a transfer.
Input and output delays are in the plan.

Once offered, an outbound beat or a request stays on its port, unchanged,
until it is taken. Only a core reset withdraws it.

.. list-table:: West edge, link layer (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``link_rx_valid``
     - in
     - 1
     - An inbound beat is on ``link_rx_data``. There is no ready: the link
       layer is held back by M2S credits only.
   * - ``link_rx_sof``
     - in
     - 1
     - The beat is beat 0 of a flit.
   * - ``link_rx_data``
     - in
     - 512
     - Beat ``b`` carries slots ``4b`` to ``4b+3``, slot ``4b+j`` on bits
       ``128j+127:128j``.
   * - ``link_up``
     - in
     - 1
     - High while the link is up and the host's credit counters are live.
   * - ``link_tx_valid``
     - out
     - 1
     - An outbound beat is on ``link_tx_data``.
   * - ``link_tx_ready``
     - in
     - 1
     - The link layer takes the beat at this edge if ``link_tx_valid`` is
       high.
   * - ``link_tx_sof``
     - out
     - 1
     - The beat is beat 0 of a flit.
   * - ``link_tx_data``
     - out
     - 512
     - Slots as on ``link_rx_data``.

.. list-table:: East edge, memory controller (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mc_req_valid``, ``mc_req_ready``
     - out, in
     - 1, 1
     - Request handshake.
   * - ``mc_req_write``
     - out
     - 1
     - 1 for a write (RwD) with its line on ``mc_req_data``, 0 for a request
       without data (Req).
   * - ``mc_req_opcode``
     - out
     - 4
     - Opcode field of the M2S header, passed unchanged.
   * - ``mc_req_ld_id``
     - out
     - 4
     - LD-ID, always below ``LD_COUNT``.
   * - ``mc_req_tag``
     - out
     - 16
     - Tag, passed unchanged.
   * - ``mc_req_address``
     - out
     - 46
     - Address bits 51:6 (a 64-byte line).
   * - ``mc_req_meta``
     - out
     - 4
     - Meta field (bits 1:0) and meta value (bits 3:2), passed unchanged.
   * - ``mc_req_snoop``
     - out
     - 3
     - Snoop type, passed unchanged.
   * - ``mc_req_data``
     - out
     - 512
     - Write line, byte ``i`` on bits ``8i+7:8i``. Zero for a Req.
   * - ``mc_ndr_valid``, ``mc_ndr_ready``
     - in, out
     - 1, 1
     - NDR handshake.
   * - ``mc_ndr_opcode``
     - in
     - 3
     - NDR opcode.
   * - ``mc_ndr_ld_id``
     - in
     - 4
     - LD-ID of the request that this answers.
   * - ``mc_ndr_tag``
     - in
     - 16
     - Tag of that request.
   * - ``mc_ndr_meta``
     - in
     - 4
     - Meta field and value.
   * - ``mc_drs_valid``, ``mc_drs_ready``
     - in, out
     - 1, 1
     - DRS handshake.
   * - ``mc_drs_opcode``
     - in
     - 3
     - DRS opcode.
   * - ``mc_drs_ld_id``
     - in
     - 4
     - LD-ID.
   * - ``mc_drs_tag``
     - in
     - 16
     - Tag.
   * - ``mc_drs_meta``
     - in
     - 4
     - Meta field and value.
   * - ``mc_drs_poison``
     - in
     - 1
     - Poison, passed to the host.
   * - ``mc_drs_data``
     - in
     - 512
     - Read line.
   * - ``mc_idle``
     - in
     - 1
     - High only when the controller holds no request from this block and
       has no response left to send. It may be low at other times, and a
       quiet core then stays quiet.

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``axi_phase``
     - in
     - 1
     - Phase of ``axi_clk``, timed to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 
     - Write address channel.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 
     - Write data channel.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 
     - Write response channel.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 
     - Read address channel.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 
     - Read data channel.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz.
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` for every register and bypasses the reset
       synchronizers.
   * - ``scan_en``
     - in
     - 1
     - Shift enable for the scan chains and the clock gates' test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain ends. ``scan_out`` is low in the RTL; the chains are
       stitched in layout.

Inbound flits
-------------

A flit is 16 slots of 16 bytes sent as four beats. Slot 0 is the flit
header, and bits ``2(s-1)+1:2(s-1)`` of it hold the code of slot ``s`` for
``s`` from 1 to 15. The other bits of slot 0 are ignored.

.. list-table:: Inbound slot codes
   :header-rows: 1

   * - Code
     - Slot holds
   * - 0
     - nothing
   * - 1
     - a request header (Req)
   * - 2
     - a write header (RwD), followed by its four data slots
   * - 3
     - a data slot

.. list-table:: M2S header slot
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode
   * - 7:4
     - LD-ID
   * - 23:8
     - tag
   * - 69:24
     - address bits 51:6
   * - 73:70
     - meta field (71:70) and meta value (73:72)
   * - 76:74
     - snoop type
   * - 127:77
     - ignored

A write header at slot ``s`` is followed by its data in slots ``s+1`` to
``s+4``, data slot ``k`` carrying bytes ``16k`` to ``16k+15`` of the line. A
flit is well formed when every code 2 has four code 3 slots after it, all
within slot 15, every code 3 belongs to such a write, and there are at most
eight headers (codes 1 and 2 together). A flit therefore holds at most three
writes.

Messages take effect in slot order. A request header commits in the cycle in
which its beat is taken. A write commits when its last data slot is taken.

Credits
-------

The host holds header credits, one for each M2S message, and data credits,
one for each write line. It must not send a message without the credits for
it. The block returns credits in the header of each outbound flit.

Each LD owns 64 header entries (32 in each bank) and 32 lines. The header
staging FIFO holds 32 headers. The block grants a credit only where every
message that it can then receive still fits, whatever its LD:

* the header credits held by the host or in flight through the unpacker
  never exceed the smallest free header count over the LDs, nor the free
  entries of the staging FIFO;
* the data credits held by the host or in flight never exceed the smallest
  free line count over the LDs.

A header entry is in use from the cycle in which its header enters the staging
FIFO until the cycle in which the memory read of its entry is done. A line is
in use from its write until its memory read is done. When these free,
the difference becomes available and is returned in the next outbound flit,
at most 255 of each kind a flit. If credits are waiting and no flit is being
sent, the block sends a flit without messages. One LD's backlog therefore
throttles every LD.

Credits start at zero after reset and whenever the link goes down. The
initial grant (32 header credits and 32 data credits, limited by the staging
FIFO) goes out in the first flit after the core leaves the quiet state, and
never on reset release alone.

The credit loop is the time from a credit's return in an outbound flit header
to the end of the write that spends it. Three lines a flit, 0.75 lines a
cycle, need 0.75 times the loop to be no more than the 32 lines that an LD
owns, so the loop must not exceed 42 cycles. About 12 of them are inside the
block. The host model in the testbench answers in 26 cycles, from the
outbound beat 0 that carries the credits to the inbound start of flit that
spends them, so the link layers, the PHYs and the host may take at most
that between them for the full write rate.

Order and resources
-------------------

Within an LD, requests reach the memory controller in the order of their
slots in the inbound flits. Between LDs the order is free, and two requests
for one address from two LDs may reach the controller in either order.

.. list-table:: Where requests meet
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two headers need the same header bank in one cycle
     - The older is written, the younger waits a cycle in the staging FIFO.
   * - Two headers of one LD in one cycle
     - Each LD's headers alternate between the banks, so they always split.
   * - Several LDs have a visible request in one cycle
     - The scheduler picks one (see Scheduling). The others wait.
   * - A pick and a response for the same LD in one cycle
     - The in-flight count goes up by one and down by one. A response that
       finds the count at zero is unexpected (see Scheduling), and the pick
       still raises the count.
   * - An NDR and a DRS for the same LD in one cycle
     - Both count, the NDR first.
   * - A counter clear and a core increment of that counter at one edge
     - The clear wins, and the increment is lost. The clear acts at the
       first core edge after the ``axi_clk`` edge that completes the write.
   * - An AXI read and write of the same register in one cycle
     - The read returns the value from before the write.

Scheduling
----------

A request is visible to the scheduler from the cycle after its header entry
is written, and a write only once its line is written. In each cycle the
scheduler picks at most one LD among those with a visible request whose
in-flight count is below its limit, and only while the ``mc_req_`` output
queue has a free entry that this pick can reserve.

The pick follows weighted round robin. The scheduler keeps a current LD and
the number of picks it has made in its turn. If the current LD is eligible
and has made fewer picks than its weight, it is picked again. Otherwise the
first eligible LD after it in increasing LD-ID order (wrapping) is picked and
becomes current with one pick made. After ``rst_n`` the current LD is 0, with
no picks made.

Each pick raises the LD's in-flight count by one. An NDR or DRS with LD-ID
``k`` lowers LD ``k``'s count by one at the second edge after its
handshake. A response for an LD whose count is zero,
or whose LD-ID is not below ``LD_COUNT``, leaves the counts alone, is still
forwarded to the host and counts in ``ERR_UNEXPECTED``.

Latency
-------

Cycle 0 is the edge that takes the last beat of a flit. Without contention
a request is valid on ``mc_req_`` from the eighth edge after the edge that
takes the beat that commits it, so every request of the flit is valid by
edge 8.

Outbound flits
--------------

Outbound flits have the same slot numbering. Slot 0 is the flit header.

.. list-table:: S2M flit header (slot 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 29:0
     - codes of slots 1 to 15: 0 nothing, 1 header slot, 3 data
   * - 39:32
     - header credits returned
   * - 47:40
     - data credits returned
   * - other
     - zero

The slots have fixed places. Slot 1 holds the headers of up to three DRS,
whose lines follow in slots 2 to 5, 6 to 9 and 10 to 13 in header order.
Slots 14 and 15 hold up to three NDR each. A slot that is not used has code 0
and carries zeros. Three DRS and six NDR fit in one flit.

.. list-table:: S2M header slot
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - header 0
   * - 79:40
     - header 1
   * - 119:80
     - header 2
   * - 127:120
     - zero

Headers fill a slot from header 0 upwards, and an unused header is zero.

.. list-table:: S2M header (40 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - 0 for NDR, 1 for DRS
   * - 4:2
     - opcode
   * - 8:5
     - LD-ID
   * - 24:9
     - tag
   * - 28:25
     - meta
   * - 29
     - poison (DRS), zero for NDR
   * - 39:30
     - zero

Responses leave in the order in which they were taken, DRS among DRS and NDR
among NDR. A flit carries every DRS taken two or more edges before its
beat 0 is first offered, up to three, and may carry one taken an edge
before. It carries the NDRs that are waiting, up to six. An NDR is waiting
from the second edge after the one at which it was taken, so a flit carries
every NDR taken two or more edges before its beat 0 is first offered.
Release 1.0 does not meet the NDR rule after a stall of the link
(:doc:`release`).
``mc_drs_ready`` is high while a DRS staging line is free, except in the
cycle after one in which it was high with a single line free and no line
freed. In that cycle it is low whether or not a DRS was taken. A
line frees in the cycle in which the beat that carries its last slot is
written into the outbound skid, which can be before the link takes that
beat. ``mc_ndr_ready`` is high while the NDR queue of 128 entries has room,
except in the cycle after one in which it was high with 127 entries in use
and no entry freed. In that cycle it is low whether or not an NDR was
taken.
A flit is always four beats, and beats of one flit are offered on
consecutive cycles unless ``link_tx_ready`` holds them back.

Link state
----------

The core is quiet after reset and after every fall of ``link_up``. While
quiet, it ignores inbound beats and counts no error for them. It sends no
new flit, grants no credit, and takes NDR and DRS at full rate and discards
them. Those responses still lower the in-flight counts and are not counted
as errors. Requests already queued are still issued to the memory
controller.

A fall of ``link_up`` also discards the responses waiting in the NDR queue
and the DRS staging. The outbound beat on offer when the fall makes the core
quiet stays on offer until the link layer takes it, even after ``link_up``
rises again, and the beats behind it are dropped. An inbound flit cut by the
fall counts no error, and the first start of flit after the exit is not a
truncation.

The core leaves the quiet state when ``link_up`` has been low at some time
since it became quiet and is now high, ``mc_idle`` is high at an edge after
the last ``mc_req_`` handshake, and every queue of the block is empty. It
then grants the initial credits. Old responses can therefore never reach a
restarted host, and credits are never granted twice.

The empty queues include every header and write line of the beats that the
core took before it became quiet, the beat taken at the edge that first
samples ``link_up`` low among them. Their requests are issued to the
controller while the core is quiet, and their responses are discarded. This
holds for a ``link_up`` that is low for a single cycle, since no least low
time is required.

You can read the link state in ``STATUS`` (Registers). Bit 0 is high while
the core is active. Bit 2 is high while the core is quiet and ``link_up`` has
been sampled low since it became quiet, and bit 3 is ``mc_idle`` as last
sampled. Bits 1 to 3 therefore show every condition for leaving the quiet
state but the empty queues. A core that stays quiet with bits 1 and 2 high
and bit 3 low is waiting for the controller, and one with bit 2 low is
waiting for a low ``link_up``. After ``rst_n`` the core is quiet with bit 2 low, and bit 2
rises once ``link_up`` is sampled low after the release. At a fall of
``link_up`` bit 2 rises in the sample in which bit 0 falls, and bit 1 may
fall one sample earlier. At the exit bit 2 falls in the sample in which bit 0
rises. Bits 2 and 3 are from release 2.1; release 2.0 reads 0.

Errors
------

.. list-table:: Error handling
   :header-rows: 1

   * - Error
     - Action
     - Counter
   * - Malformed flit (codes break the rules above)
     - The whole flit is dropped before any message commits. The header
       credits of every code 1 and 2 slot and the data credits of every
       code 2 slot are returned.
     - ``ERR_MALFORMED``
   * - Truncated flit (start of flit before beat 3)
     - Messages that have committed stand. Every message named by the codes
       that has not committed is dropped and its credits are returned. The
       new beat 0 starts a new flit.
     - ``ERR_TRUNCATED``
   * - Beat without a flit (valid without start of flit after beat 3)
     - The beat is ignored.
     - ``ERR_MALFORMED``
   * - Header with LD-ID not below ``LD_COUNT``
     - That message alone is dropped, with the data of a write, and its
       credits are returned.
     - ``ERR_LD_RANGE``
   * - Response for an LD with nothing in flight, or out of range
     - Forwarded to the host.
     - ``ERR_UNEXPECTED``

A malformed flit that is also cut short counts in ``ERR_MALFORMED`` and
``ERR_TRUNCATED``, and its credits are returned once. A header with an
out-of-range LD-ID counts in ``ERR_LD_RANGE`` when its beat is taken, also
when the flit is then cut.

Beats of a flit need not come on consecutive cycles. Returned credits are
counted as freed, so they appear in a later outbound flit header. Where
errors would return more credits than the host held, the count owed to the
host stops at zero.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2. Writes take effect at the
``axi_clk`` edge that completes them. The slave raises ``s_axi_awready``
and ``s_axi_wready`` together for one cycle once it sees both valids, and
``s_axi_arready`` for one cycle once it sees ``s_axi_arvalid``. A transfer
whose valids are low again at that edge, as those of a master in reset
are, is not performed and gets no response. A write or read of an address that is
not listed gets ``SLVERR`` (``2'b10``) and reads zero. A write to a
read-only register gets ``OKAY`` and changes nothing. ``s_axi_wstrb`` is
ignored, and every write writes the whole register.

.. list-table:: Register map (``k`` is the LD-ID, 0 to 3)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CONFIG``
     - RO
     - 0x00204004
     - 7:0 ``LD_COUNT``, 15:8 header entries per LD, 23:16 lines per LD
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0 core active (not quiet), 1 ``link_up`` as last sampled, 2
       ``link_up`` has been low since the core became quiet, 3 ``mc_idle``
       as last sampled. Bits 2 and 3 are from release 2.1; release 2.0
       reads 0.
   * - 0x010 + 4k
     - ``WEIGHT[k]``
     - RW
     - 1
     - 3:0 weight, 1 to 15. A write of 0 reads back as 1.
   * - 0x020 + 4k
     - ``LIMIT[k]``
     - RW
     - 255
     - 7:0 in-flight limit, 1 to 255. A write of 0 reads back as 1.
   * - 0x030 + 4k
     - ``INFLIGHT[k]``
     - RO
     - 0
     - 7:0 in-flight count of LD ``k``
   * - 0x040
     - ``ERR_MALFORMED``
     - WC
     - 0
     - 15:0 saturating count. Any write clears it, and a read leaves it
       unchanged.
   * - 0x044
     - ``ERR_TRUNCATED``
     - WC
     - 0
     - 15:0 as above
   * - 0x048
     - ``ERR_LD_RANGE``
     - WC
     - 0
     - 15:0 as above
   * - 0x04C
     - ``ERR_UNEXPECTED``
     - WC
     - 0
     - 15:0 as above

The weight and limit registers are in the AXI domain and reset by
``axi_rst_n``. ``STATUS``, ``INFLIGHT`` and the counters are in the core
domain and reset by ``rst_n``. The four bits of ``STATUS`` are sampled at
the same core edge, so one read returns all four from one edge. A read of a
weight or limit returns its value at the ``axi_clk`` edge that takes the
read address. A read of a core-domain
register returns either its value after the core edge that coincides with
that ``axi_clk`` edge or its value one core edge earlier, so it may miss the
changes of the last core cycle. RTL simulation gives the later value, because
``axi_clk`` leaves its divider register a delta after ``clk``. The routed
design, whose core-to-AXI paths are timed against the same edge, and test
mode, which clocks both domains from ``scan_clk`` through muxes, give the
earlier one. The data is valid on ``s_axi_rdata`` from the next edge. An
unused bit reads zero.

The AXI slave serves one write and one read at a time. It takes a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and holds
``s_axi_awready`` and ``s_axi_wready`` low while a write response waits.
