Read enable, buffer gates, routed slew and the second release run
==================================================================

The release run of run 19 (:doc:`19-tree-balance`) left four misses:
setup at six clock-gate enables of the scheduler's output buffer, shift
hold at one AXI input, slew at read-channel register outputs, and the
project's clock-tree check at the line buffer's register files. This
record gives each one's cause as read on run 19's databases, the fix,
and the release run that rebuilt the design with all of them.

Diagnosis
---------

All readings below are scratch sessions on run 19's databases in the
release clone, at SS with the parasitics that the stage named used.

Register-file read enable. On ``5_route`` with its SPEF, the worst setup
path into each line-buffer register file ends at ``ren_in``
(``g_word[0]`` -23.9 ps, ``g_word[3]`` -45.0, ``g_word[6]`` -76.0), while
``raddr_in`` has 254 to 455 ps, ``wen_in`` 518 to 600 and ``wdata_in``
more than 500. The path to ``g_word[6]``::

    _76055_/QN (SDFHx1)            389.1  launch at 290.3 ps
    place10147/Y (BUFx5, 50 loads)  452.2
    place10146/Y (BUFx2, 21 loads)  611.4
    OA211 / OR3 chain (7 gates)     974.8
    AO21, NOR2                     1038.7
    place8270/Y, place8267/Y       1176.5
    ren_in                         1262.2  required 1186.2, slack -76.0

The enable is ``line_read = pick_valid && write_flags[pick_ld][pick_sequence]``
from the header queue: a 256-to-1 selection of the header flags behind the
pick registers, then a 100 um spread to eight macros in three columns.
The first ECO stage's useful skew then delayed the register files' clocks
by 63 to 70 ps, past the clock-tree targets.

Scheduler buffer gates. Sign-off's path (run 19, ``func/SS/setup.rpt``)
runs from ``mc_req_ready`` (500 ps budget from the reference register at
283.0 ps) through an AO21, a buffer, an AO21, a NOR2 and an AND2 (179 ps),
then two long-wire BUFx16f of 74 and 65 ps, to the ``ENA`` of
``u_ld_scheduler.g_buffer[1].u_buffer_gate.u_icg_clone_31``, whose clock
pin is at 1,207 ps, 76 ps before the registers that it gates. The enable
is ``buffer_push && buffer_tail == index``, and ``buffer_push`` takes
``mc_req_ready`` through the handshake (``head_load``).

Slew. A scratch session on ``6_final`` with sign-off's SS SPEF listed the
pins over 250 ps: 28 nets over 272 ps. Net ``_05214_`` from
``u_line_buffer.read_line[408]`` (SDFHx1, in the fenced read channel)
carries 23.5 fF of wire to a NOR2 20 um east and 19 um north, which gives
0.33 ns at the driver; ``wire19945`` and ``wire19799`` (BUFx16f) drive 27
and 22 loads at up to 0.305 ns, the FF misses of run 19. The rounds'
``repair_design`` estimates the wires of the nets it repairs from
placement, where such a net reads far less than its routed 23.5 fF, and
the scan flops are ``dont_use`` for it, so it could neither see nor size
these drivers.

Shift hold. The shift ECO stage delayed the reset inputs and the outputs
but no other input. In its session the path from ``s_axi_bready`` read
-11.8 ps; sign-off read -19.3 ps at SS.

Fix
---

