First mutant run
================

``signoff run signoff/sigatoka.toml --only lock,design,bench,mutants -j 4``
on commit ``b339152`` took 101 s for the mutant check and passed it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 28 of 30 (93.3%)
     - 85%
   * - control logic
     - 20 of 20 (100%)
     - 70%

Two mutants survived::

    survivor 7 (all): rtl/clock_gate.sv:11: u_header_queue.g_write[0].u_write_gate.clk inverted at pin CLK of u_slot_crossbar.g_entry[31].u_entry_gate.u_icg
    survivor 28 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_axi_registers.error_count (Yosys's $memwr_v2, pin DATA, bit 0 of 16)

Survivor 7 loads one staging FIFO entry on the falling edge instead of the
rising one. In a zero-delay simulation the entry then holds the same value
half a cycle earlier, and no output can differ, because the FIFO never reads
an entry in the cycle in which it is written. No bench run can catch it,
and it stays listed as a survivor.

Survivor 28 is most likely the saturation value of the error counters
(0xFFFF read as 0xFFFE). The bench does not reach saturation, which takes
about 37,000 cycles of errors. It stays listed until a run drives a counter
into saturation.
