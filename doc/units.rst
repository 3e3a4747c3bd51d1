Units and their boundaries
==========================

The core is one clock domain (``core_clk``) with one synchronous reset, the
output of the core reset synchronizer. ``axi_registers`` has a second domain
(``axi_clk``) for the AXI slave and its weight and limit registers. Every
register resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. Signal names in this page are the port names of the units.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 0
     - beat register takes the last beat of a flit
     - ``flit_unpacker``
   * - 1
     - slot decode, format and LD-ID checks, codes of the whole flit from beat 0
     - ``flit_unpacker``
   * - 2
     - headers into the staging FIFO (up to four a cycle), data slots into the
       line assembler, a finished line into the line write register
     - ``slot_crossbar``, ``line_assembler``
   * - 3
     - two header bank writes from the staging FIFO, line write
     - ``header_queue``, ``line_buffer``
   * - 4
     - the request becomes visible
     - ``header_queue``
   * - 5
     - pick register
     - ``ld_scheduler``
   * - 6
     - macro read of the header entry and, for a write, the line
     - ``header_queue``, ``line_buffer``
   * - 7
     - read registers in the channel beside the macros
     - ``header_queue``, ``line_buffer``
   * - 8
     - ``mc_req_`` output queue, whose head entry drives the ports
     - ``ld_scheduler``

The read path from pick to output queue never stalls. A pick reserves an
entry of the five-entry ``mc_req_`` output queue, and the reservation is
returned when that entry leaves at a handshake. Five entries cover the four
cycles from a pick to the first cycle in which its handshake can return the
reservation, so picks can go on at one a cycle while ``mc_req_ready`` is high.
A header entry and a line are released at the edge of their macro read
(edge 6), not at the pick, and the free counts follow the release.

Output queue
------------

The output queue is five entries of 590 bits (``{line, write, header}``),
each behind its own clock gate, with a tail pointer, a one-hot head pointer
and a head flag. An entry loads at ``read_ready`` from the read registers, at
the tail pointer, and the tail pointer then moves on. The ports show the
entry at the head pointer through an AND-OR selection, and ``mc_req_valid``
is the head flag. A handshake moves the head pointer on and clears the head
flag when the queue runs empty. The tail pointer counts 0 to 4 and wraps.

The handshake changes no entry. Every gate enable comes from ``read_ready``
and the tail pointer, and ``mc_req_ready`` reaches only the head pointer,
the head flag and the reservation registers. A separate head register,
loaded at the handshake, took ``mc_req_ready`` into the enables of its gate
copies, and that was the worst setup path at SS in releases 1.0 and 1.1
(runs/21-vt-swap.rst).

The head pointer is held in four copies of five flops, and each copy selects
one quarter of the 590 port bits, because a single copy reaching every bit
along the east edge missed the 500 ps output budget at placement. The copies
carry the ``keep`` attribute to avoid being merged in synthesis.

The request fields change only at the edge after a handshake or after a load
into an empty queue. While ``mc_req_valid`` is low they show an older entry,
or an unknown value after reset.

Banks and the staging FIFO
--------------------------

The header queue has two banks, each 128 entries of 128 bits in two
``sram_128x64``. Each LD owns entries ``32k`` to ``32k+31`` of each bank. An
LD's headers alternate strictly between the banks: header ``i`` of LD ``k``
since reset goes to bank ``i mod 2``, entry ``32k + (i/2 mod 32)``. The read
side alternates in the same way, so the scheduler needs no bank bit. Each
LD keeps a write-bit FIFO of 64 entries in flops, so that a pick knows
whether to read a line.

The staging FIFO holds 32 headers in flops. It takes up to four headers a
cycle in slot order. Each cycle it writes its oldest header to the bank that
its LD's alternation names, and the second oldest too if that names the
other bank. The credit rule keeps the FIFO from overflowing: header credits
outstanding plus FIFO occupancy never exceed 32.

The line buffer has eight ``sram_128x64`` side by side, macro ``m`` holding
line bytes ``8m`` to ``8m+7``. LD ``k`` owns lines ``32k`` to ``32k+31``,
written and read in circular order. The macros read at every pick, from
the scheduler's ``pick_valid`` register, at the picked LD's read pointer;
only a pick whose header carries a line advances that pointer and loads
``read_line`` one cycle later. A read enable taken from the header's line
flag, a 256-to-1 selection behind the pick, missed setup at the macros
by up to 76 ps at SS after routing (runs/20-read-enable.rst).

Boundaries
----------

``response_merger`` and ``axi_registers`` connect to the rest of the core
through these signals. Flat vectors hold one field for each LD, LD ``k`` in
the ``k``-th slice.

.. list-table:: ``response_merger``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``, ``scan_enable``
     - in
     - 1
     - core clock, core synchronous reset (active high), clock gate test enable
   * - ``quiet``
     - in
     - 1
     - the core is quiet: start no flit, discard every response taken
   * - ``flush``
     - in
     - 1
     - one-cycle pulse on a fall of ``link_up``: drop the queued responses
       and end a flit in progress after its current beat
   * - ``mc_ndr_*``, ``mc_drs_*``, ``link_tx_*``
     - 
     - 
     - the top's ports of these names
   * - ``credit_header_available``, ``credit_data_available``
     - in
     - 8, 8
     - credits that the next flit header may return, from ``credit_pool``
   * - ``credit_take``
     - out
     - 1
     - pulse in the cycle in which a flit header is formed; it returns
       exactly the two values above of that cycle
   * - ``ndr_taken``, ``ndr_taken_ld_id``
     - out
     - 1, 4
     - pulse at each ``mc_ndr_`` handshake, discarded or not
   * - ``drs_taken``, ``drs_taken_ld_id``
     - out
     - 1, 4
     - pulse at each ``mc_drs_`` handshake, discarded or not
   * - ``empty``
     - out
     - 1
     - NDR queue, DRS staging and outbound skid empty and no flit in progress

.. list-table:: ``axi_registers``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_clk``, ``axi_reset``
     - in
     - 1
     - AXI clock and its synchronous reset (active high)
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - core clock and reset, for the counters and ``STATUS``
   * - ``s_axi_*``
     - 
     - 
     - the top's ports of these names
   * - ``weight``
     - out
     - 4 x ``LD_COUNT``
     - ``WEIGHT`` registers, never 0
   * - ``limit``
     - out
     - 8 x ``LD_COUNT``
     - ``LIMIT`` registers, never 0
   * - ``inflight``
     - in
     - 8 x ``LD_COUNT``
     - in-flight counts
   * - ``core_active``, ``link_up_seen``
     - in
     - 1, 1
     - ``STATUS`` bits
   * - ``count_malformed``, ``count_truncated``
     - in
     - 1, 1
     - add one to the counter in this core cycle
   * - ``count_ld_range``
     - in
     - 3
     - add 0 to 4
   * - ``count_unexpected``
     - in
     - 2
     - add 0 to 2

A write to a counter clears it at one core edge, the first after the AXI
edge that completes the write. The AXI domain toggles a register, and the
core domain compares it with a delayed copy of its own.
