First clock tree
================

The tree stage (``flow/stage_cts.tcl``) builds the ``core_clk`` and
``axi_clk`` trees with the register-file clock pins taken off before the
tree and hung on the register tree after it, and clock wires estimated on
M5.

Cause of the first result. The tree builder split the core sinks behind the
clock mux (``CTS-0011``): the 53 clock gates on one tree and 1,263 ungated
flops on another, which it then delayed by nine buffers to match the gated
branches. With the macros on the nearest leaf, the first tree read::

     365.43         network latency u_flit_unpacker.beat_data[152]$_DFF_P_/CLK
            1058.91 network latency u_line_buffer.g_word[0].u_sram.u_macro/rclk

Three more causes were found. Leaves near the macro columns drive few flops,
and the nearest ungated leaf was up to 116 um from a macro. The clock mux
had been mapped to ``AO21x1_ASAP7_75t_R`` and took 180 ps with 341 ps of
slew to drive the root. The AXI tree starts at the divider register, which
sat on a core leaf, so every AXI flop came about 200 ps after the core
flops.

Fix. The root gates of both clocks are sized to ``AO21x2_ASAP7_75t_L``
(75 ps), each macro column gets one buffer tapped two levels above the
nearest ungated leaf and each macro one buffer after it, and the divider
register is moved along the core tree to the buffer whose arrival brings
the mean AXI flop arrival to the mean core flop arrival.

.. list-table:: Slow corner, placement parasitics
   :header-rows: 1

   * - Tree
     - Core flops
     - Register files
     - AXI flops
   * - macros on the nearest leaf
     - 400 to 550 ps
     - up to 1,059 ps
     - about 650 ps
   * - one buffer a column
     - 400 to 550 ps
     - 450 to 700 ps
     - 650 to 700 ps
   * - buffers a column and a macro, x2 root gate, divider moved
     - 400 to 550 ps
     - 400 to 550 ps
     - 350 to 400 ps

Unmet. The targets of 350 ps (core) and 420 ps (AXI) of insertion with 80
ps of skew are missed by far. ``scripts/clock_tree.py`` on this database
read 599.6 ps of core insertion and 378.9 ps of skew at SS (446.9 and 283.7
at TT, 363.5 and 232.3 at FF), and 428.2 ps of AXI insertion at SS. Most of
the latency is in the gated branches: root, three levels, delay buffers,
the clock gate and three more levels under it. A flatter tree (larger
clusters, clock gates placed near the root) has not been tried.