- RTL, ``line_buffer``: the macros read at every pick (``macro_read``,
  the scheduler's ``pick_valid`` register), and not only at a pick whose
  header carries a line. The read pointer and ``read_line`` still follow
  ``line_read``, so a read without a line is discarded
  (:doc:`../doc/units`). Commit ``1de68c8``.
- RTL, ``ld_scheduler``: the tail entry of the output buffer takes the
  incoming entry at every ``read_ready``. When the entry goes straight to
  the head the buffer is empty, so the tail entry is free and
  ``buffer_tail`` does not move. The gate enable is now
  ``read_ready && buffer_tail == index``, from registers alone. Commit
  ``e0dca26``.
- ECO rounds (``flow/stage_eco_round.tcl``, ``repair_routed_slew`` in
  ``flow/eco_round_procs.tcl``): before ``repair_design``, every net with
  a pin over 272 ps (85% of sign-off's 320 ps) on the round's extracted
  parasitics gets its scan-flop driver sized up (SDFHx1 to x4, checked on
  the same parasitics) or, for other drivers, a ``BUFx6f`` that drives
  the farther half of the loads from their centre. On run 19's
  ``5_eco2_route`` (a scratch run of the third round's stage) it found 43
  nets, sized 24 read-channel registers from about 290 to about 180 ps,
  and buffered 19 nets; legalization held every unchanged cell.
- ECO rounds (``skew_clock_gates``): a clock gate whose enable stays under
  the setup margin after the repair gets one buffer (about 27 ps at SS)
  ahead of its clock pin, where the registers behind it have launch and
  hold slack for it (hold 30 ps beyond the delay at SS) and stay within
  the clock-tree targets. On run 19's ``5_eco2_route`` it found 34 gates
  under 25 ps and delayed none, since hold into the registers behind them
  was 41 to 51 ps at SS.
- First ECO stage: the register files' useful skew stops at the earliest
  register's arrival plus the 80 ps skew target and at the 350 ps
  insertion target, less 10 ps (``register_file_arrival_cap``; the
  divider register is left out, as in ``scripts/clock_tree.py``). On run
  19's ``5_eco2_route`` the cap read 321.7 ps.
- Shift ECO stage: delay cells behind the AXI input port buffers where
  shift-mode hold is under the 15 ps margin. On run 19's ``5_eco_hold``
  it put 16 cells on ``s_axi_bready`` and address inputs, and
  ``s_axi_bready`` to ``write_response`` read +25.7 ps at SS in that
  session. The loop first ran over every input and reached
  ``mc_drs_data``, whose functional budget this session does not see; it
  is limited to the AXI inputs, whose functional paths have 1,100 ps
  outside their budget.

The bench (16 runs) passed after each RTL change.

Release run, first build
------------------------

A clean clone of ``d61af04`` (the two RTL changes and the ECO changes
above) in a folder of its own, with ``build/`` a link to an empty folder
and an empty ``HOME``: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
started at 21:04 UTC and reached the sign-off at about 22:50 (synthesis to
placement about 9 minutes, the back end about 1 h 40 min; detailed route
1,023 s, the shift ECO's route 1,316 s, the rounds' routes 1,127 and
1,115 s).

The stage timing showed both RTL changes at work. At global route, setup
at SS read +16.0 ps where run 19 read -41.0; the first ECO stage found
no register-file input to skew (``eco: 0 delay cells ahead of
register-file clock leaves``, cap 330.4 ps). The rounds found 71 and 8
nets over 272 ps on routed parasitics, sized 42 and 6 read-channel and
line-assembler registers and buffered 29 and 2 nets, and found no clock
gate enable under the 25 ps margin::

    timing_compare: 5_eco2     func slow setup       -32.1 ps (13) ->     13.4 ps (0) ok
    timing_compare: 5_eco3     func slow setup       -10.7 ps (14) ->     32.2 ps (0) ok
    timing_compare: 6_final    func slow setup        32.2 ps (0) ->     23.0 ps (0) ok
    timing_compare: 6_final    func fast hold          8.2 ps (0) ->      6.3 ps (0) ok
    timing_compare: 6_final    shift fast hold        -1.9 ps (1) ->     -2.1 ps (1) ok

Sign-off (``signoff run signoff/sigatoka.toml -j 12 --record``, in the
clone's ``build/signoff/sigatoka``) ended::

    SIGNOFF FAIL sigatoka (not signed off): 26 passed; failed: clocks, electrical, rebuilt; open: slack; not applicable: frozen, antenna, levels, record

- ``rebuilt`` failed because ``views/`` still held run 19's views, as
  expected for a rebuilt design.
- ``electrical`` failed only on its pending row: ``nothing fails under
  the pending row sigatoka:electrical: remove the row``. No pin is over the
  slew limit at any corner.
- Setup passed at every corner: +23.0 ps at SS, +119.5 at TT, +170.6 at
  FF. Functional hold passed: +26.6, +20.5 and +6.3 ps at SS, TT, FF.
- ``slack`` stayed open on one shift-mode hold miss::

      fail hold/shift/FF: -0.004019 ns (at least 0), axi_rst_n to u_axi_registers.axi_reset_seen$_DFF_P_/D; 1 of 28075 endpoints miss

  The shift ECO delays the reset inputs only ahead of the synchronizers'
  first stages; ``axi_rst_n`` also reaches ``axi_reset_seen``.
- ``clocks`` failed on one clock pin::

      fail slew/func/TT: 62.723 ps (at most 60), u_header_queue.read_entry[21]$_DFF_P_/CLK; 1 of 12855 pins over

  The gate copy ``u_header_queue.u_read_gate.u_icg_clone_11`` at (49, 112)
  clocks ``read_entry[19]`` at (48, 118) and ``read_entry[21]`` at
  (43, 50): the register stood at (47.9, 106.1) in ``3_chains``, when the
  copies were grouped, and the tree stage's legalization moved it 57 um
  along its crowded read channel. Port-register skew read 40.9 ps at SS
  (at most 50).

Power at the workload read 66.6 mW and the IR drop 2.30%. ``make
checks-final`` on this build (run by hand, since ``make signoff`` stops at
a failing sign-off) passed every check: SLVT 6.33% final, utilization
48.19% at the floorplan and 59.48% final, the four-state reset check, the
scan flush on all 16 chains, and the clock tree::

    clock_tree: SS     core_clk   12791     28    247.1    317.0    350     70.0     80
    clock_tree: TT     core_clk   12791     28    197.8    257.9    350     60.1     80
    clock_tree: FF     core_clk   12791     28    172.0    227.0    350     55.0     80
    clock_tree: SS     axi_clk      105      0    251.2    258.2    420      7.0     80

The latest core sink is a register file's write clock at 317.0 ps; no
ECO delay is on any register-file clock.

Second build
------------

Two ECO changes followed (``e6164ed``): ``rst_n`` and ``axi_rst_n`` join
the AXI inputs in the shift ECO's hold repair behind the port buffers
(their functional bounds are maximum delays of 1,000 and 2,000 ps), and
the rounds put a ``BUFx4f`` halfway along a gated clock net to register
clock pins over 50 ps at SS that stand 20 um or more from their gate copy
(``repair_clock_pin_slew``). On the first build's ``5_eco2_route`` the
second found ``read_entry[21]`` (69.9 ps at SS, 67.3 um) and three pins
of another read-channel gate copy (50.6 ps, 43 um). A probe of the shift
timing on the same database read ``axi_rst_n`` at -1.9 ps at FF and every
other input at +9.1 ps or more.

The clone was fast-forwarded to ``e6164ed`` and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` run again: by the content stamps it reran the
back end from ``5_eco_shift``, the first stage whose inputs changed, and
everything after it. The release therefore is not a second clean clone
of the final commit; the stages before ``5_eco_shift`` come from the
clean build of ``d61af04``, whose inputs to them are the same.

The second build stopped after the third round's first stage::

    timing_compare: 5_eco3     func fast hold          7.6 ps (0) ->     -7.9 ps (1) REGRESSED
    timing_compare: 5_eco3     shift fast hold         7.6 ps (0) ->     -7.9 ps (1) REGRESSED
    backend: FAIL 5_eco3 lost timing

A scratch session of the same timing read the path from
``u_line_assembler.line_write_data[327]`` through two buffers and an
inverter to ``u_line_buffer.g_word[5].u_sram.u_macro/wdata_in[7]``,
-7.9 ps at FF against the register file's 50 ps hold time. None of the
round's slew repairs touched that path's nets; which of the round's
repairs moved it was not found. The round's first stage repairs setup and
slew at SS alone, in a session with no fast corner, and its route stage
repairs hold at FF with delay cells ahead of the endpoints. The gate was
changed to fit that split (``24127bd``): a round's first stage is gated
on setup and shows hold, the second round's routed result is gated on
both checks against the shift ECO's routed result, and the final stage
on both checks against the second round's routed result, so that each
round as a whole may not lose a met class. The new gate passed the second
round (hold at FF from -2.3 to +7.6 ps) and, run by hand on the same
figures with both checks, still fails the third round's first stage.
The clone was fast-forwarded again and ``make signoff`` went on from
``5_eco3_route``.

Second build, result
--------------------

The rounds found 43 and 11 scan-flop drivers and 28 and 2 nets to repair
for routed slew, and the second round put three clock buffers on the read
channel's gated clock nets (``read_clock_clone_13``, ``_11`` and ``_6``,
to 4, 1 and 5 pins). The third round repaired setup at SS to +29.2 ps;
its route took it back::

    timing_compare: 6_final    func slow setup         5.8 ps (0) ->     -7.8 ps (7) REGRESSED
    timing_compare: 6_final    func fast hold          7.6 ps (0) ->      2.3 ps (0) ok

``make signoff`` prints that comparison and goes on. Its sign-off failed
``rebuilt`` (run 19's views) and ``electrical`` on the pending row alone;
the views built by this run were committed (``make views-commit``), the
pending list updated, and at ``6ee83b1`` ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` rebuilt nothing and ended::

    SIGNOFF OPEN sigatoka (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, record
    fail setup/func/SS: -0.007823 ns (at least 0), mc_req_ready to u_ld_scheduler.u_head_gate.u_icg_clone_37/ENA; 7 of 28078 endpoints miss, by 0.03654 ns in all

Every other class passed: hold +29.7, +20.9 and +2.3 ps at SS, TT and FF
in functional mode and +15.8, +16.9 and +2.3 ps in shift mode; setup
+89.3 ps at TT and +138.5 at FF; clock-pin slew 40.1 ps at TT
(``read_entry[55]``); port-register skew 32.1, 28.7 and 27.3 ps at SS, TT
and FF (at most 50); slew at most 0.280 ns at every corner; IR drop VDD
1.77% (12.4 mV) and VSS 2.30% (16.1 mV) against 2.4% at 66.6 mW; 6 of 6
views equal to the build; mutants 29 of 30 and 20 of 20; coverage 100% of
lines and 99.7% of branches; gate-level simulation 24 of 24.
``runs/signoff.csv`` comes from this run (``3a71dc1``). ``make
checks-final`` passed every check: SLVT 6.31% final, utilization 48.19%
and 59.48%, the reset check, the scan flush, and the clock tree::

    clock_tree: SS     core_clk   12791     28    245.6    320.6    350     74.9     80
    clock_tree: TT     core_clk   12791     28    196.7    259.5    350     62.8     80
    clock_tree: FF     core_clk   12791     28    171.1    227.5    350     56.4     80
    clock_tree: SS     axi_clk      105      0    255.0    262.1    420      7.1     80

``signoff run signoff/sigatoka.toml -j 10 --release --out
build/signoff/release`` at ``3a71dc1`` then ended::

    SIGNOFF FAIL sigatoka (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, levels

with its ``record`` check passing 22 of 22 figures against
``runs/signoff.csv``.

Remaining miss
--------------

Setup at SS, -7.8 ps at seven copies of ``u_ld_scheduler.u_head_gate``.
The head register loads on ``head_load = !head_valid || handshake``, so
its gate enable takes ``mc_req_ready`` (500 ps budget from the reference
register at 292.3 ps) through an AO21, two buffers and an OA21 (162 ps),
then three long-wire buffers (BUFx12f, BUFx16f, BUFx16f, 130 ps) and
32 ps of wire to ``ENA``, where the slew of 98 ps raises the gate's setup
time to 48 ps; the gate's clock pin is at 1,218.8 ps. The RTL change of
this run took ``mc_req_ready`` out of the buffer entries' gates, which had
missed in run 19; the head gate cannot be treated so, since the head
register must hold its entry until the handshake. This class of path
(``mc_req_ready`` into clock-gate enables) missed by 2.0 to 7.8 ps in runs
18d, 19 and 20 after ECO rounds that had repaired it to +6.5 to +29.2 ps.

Next fixes, not tried:

- Clock the head register's copies from fewer, larger gate copies beside
  the ``mc_req_ready`` pin, or give the head entry a data-path hold (a
  mux on the registers' D pins, which stand 75 ps later in the tree than
  the gates) instead of a clock gate.
- Repeat the last round's repair after its route on the seven endpoints
  alone, by sizing only, so that the route changes few nets.
