Timing at global placement
==========================

The flow was run from synthesis through global placement with
``make ci-flow`` on 6 threads, on the RTL files of the work tree over commit
``d8130e2`` before they were committed (``rtl/sigatoka.sv`` with SHA-256
``849ad434...``, every file's sum in ``build/flow/stamps/synth.inputs``). Synthesis gave 46,644 standard cells of 6,935.9 um2, of
which 12,855 are flops, and SLVT is 8.6% of the cells. The core is
122.688 x 185.760 um at 47.5% utilization. Placement timing is read at the
slow corner with the functional SDC, the derates and the uncertainty, on
estimated placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``core_clk``
     - 12.1
     - 0.0
     - 0
   * - ``axi_clk``
     - 503.5
     - 0.0
     - 0

The worst paths, from ``build/flow/reports/3_place_summary.txt`` (depth is
the cell count of the data path, buffers included and a launching register
left out)::

    slack    group      depth  start -> end
    12.1     core_clk      15  _75452_/QN -> u_line_buffer.g_word[4].u_sram.u_macro/ren_in
    15.6     core_clk      15  _75452_/QN -> u_line_buffer.g_word[0].u_sram.u_macro/ren_in
    30.1     core_clk      15  _75452_/QN -> u_line_buffer.g_word[1].u_sram.u_macro/ren_in
    51.0     core_clk       7  mc_req_ready -> u_ld_scheduler.idle$_SDFF_PP0_/D
    62.3     core_clk       7  mc_req_ready -> u_ld_scheduler.reserved[2]$_SDFF_PP0_/D

The leading paths start at a copy of ``u_ld_scheduler.pick_ld`` that Yosys
makes for the ``write_flags`` lookup in ``u_header_queue`` and leaves without
a register name (``_75452_`` and ``_75453_``, found by their fan-in). They run
through ``read_sequence[pick_ld]`` and ``write_flags[pick_ld][...]`` to
``line_read`` and on to the read enable of all eight line macros across the
two line columns. Nine logic cells and six repeaters leave 12 ps before the
tree is built, so this is the path to shorten first if the tree or hold
buffers take more than that.

Placement first diverged
------------------------

The first placement stopped at its initial iteration::

    [INFO GPL-0017] Fixed instances area:         5072.090 um^2
    [INFO GPL-0019] Utilization:                    -0.815 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Cause. Each read register channel is an inclusive fence and a soft
placement blockage over the same box. The placer counts the blockage as
fixed area inside the fence (5,072 um2 in a 1,683 um2 channel), so the
fence had no free space.

Fix. ``flow/stage_place.tcl`` removes each blockage that matches a fence
and makes that fence exclusive, which keeps other logic out of the channel
as the blockage did.

Test controls without buffer trees
----------------------------------

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis, so
the resizer left their nets alone. The scan enables saw 113 ns of slew and
the inverted ``test_mode`` net 816 ps. The place stage now times both pins as
core inputs (500 ps) and buffers them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global placement
     - GPL-0304
     - placed, density 0.808
   * - slew over the limit at placement
     - scan enable and ``test_mode`` nets
     - none
   * - ``core_clk`` WNS
     - 43.3 ps
     - 12.1 ps

Not checked here
----------------

Clocks are ideal, no hold repair was run (the fast corner shows about
-1 ps before the tree) and the placement is not legalized. Scan inputs
share their net with D until the chains are stitched, so their checks are
left out of the list above. ``signoff run --early`` on this database gave
SIGNOFF PARTIAL, with ``sdc``, ``constrained``, ``exceptions`` and the tap
rule passing.
