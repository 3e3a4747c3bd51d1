Synthesis size at LD_COUNT 4 and 8
==================================

The first synthesis counted the cells at both LD counts that the plan allows,
to check the planned size of 48,000 cells. Both used the committed flow
settings (``flow/config.mk``: worst corner, no adder map, ``-noabc``, LVT, RVT
and SLVT) on the RTL of commit ``afe967a``. The count at 8 was made with
``VERILOG_TOP_PARAMS="LD_COUNT 8"`` in a separate work folder.

.. list-table::
   :header-rows: 1

   * - ``LD_COUNT``
     - Cells
     - Cell area (um2)
     - Flops
     - SLVT
   * - 4
     - 46,632
     - 6,942.8
     - 12,854
     - 8.6%
   * - 8
     - 49,894
     - 7,320.2
     - 13,119
     - 10.0%

Both lie within 4% of the planned 48,000. At 4 the count is 1,368 below the
plan and at 8 it is 1,894 above, so 4 is also the nearer. The credit loop had
already set ``LD_COUNT`` to 4 (see the plan's "LD count"), because at 8 the
16 lines of an LD leave one cycle of the loop for the PHYs, link layers and
host. No function was added or removed to reach the size.
