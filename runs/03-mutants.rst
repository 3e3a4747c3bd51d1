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

Survivor 28 is the saturation value of ``ERR_LD_RANGE`` (counter 2 of the
error counter array), found from the mutated netlist::

    \u_axi_registers.error_count [2'h2] <= { 15'h7fff, _1834_ };

A first better test drove ``ERR_UNEXPECTED`` into saturation and did not
catch it, because it was the wrong counter. A second drove ``ERR_LD_RANGE``
to 65,535 and still did not, because a saturated counter with the mutant
alternates between 0xFFFE and 0xFFFF on single increments, and the run read
it after an even number of them. The errors run now adds two single errors
to the saturated counter and reads it after each.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Survivors
   * - ``b339152``
     - 28 of 30
     - 20 of 20
     - 7, 28
   * - ``d8130e2`` (``ERR_UNEXPECTED`` saturated)
     - 28 of 30
     - 20 of 20
     - 7, 28
   * - ``effe20c`` (``ERR_LD_RANGE`` saturated)
     - 28 of 30
     - 20 of 20
     - 7, 28
   * - with single errors after saturation
     - 29 of 30
     - 20 of 20
     - 7

The same run covered 100% of the RTL lines and 98.6% of its branches.
