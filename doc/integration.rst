Integration notes
=================

Sigatoka-MUX is delivered as a hardened block with its GDS, LEF, Liberty,
netlist, SPEF and SDC. This page says what you must provide around it. The
ports and registers are specified in :doc:`interface`.

Clocks
------

Drive ``clk`` from the root that also clocks the link layer's and the memory
controller's port registers, because the port budgets count from the mean
clock arrival at this block's registers. The block's insertion delay is at
most 350 ps on ``core_clk`` and 420 ps on ``axi_clk``, measured at every
register and every macro clock pin.

Divide your AXI master's clock with a register that loads the same
``axi_phase`` net as this block, on the same ``clk`` edge. A simple way is one
toggle register beside the two blocks whose output drives ``axi_phase`` of
both. ``axi_phase`` must keep toggling while ``clk`` runs, in reset too, and
it is timed to ``clk`` like any other input. A master whose divider restarts
on its own reset release can come up a core cycle away from this block's
AXI clock, and then the AXI paths get 1 ns instead of 2.

Resets
------

Hold ``rst_n`` low for at least 3 cycles of ``clk`` and ``axi_rst_n`` for at
least 3 cycles of ``axi_clk`` (6 of ``clk``), with the clocks running. Both
resets are synchronized inside the block for assertion and release, so a
reset takes effect two to three cycles after the pin changes, and the ports
of that domain are gated from the same edge. At power-on, hold the
neighbours in reset as well until this block's resets have taken effect,
because outputs are undefined until the first synchronized reset edge.

Link and controller
-------------------

Lower ``link_up`` whenever the host's credit counters are reset or lost, and
raise it when the host is ready to receive an initial grant. The block grants
no credit after its own reset until it has seen ``link_up`` low and then high,
so the link layer must also take the link down and up again whenever it
resets this block with ``rst_n``. Otherwise traffic stays stopped. A flit
that was on its way in either direction when ``link_up`` fell must not be
delivered after the next rise.

Drive ``mc_idle`` high only when the memory controller holds no request from
this block and has no response left to send. After a reset or a fall of
``link_up`` the block discards responses and grants no credit until
``mc_idle`` is high and its own queues are empty, so that an old response can
never reach a restarted host.

Round trip
----------

The full write rate (three lines every four cycles) needs the credit loop to
close within 42 cycles. About 12 are inside the block, so the link layers,
PHYs, FEC and host together may take 30 cycles from the outbound beat 0 that
returns a credit to the inbound start of flit that spends it. The testbench
closes it in 26. With a longer round trip, the write rate falls in
proportion: 32 lines each loop.
