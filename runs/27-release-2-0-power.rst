Release 2.0's power and clock tree: causes in the second build, fixes, third build
================================================================================

Release 2.0's second build (:doc:`26-release-2-0-first-build`, clone of
``adbd0a9``) met the cell-area, setup, hold and header-rate goals, and
missed the power goal (66.31 mW against at most 64.0) and the
specification's clock-tree limits (core insertion 352.0 ps and skew
99.7 ps at SS, against 350 and 80). This record reads that build's
sign-off power and routed clock tree, gives the changes made for each
cause, how each was judged before a full run, and the third build with
all of them in.

Where the second build's power goes
-----------------------------------

Sign-off's power of the second build (``build/signoff/sigatoka/power/
instances.tsv``, the workload's activity at TT) was summed by cell kind
with a scratch script. Of the 66.31 mW, 26.63 mW is the register files'
fixed figure and 39.91 mW the standard cells: 20.62 mW internal, 19.13 mW
switching and 0.15 mW leakage, so a threshold swap for leakage has almost
nothing to give.

.. list-table:: Standard-cell power by kind, second build (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Total
   * - buffers (tree, placement repair, ports, wires)
     - 6,513
     - 4.33
     - 10.70
     - 15.05
   * - scan flops ``SDFHx1`` and ``SDFHx2``
     - 12,963
     - 11.20
     - 2.48
     - 13.71
   * - clock gates and their copies (``ICGx5``)
     - 1,308
     - 1.88
     - 1.72
     - 3.66
   * - hold cells (``HB4xp67``)
     - 2,959
     - 0.28
     - 0.50
     - 0.78
   * - all other logic
     - about 25,000
     - 2.93
     - 3.73
     - 6.71

Among the buffers, the 2,846 placement buffers (``place*``) draw 5.97 mW,
the 148 tree buffers above the leaves 3.84 mW, the 78 leaf buffers
1.62 mW, and the port buffers 2.61 mW (input 0.86, output 1.75). Much of a
buffer's switching power is its net's wire and the loads that the net
would have without the buffer, so removing a buffer gives back much less
than its figure. Every port keeps its buffer, as sign-off's electrical
check wants.

The flops' internal power is mostly their clock pins: a flop clocked in
every cycle draws 1.87 uW of internal power, and one whose gate is mostly
closed about 0.3 uW. Three register groups were clocked in most cycles
while their values were used in few of them:

.. list-table:: Registers clocked to no purpose, second build
   :header-rows: 1

   * - Registers
     - Flops
     - Power (mW)
     - Clocked
     - Value used
   * - ``u_response_merger.spare_data`` (outbound skid)
     - 512
     - 1.10
     - at every beat written (``packer_write``)
     - only while ``spare_valid`` is set, that is when the head was full;
       ``link_tx_ready`` is high throughout the workload
   * - ``u_line_assembler.held_chunk`` (chunks of a line's first beat)
     - 384
     - 0.65
     - at every line start (``start_valid``, 75% of cycles)
     - chunk k only when the header's lane p has p + k <= 2
   * - ``u_header_queue.write_flags`` (line flags of the queued headers)
     - 256
     - 0.32
     - every cycle (a hold multiplexer, no gate)
     - one entry a write; no flag changed in the workload

Other registers clocked without use are small (the error counters
0.08 mW, the credit counters about 0.2 mW together) and were left as they
are.

RTL changes for power
---------------------

Each change clocks a register only in the cycles whose value is used
later, and changes no output in any cycle:

* ``u_spare_gate`` is enabled by ``packer_write & ~head_open``. A beat is
  written into the spare only when the head cannot take it, and
  ``packer_write`` is low while ``spare_valid`` is set, so the spare's
  contents are the same whenever ``spare_valid`` is set. The enable now
  depends on the ``link_tx_ready`` port through ``head_open``, as the head
  register's gate already did.
* ``u_line_assembler.g_held[k]`` (k = 0 to 2) gates chunk k with
  ``start_valid & (start_lane <= 2 - k)``. The finish beat takes chunk k
  from the hold only when ``k < 3 - finish_lane``, and ``finish_lane`` is
  the ``start_lane`` of the same line (``pending_lane`` in
  ``u_flit_unpacker``). Chunk 3 always comes with the finish, and its hold
  register, which synthesis removed before, is gone.
* ``u_header_queue.g_flags[ld]`` gives each LD's flags a gate that is
  enabled when either bank writes that LD.

The locked bench passed all 16 runs (latency 8 cycles, both flit rates
4.000 cycles a flit, header-only rate 0.798), with 100% of lines and 99.3%
of branches covered. Mutants: 29 of 30 caught in the full draw and 19 of
20 in the control draw. The survivors are mutant 7 (the clock-gate
inversion that survives every zero-delay run, as before) and mutant 97,
``write_ld[bank] == LD_BITS'(ld)`` stuck at 1 in ``g_flags[2]``: with it,
a write to another LD in the same cycle as a write to LD 2 also writes
LD 2's flag at LD 2's next bank entry. That entry is written again before
it is read unless LD 2's queue is full, so only a full queue with writes
to two LDs in one cycle can show the mutant. The locked bench does not
reach that case, and the bench cannot be changed here, so the survivor is
listed (README, known limitations). A first version wrote all flags from
one array and made Yosys infer a memory, which stopped sign-off's proof
that mutant 109 is equivalent; the flags now sit in one vector per LD.

Clock tree of the second build
------------------------------

On the second build's final database and parasitics at SS (without
derates, a scratch copy of ``scripts/clock_tree.tcl`` that prints each tree
buffer's input arrival and slew), the latest sink was register file
``g_word[7]`` (352.0 ps). Its leaf buffer hangs on ``core_clock_level1_55``,
whose input came at 267.5 ps with 115.6 ps of slew, against 240.0 ps for
the nearest other level-1 buffer. Both hang on ``core_clock_level2_6``,
whose eight loads spread over 56 by 48 um across the register-file columns
(195 um of routed wire on M4 to M7). The level-2 groups in the west half
spanned 30 to 58 um; those in the east, where the register files leave few
places for level-1 buffers, 66 to 104 um.

``split_points`` divides each level's loads in halves by count, which keeps
counts equal but not spans. ``BACKEND_TREE_SPANS`` now halves any group
again while its loads span more than a bound, at level 2 60 um. Two trials
on the second build's placement (``3_chains``), run to global route at 6
threads each:

.. list-table:: Core tree at global route, SS, global-route parasitics
   :header-rows: 1

   * - Tree
     - Level-2 buffers
     - Level-3 buffers
     - Level-3 input spread (ps)
     - Level-1 input spread (ps)
     - Leaf input spread (ps)
     - Latest leaf input (ps)
   * - second build (fanouts 20 16 8 4)
     - 16
     - 4
     - 7.2
     - 61.9
     - 75.2
     - 326.9
   * - spans 60 um at level 2, fanouts 20 16 8 4
     - 23
     - 8
     - 96.2
     - 119.9
     - 121.4
     - 379.1
   * - spans 60 um at level 2, fanouts 20 16 8 6
     - 23
     - 4
     - 3.8
     - 46.5
     - 48.1
     - 295.8

With eight level-3 buffers the root drove eight far loads and its spread
grew to 96 ps, so the flow uses fanouts ``20 16 8 6``: up to six level-2
buffers on each of four level-3 buffers. The spare flops' own leaves were
left as they are; they came at 252 to 272 ps in the second build, within
80 ps of every other sink once the latest sink is under 330 ps.

Power recovery by threshold swap
--------------------------------

Leakage is 0.15 mW of the second build's power, so a threshold swap gains
nothing there, but the internal energy does depend on the threshold: summed
over their TT power tables, the kit's RVT cells draw 14% less than the LVT
ones for ``SDFHx1`` and 20 to 25% less for buffers and simple gates (a
scratch script that adds up the tables' entries; it weighs every slew and
load alike, so it is a guide only). Synthesis maps the flops and about a
third of the logic to LVT, and the setup swap (``5_eco_vt``) moves only the
cells of the few paths under 15 ps to SLVT.

Stage ``5_eco_power`` (``flow/stage_eco_power.tcl``) runs on the routed
database after ``5_eco_vt``. It ranks every LVT cell off the clock network
by the worst setup slack at its outputs at SS, and swaps those at 200 ps and
more to RVT, then those at 120 and at 80 ps. After each tier it reads every
endpoint under the setup floor at SS (20 ps, or the worst slack before less
0.5 ps if that is lower) and under the hold floor at FF (10 ps, or the
worst before less 0.5 ps), and puts back the swapped cells on each one's
worst path; a path with none puts back the swapped side loads of its nets
and the swapped cells on its registers' clock nets. A swapped cell whose
output slew passes 250 ps at SS is put back too. The clock gates and tree
buffers, every cell that drives a clock net, the spares and the registers
on the clock nets of the port budgets' two reference pins stay as they are.

The first trials on the second build's ``5_eco_vt`` database found two
effects that no swapped cell on a path explains. An RVT flop's clock pin has
less capacitance (0.448 against 0.462 fF at SS), so the swaps moved the
reference register's clock by a few picoseconds, and with it every port
budget: ``head_select[16]`` to ``mc_req_data[470]`` went from +30.4 ps to
under +17 ps with no swapped cell on it. Its reference register,
``read_line[316]``, and the other registers on its clock net now stay. A
path whose slack moves by a fraction of a picosecond through such effects
is why the floors sit 0.5 ps under the worst slack before.

On the second build's routed database, with the flow's settings:

.. code-block:: text

    eco_power: 18151 LVT cells are candidates, 7323 LVT cells stay
    eco_power: before, setup at slow 17.0 ps, hold at fast 4.8 ps; floors 16.5 and 4.3 ps
    eco_power: tier 200 ps, 16136 swapped, 24 put back for setup or hold, 94 for slew, 16018 RVT now, setup at slow 17.0 ps, hold at fast 6.5 ps
    eco_power: tier 120 ps, 1018 swapped, 66 put back for setup or hold, 8 for slew, 16962 RVT now, setup at slow 17.0 ps, hold at fast 6.6 ps
    eco_power: tier 80 ps, 204 swapped, 82 put back for setup or hold, 0 for slew, 17084 RVT now, setup at slow 17.0 ps, hold at fast 6.6 ps
    eco_power: after, 17084 cells swapped to RVT, setup at slow 17.0 ps (was 17.0), hold at fast 6.6 ps (was 4.8)

The swapped cells are 12,584 scan flops, 4,334 buffers and 166 others.
Applied to sign-off's per-instance internal power of the second build, the
table ratios put the saving near 1.75 mW; the third build's sign-off gives
the figure. The session reads both corners, and its worst setup at SS
reads 17.0 ps where a session with the slow corner alone read 17.8 ps
(sign-off's figure). With several corners in one session OpenSTA mixes a
generated clock's latencies between them; this difference was not traced
further.

Third build: the power RTL and the tree spans
---------------------------------------------

``make signoff THREADS=12`` in a clone of ``246fc3c`` (the three gated
register groups and the level-2 spans, without the power-recovery stage),
with its own empty ``build/`` and ``HOME``, from 09:15 to 12:35 UTC.
Synthesis gave 43,145 standard cells (42,882 in the second build), of which
12,874 flops. At the tree stage the ungated registers fell from 1,279 to
1,026, since the header flags now have gates. At global route the leaf
inputs spread 26.2 ps, against 75.2 ps in the second build. The ECO rounds'
routes then lost setup: ``5_eco2`` repaired setup at SS to +24.2 ps on its
estimates and its route read -74.1 ps, ``5_eco3`` +5.4 ps and its route
-145.8 ps, which the setup swap took to -58.8 ps.

Sign-off ended::

    SIGNOFF FAIL sigatoka (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt, goals, record; not applicable: antenna, levels

* ``power``: 64.45 mW, against 66.31 mW in the second build: registers
  12.20 mW (13.72), clock 8.95 mW (9.35), combinational 16.67 mW (16.61),
  register files 26.63 mW. The three register groups gave 1.9 mW, and the
  goal of 64.0 mW was missed by 0.45 mW.
* ``slack``: setup at SS -59.0 ps, 67 of 1,131 output endpoints, all from
  the output queue's head flops to ``mc_req_*``; hold down to -49.2 ps at
  FF on paths into ``head_select[0]``, and shift-mode hold at SS and TT on
  ``rst_n`` into ``queue_tail[2]``.
* ``clocks``: clock-pin slew 223.6 ps at TT and port-register skew 110 ps.
* ``electrical``: 11 pins over 320 ps of slew at SS, up to 400.6 ps, on
  long nets (140 to 194 um) driven by a read-line flop's output, a wire
  buffer and a placement buffer, three of them loaded by hold cells that
  the ECO routes put in.
* ``rebuilt`` and ``record``: the committed views and recorded figures are
  release 1.0's. ``goals``: power, setup and hold.

Every slack and clock failure traces to one leaf. ``core_clock_leaf_62``
held the output queue's head and tail flops (at 108, 82 um) and eight
credit-pool flops (at 61 to 80, 45 um): ``split_points`` halves by count,
and the halves of this group lay 47 um apart, 91 um of span. The second
ECO round put a ``BUFx4f`` on the leaf's registers' clock pins, and the
third a second one behind it, so the head flops' clock came at 392 ps with
236 ps of slew at SS, against about 290 ps for the other sinks.
``make checks-final`` failed the clock tree on those 16 sinks (373.9 ps at
SS); without them the core sinks ran from 239.9 to 296.3 ps at SS, a skew
of 56.4 ps, and the latest register file (``g_word[7]``) came at 296.3 ps,
against 352.0 ps in the second build. The SLVT share (9.66% final),
utilization (47.42% at the floorplan), the four-state reset check and the
scan flush passed.

The tree's leaves are now bounded too (``BACKEND_TREE_SPANS`` = ``40 0 60
0``). At the tree stage on the same placement this gave 82 register leaves
in place of 78, no leaf over 40 um, and at global route leaf inputs spread
24.4 ps, latest 269.6 ps, with setup at SS +12.6 ps and hold at FF
-4.3 ps after the stage's repair, against -8.2 and -19.7 ps in the third
build. The fourth build below starts from the same placement.

A scratch copy of ``flow/stage_eco_vt.tcl`` that gave every driver of a
net over 290 ps of slew its SLVT twin was tried on this build's last routed
database: it found 10 pins over 290 ps on the flow's parasitics, swapped 3
drivers and left all 10 pins over, the worst at 370 ps. A threshold swap
does not mend these slews, and the change was not kept.

Fourth build: leaves bounded, power recovery
--------------------------------------------

``make signoff THREADS=12`` in a clone of ``0ae2fbc``, with its own empty
``HOME`` and a ``build/`` that took the third build's ``build/flow`` (the
synthesis and placement stages, whose inputs are unchanged and whose stamps
hold no absolute path; they were not run again), started at 12:27 UTC.

The tree at global route matched the trial above. The ECO rounds held: the
routed timing checks read setup at SS -6.0 ps after ``5_eco_shift``,
+24.0 ps after ``5_eco2_route`` and +23.4 ps after ``5_eco3_route``, and
hold at FF +3.6 ps. The setup swap swapped nothing (no endpoint under
15 ps). The power stage swapped 16,858 cells to RVT with setup at SS
unchanged (+24.0 ps in its session) and hold at FF -4.8 to -5.1 ps in its
two-corner session, where the AXI clock's hold reads -4.9 ps already after
the last route (the divided clock's latencies mix between corners there; the
final timing, one corner a session, read +3.9 ps at FF).

Its sign-off, from 14:18 to 14:32 UTC, ended::

    SIGNOFF FAIL sigatoka (not signed off): 28 passed; failed: electrical, rebuilt, goals, record; not applicable: antenna, levels

``slack`` passed all 36 items: setup +23.4 ps at SS, +127.1 at TT and
+184.2 at FF; hold +3.9 ps at FF, +10.4 at TT and +22.1 at SS in
functional mode, +3.9, +10.4 and +19.3 ps in shift mode. ``clocks`` passed
(clock-pin slew 39.5 ps at TT, port-register skew 34.8 ps), and so did
DRC, LVS, routing, IR (2.32%), gatesim, mutants (29 of 30, 19 of 20) and
the planted faults. ``make checks-final`` passed everything, the clock tree
among them::

    clock_tree: SS     core_clk   12906     28    237.6    280.3    350     42.7     80
    clock_tree: TT     core_clk   12906     28    187.6    222.1    350     34.5     80
    clock_tree: FF     core_clk   12906     28    161.2    193.2    350     31.9     80

The failures:

* ``electrical``: one net over the slew limit at SS in both modes, the
  output of ``u_line_buffer.read_line[169]`` (an LVT ``SDFHx1``) over
  127.5 um of wire to ``_44479_/B`` (0.3548 ns) and to the scan input of
  ``read_line[166]`` (0.3434 ns). The third build's worst net was of the
  same kind (``read_line[460]``, 140 um).
* ``goals``: ``power_mw`` 64.398 against at most 64; every other goal met
  (cell area 8,937.8 um2, setup +23.4 ps, hold +3.85 ps, 0.798 requests a
  cycle).
* ``rebuilt`` and ``record``: release 1.0's views and figures.

The power was 64.40 mW, the third build's figure, because the final stage
had loaded ``5_eco_vt`` and not ``5_eco_power``: the final database held
all 12,893 scan flops in LVT, where ``5_eco_power.odb`` held 11,894 of
them in RVT. The make rule named the new stage as the input, and the script
named the old one. ``flow/stage_final.tcl`` now loads the stage that the
rule passes (``d035306``), and the build went on from ``6_final`` at
14:36 UTC in the same clone, pulled to ``d035306``; every stage before
``6_final`` was up to date and was not run again.

The final timing (one corner a session) read setup at SS +24.0 ps and hold
at FF +4.9 ps. Sign-off, from 14:43 to 14:57 UTC, ended::

    SIGNOFF FAIL sigatoka (not signed off): 29 passed; failed: electrical, rebuilt, record; not applicable: antenna, levels

.. list-table:: Sign-off figures, release 1.1 (run 24), the second build (run 26) and the fourth build
   :header-rows: 1

   * - Figure
     - 1.1
     - second build
     - fourth build
   * - Synthesized cells (``synth_cells``)
     - 47,041
     - 42,882
     - 43,145
   * - Placed cells
     - 59,934
     - 52,043
     - 51,740
   * - Cell area (um2), goal at most 9,400
     - 9,568.6
     - 8,976.7
     - 8,937.8
   * - Power at the workload (mW), goal at most 64.0
     - 66.75
     - 66.31
     - 63.67
   * - of which clock, registers, combinational, register files
     - 9.71, 14.39, 16.07, 26.58
     - 9.35, 13.72, 16.61, 26.63
     - 8.98, 11.68, 16.39, 26.63
   * - Setup at SS, TT, FF (ps), goal at least 2.5
     - +2.5, +94.9, +142.0
     - +17.8, +122.2, +168.2
     - +24.0, +127.0, +183.9
   * - Hold at SS, TT, FF (ps), functional mode, goal at least 2.29
     - +30.1, +20.9, +2.3
     - +25.4, +13.0, +4.8
     - +25.7, +13.5, +4.9
   * - Hold at SS, TT, FF (ps), shift mode
     - +16.1, +17.1, +2.3
     - the same as functional
     - +16.1, +13.5, +4.9
   * - Port-register skew at SS (ps), limit 50
     - 32.2
     - 49.0
     - 31.3
   * - Clock-pin slew at TT (ps), limit 60
     - 40.5
     - 41.8
     - 39.3
   * - IR drop, worse rail (%)
     - 2.32
     - 2.19
     - 2.31
   * - Header-only requests a cycle, goal at least 0.798
     - 0.798
     - 0.798
     - 0.798

Every goal passed: power 63.67 mW (at most 64.0), cell area 8,937.8 um2,
setup +24.0 ps, hold +4.94 ps and 0.798 requests a cycle, with the bench's
rates and latency. Against the third build the threshold swap took the
register group from 12.20 to 11.68 mW and the combinational group from
16.67 to 16.39 mW, 0.78 mW in all, less than half of what the table ratios
had suggested. The failures:

* ``electrical``: the one net of the first sign-off, ``read_line[169]``'s
  output, 0.3545 ns at ``_44479_/B`` and 0.3431 ns at ``read_line[166]/SI``
  at SS in both modes. Its driver stayed LVT. The read-line registers sit
  in the fenced read channels and their outputs cross to the response
  merger; the ECO rounds repair slew on their own parasitics before their
  routes, and this net ends over the limit on sign-off's extraction after
  the last route.
* ``rebuilt``: ``views/`` held release 1.0's views. This build's views are
  now committed.
* ``record``: cell area, power, setup and synthesized cells differ from
  release 1.0's recorded figures; a recorded run of 2.0 writes its own.

``make checks-final`` passed everything: SLVT share, utilization (47.42% at
the floorplan, 56.76% final), the four-state reset check, the scan flush of
16 chains, and the clock tree::

    clock_tree: SS     axi_clk      105      0    303.3    309.0    420      5.7     80
    clock_tree: SS     core_clk   12906     28    237.6    280.2    350     42.7     80
    clock_tree: TT     core_clk   12906     28    187.6    222.0    350     34.5     80
    clock_tree: FF     core_clk   12906     28    161.2    193.1    350     31.9     80

The AXI clock's insertion at SS rose from 261.0 to 266.6 ps in the first
sign-off to 303.3 to 309.0 ps here. The power stage swapped the AXI
divider's register, inverter and select cell to RVT: their outputs carry
the divided clock only from the select's output on, where the generated
clock is defined, so they are not clock pins to the timer, and the stage's
rule that keeps cells driving a clock net did not keep them. Sign-off's
slack and clock checks passed with it, and the views carry the later AXI
latency; keeping the divider's cells as they are is left to the next build.

The layout picture (``doc/images/routed.png``, ``make layout-picture``)
and the views (``views/``) are this build's. With them committed
(``afa865d``), ``signoff run signoff/sigatoka.toml --only rebuilt`` on this
build passed 6 of 6.

What was not checked
--------------------

* The power figures by kind and the three register groups come from a
  scratch script over sign-off's ``instances.tsv``; the table ratios of RVT
  to LVT power are a guide that weighs every slew and load alike.
* The third build's power comes from its own sign-off; how much of the
  1.9 mW the three register groups gave, and how much the tree, was not
  split.
* Mutant 97's reading (only a full queue shows it) comes from the RTL; no
  run was written for it, since the bench is locked.
* The tree trials ran at 6 threads from the second build's placement; the
  builds at 12.
* The fourth build is not a recorded run and not a release run: its
  ``build/flow`` came from the third build's clone, its final stage was run
  a second time after a fix, and ``views/`` held release 1.0's views during
  its sign-off. The power page (``make power-report``) was not made for it.
