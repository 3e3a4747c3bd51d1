Four-state reset check
======================

``scripts/reset_xcheck.py`` simulates a synthesized netlist in Icarus
Verilog with four-state kit cell models and the macro models, holds both
resets for their minimum and a margin, releases them, and fails if a control
output is X or Z after reset has acted.

On the synthesized netlist of commit ``d8130e2`` it failed::

    xcheck: unknown link_tx_sof = x at 3.0 ns (cycle 3, power-up)
    xcheck: unknown mc_req_valid = x at 9.0 ns (cycle 9, power-up)

``link_tx_sof``. The head register of the outbound skid is clocked by a
clock gate and has no reset, so its start-of-flit bit was unknown until the
first flit. The RTL now drives ``link_tx_sof`` as that bit ANDed with
``link_tx_valid``, which is zero in reset.

``mc_req_valid``. The unknown was traced back to ``u_ld_scheduler.pick_ld[1]``,
into which synthesis had merged the scheduler's current LD. With reset
asserted its next state reduces to ``pick_ld[1] & ~pick_ld[1] & ...``, which
is 0 in logic but X in a four-state simulation, so the register kept its
power-up X through reset. A SAT proof in Yosys on that netlist, with every
flop and macro output free, showed that the D pins of ``pick_ld[1]`` and
``pick_valid`` are 0 whenever ``u_core_reset`` holds reset, and the proof
fails as it should with reset released. This is pessimism of the four-state
models, not a fault of the design.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - synthesis of ``d8130e2``
     - FAIL: 3,385 unknown samples, ``link_tx_sof`` from cycle 3, ``mc_req_valid`` from cycle 9
   * - synthesis with the ``link_tx_sof`` change (46,577 cells)
     - PASS: 920 cycles checked, no unknown sample, 48 outbound beats

The second synthesis happens to build the scheduler's next-state logic in a
way that resolves under four-state rules. A later synthesis can bring the
pessimism back, so the result rests on the netlist, and the check must be
run again on the final netlist. The bench passed 16 of 16 items with the
change.

Not yet checked: ``scan_out`` in a netlist with stitched chains. The chains
end on flops without reset, so 15 of the 16 bits are unknown in functional
mode there. Gating each ``scan_out`` bit with ``test_mode`` at the port is
the intended fix, in the chain stitching stage.
