Sign-off run of record
======================

Two routed databases came out of the ECO of :doc:`15-shift-hold` with
shift-mode hold repair off; both were signed off in full.

ECO with a fast-corner hold session (commit ``08add7f``)
--------------------------------------------------------

The hold session loaded the fast corner alone and gave the register files'
clock pins 40 ps more hold uncertainty. Sign-off (``build/signoff/run3``,
1,143 s) then read functional hold at FF down to -5.4 ps at 11 endpoints,
but setup at SS fell to -188.3 ps on register-file address paths::

    fail setup/func/SS: -0.18826 ns, u_line_assembler.line_write_ld[1]$_DFF_P_/QN to
      u_line_buffer.g_word[0].u_sram.u_macro/waddr_in[4]; 43 of 27494 endpoints miss

A report of the final database with the slow corner alone showed four
``HB4xp67_ASAP7_75t_R`` cells (92 to 126 ps each at SS) on that path: the
session did not see the slow corner, so its hold buffers broke setup.
The other results of that run: routing, DRC, LVS, crossings, equiv,
gatesim, structure, power, SDC, constraints and exceptions passed; the
divider register's port skew passed; clock-pin slew failed at 2 registers
(81.46 ps at TT against 60); electrical failed at 210 SE pins of clock gates
(up to 0.555 ns at SS); shift-mode hold and output hold missed by up to
-76.2 ps; IR drop read 5.51% on VSS.

The own checks on that database (``make checks`` with the final paths):
four-state reset check PASS (0 unknown samples in 920 checked cycles),
scan flush PASS (16 chains, 0 mismatches), clock tree: core_clk 235.4 to
291.3 ps at SS (skew 55.9 ps), 186.3 to 238.1 at TT, 160.7 to 211.5 at FF,
all within 350 and 80; axi_clk 467.3 to 472.3 ps at SS, over 420.

Register-file power
-------------------

Sign-off had timed and powered the register files with the kit's Liberty,
whose clock pins carry internal-power tables (1.345 in the file's energy unit for each transition of
``rclk`` and ``wclk``): register-file power read 103.9 of 139.7 mW. The
specification gives that power as an estimate (2.0 and 1.2 mW a macro),
since the macros carry no power data. ``signoff/sigatoka.toml`` now names
the flow's copy of the Liberty (``macros/liberty_copy.py``, without the
power tables) for both macros. ``signoff run --only power,ir`` on the same
database then read 62.4 mW and::

    fail drop/VSS: 2.7549 % (at most 2.4), 19.3 mV at core_clock_leaf_65 (11.502, 28.08)

with VDD within its limit.

ECO with a two-corner hold session
----------------------------------

Commit ``08add7f`` with the changes of the next commit: the hold session
loads both corners, so that the repair keeps setup at SS, and gives the
register files' clock pins 20 ps more hold uncertainty; the sign-off
configuration names the flow's Liberty copy for the register files. The
stages reported::

    eco: 28 register-file clock pins with 20 ps more hold margin
    eco: 1133 cells added or resized for functional hold
    summary: 5_eco_hold, core_clk_hold_fast 6.5/0.0
    summary: 5_eco_hold, axi_clk_hold_fast -188.1/-221.5      (the two-corner AXI artefact)
    [INFO DRT-0199]   Number of violations = 0.
    summary: 6_final, ... cell_area 8751.5 um2, utilization 55.2%, router_violations 0
    check_gds: PASS

``signoff run signoff/sigatoka.toml -j 10 --record`` (``build/signoff/run4``,
1,044 s) ended::

    SIGNOFF OPEN sigatoka (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that fail, shortened::

    OPEN  electrical   slew/func/SS: 209 pins over; worst u_response_merger.g_line[3].u_line_gate.u_icg/SE 0.4812 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.045125 ns, _75318_/QN to u_line_buffer.g_word[2].u_sram.u_macro/ren_in; 14 of 27494 endpoints miss
                       hold/func/FF: -0.04373 ns, scan_in[3] to u_axi_registers.read_address[5]$_DFF_P_/SI; 513 of 27489 endpoints miss
                       output_hold/shift/FF: -0.080299 ns, u_axi_registers.s_axi_rdata[14]$_SDFFE_PP0P_/QN to s_axi_rdata[14]; 25 of 1147 endpoints miss
                       hold/shift/FF: -0.074155 ns, u_axi_registers.limit[13]$_SDFFE_PP1P_/QN to u_ld_scheduler.below_limit[1]$_SDFF_PP0_/D; 612 of 27491 endpoints miss
    OPEN  clocks       slew/func/TT: 143.82 ps (at most 60), u_line_assembler.line_write_data[367]$_DFF_P_/CLK; 9 of 12855 pins over
    OPEN  ir           drop/VSS: 2.751 % (at most 2.4), 19.3 mV at core_clock_leaf_65 (11.502, 28.08)
    OPEN  rtl          registers: 32 of 12895 registers' next states differ from the RTL: u_credit_pool.line_free[1][0], ...

Figures: setup slack -45.1 ps (SS), +79.6 ps (TT), +129.0 ps (FF); hold
slack -36.2, -41.5 and -43.7 ps in functional mode and -77.2, -77.5 and
-80.3 ps in shift mode; power 62.4 mW (clock 7.4 mW); cell area 8,751.5 um2,
53,510 placed cells, utilization 55.9%; wire length 600,510 um. The
figures are in ``runs/signoff.csv``.

The project's checks on this database (``make checks-final``): SLVT share
6.10% (PASS), utilization 55.95% (reported), four-state reset check PASS,
scan flush PASS on all 16 chains, clock-path slew not applicable (no SDC
limit); clock tree FAIL::

    clock_tree: SS     axi_clk      105      0    462.0    467.0    420      5.0     80 over
    clock_tree: SS     core_clk   12791     28    236.4    346.5    350    110.1     80 over
    clock_tree: TT     core_clk   12791     28    188.1    292.5    350    104.4     80 over
    clock_tree: FF     core_clk   12791     28    163.0    265.8    350    102.8     80 over

Against the fast-corner run above, setup at SS went from -188.3 to -45.1 ps,
but functional hold at FF from -5.4 ps (11 endpoints) to -43.7 ps (513),
clock-pin slew from 81.46 to 143.82 ps, and core skew from 55.9 to
110.1 ps. The late sinks hang on a few leaf nets (for example
``core_clock_leaf_67_net`` at 343.6 ps at SS against a mean of 256 ps). The
hold session legalizes without holding the clock cells (``legalize_changed``
locks nothing), unlike the global-route stage, which holds them FIRM; with
1,133 new cells the legalizer moved clock buffers and gates. Holding the
clock cells in the ECO's legalization is the next change; it was not run.

