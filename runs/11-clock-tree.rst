Clock tree built by hand, with cloned clock gates
=================================================

Start: the first tree (:doc:`08-clock-tree`) missed insertion and skew by
far, and its skew drove hold repair: cell area grew from 8,061 to
9,703 um2 in the tree stage, and detailed routing did not converge
(:doc:`10-detailed-route`).

Each trial below ran ``flow/stage_cts.tcl`` as far as the tree, from the
stitched database of the earlier run, with ``BACKEND_TREE_ONLY=1`` (no
repair), three threads each. Figures are OpenSTA's at the slow corner with
placement parasitics and clock wires estimated on M5. ``report_clock_latency``
counts the AXI divider register among the core sinks, so its minimum is that
register's arrival, not a leaf's; the distributions below leave it out.

Diagnosis
---------

The placed database has 53 clock gates. 20 of them clock 384 to 590
registers each, spread over most of the core (``u_response_merger.g_line[*]``
540 registers over 121 x 69 um, ``u_line_assembler.u_line_gate`` 514 over
100 x 164 um). Every gated branch therefore carried a deep tree of its own
below its gate. The tree builder also put the gates on one tree and the
ungated registers on another, and then delayed the second to match::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 644 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1263 sinks.

A clock path of the ungated branch, slow corner::

    94 ps  _75108_/Y (AO21x2, clock mux)
    six delaybuf_*_core_clk (BUFx12f), 124 ps
    five levels of clkbuf_*_core_clk_regs, 188 ps
    406 ps at the register

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core registers (slow)
   * - A, B
     - gates cloned to 40 registers (ICGx4); B adds ``-balance_levels``
     - 134 to 517 ps, the same for both
   * - C
     - gates cloned to 24 registers (ICGx3)
     - gated 325 to 400 ps, ungated 400 to 425 ps
   * - F to I
     - as C, with ``-clk_nets {core_clk axi_clk}``, larger clusters or BUFx16f
     - unchanged: CTS-0011 still splits gates and registers
   * - J
     - own tree: root, level 2, mid, leaf buffer or gate (LVT)
     - 300 to 400 ps; register files 375 to 525 ps
   * - Q
     - own tree, one more level, register files on leaves of their own
     - 159 to 381 ps (reported range, divider included)
   * - R
     - Q with a source buffer beside the clock mux, divider kept near it
     - 300 to 375 ps
   * - W
     - R in SLVT, groups of 20, 16 and 8
     - mean 275 ps, at most 310 ps

In J the root buffer drove 16 level-2 buffers across the core and the AXI
divider register, 87 um away at the clock pin's edge (58.7 fF, 54 ps); the
clock mux drove the 87 um wire to the root buffer itself (115 ps of slew).
R puts a BUFx24 beside the mux and keeps the divider register within 20 um
of it. The remaining stages are wire-bound at the top (20 to 29 ps of wire
delay from the root) and about 40 ps a level below; SLVT buffers and gates
took about 45 ps off the mean.

Fix
---

``flow/stage_cts.tcl`` now clones every clock gate to groups of at most 20
registers (``clone_clock_gates``: the gate's registers are cut at the median
of the longer side of their box until each group is small enough, and each
copy stands at its group's centre), then builds the core tree by hand
(``build_core_tree``): leaf buffers for ungated registers in groups of 20,
one leaf buffer for each register file, mid buffers over groups of 16 leaf
buffers and gates, level-2 buffers over groups of 8, a root buffer and a
source buffer beside the clock mux. The gates stand at the depth of the leaf
buffers, so gated and ungated registers see the same number of stages. The
tree builder still builds the AXI tree. Buffers and gates are SLVT
(``BUFx16f_ASAP7_75t_SL``, ``BUFx24_ASAP7_75t_SL``, ``ICGx5_ASAP7_75t_SL``).
Global routing keeps clock nets on M4 to M7, the layers that the tree was
estimated on.
