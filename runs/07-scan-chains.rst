Scan chains beside the channel fences
=====================================

The chain stage (``flow/stage_chains.tcl``) stitches the scan flops of the
placed database into 16 chains by location and then legalizes. The first
legalization failed::

    Total Placement Failures:        187
    [INFO DPL-0034] Detailed placement failed on the following 187 instances:
    [INFO DPL-0035]  u_line_buffer.g_word\[0\].u_sram.u_macro_498
    [ERROR DPL-0036] Detailed placement failed.

Cause. The failing cells were the tie cells of the macros' ``wmask_in`` pins
and the repair buffers of ``wdata_in`` and ``raddr_in``. Global placement
left them in the read-register channels or on the macro edge east of a
channel. The legalizer keeps a cell that is not in a fence's group out of
the fence, and within its reach such a cell found only macros and the next
fence.

Fix. Before each legalization, every free cell whose centre lies in a
channel, or on the macro column east of it with its halo, joins that
channel's group (``adopt_channel_cells`` in ``flow/backend_procs.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells adopted
     - Failures
   * - as placed
     - 0
     - 187
   * - channel boxes only
     - 220
     - 14
   * - channel boxes and the column east of each
     - 99 to 220
     - 0

After the fix 48,021 cells legalized with a mean displacement of 0.2 um
and a largest of 12.6 um.

The chains hold 12,850 SDFH flops: 12,747 on ``core_clk`` in 15 chains of
849 or 850, and 103 on ``axi_clk`` in one chain of their own (``scan_in[3]``).
Every flop inverts, since SDFH has only QN. ``scripts/scan_flush.py``
shifted a pattern through all 16 chains of this database in Verilator and
passed. The ``scan_out`` ports are unknown in functional mode after
stitching, because the chains end on flops without reset (see
``06-reset-xcheck``).
