First full sign-off run
=======================

``signoff run`` of every check, both modes, SS, TT and FF, on the first
routed database with an ECO: the work tree after commit ``8d22d9e``, whose
ECO annotated the extractor's parasitics straight into the timer. The run
read a copy of ``6_final.odb`` and ``6_final.gds`` (a scratch configuration
that differs from ``signoff/sigatoka.toml`` only in those two paths), seven
jobs, 1,090 s. Verdict: ``SIGNOFF FAIL``; passed: lock, placement, size,
structure, grid, design, equiv, crossings, macros, parasitics, corners,
bench, coverage, power, gatesim, mutants, exceptions, constrained, goals.

The tool's lines for the checks that failed, shortened::

    FAIL  electrical   slew/func/SS: 1062 pins over; worst u_ld_scheduler.u_head_gate.u_icg_clone_29/SE 1.535 ns (at most 0.32)
                       port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        setup/func/SS: -0.009965 ns, scan_in[3] to u_axi_registers.read_address[5]$_DFF_P_/SI
                       hold/func/FF: -0.039801 ns, ...line_write_data[394]... to u_line_buffer.g_word[6].u_sram.u_macro/wdata_in[10]; 76 of 27304 endpoints miss
                       output_hold/shift/FF: -0.068888 ns, u_axi_registers.s_axi_rdata[0]$_SDFFE_PP0P_/QN to s_axi_rdata[0]; 25 of 1147 endpoints miss
                       hold/shift/FF: -0.065782 ns, u_axi_registers.limit[30]... to u_ld_scheduler.below_limit[3]...; 167 of 27306 endpoints miss
    FAIL  clocks       port_skew/func/SS/core_clk: 0.18753 ns (at most 0.05), u_clock_divider.divided$_DFF_P_/CLK at 0.05526, mean 0.2428
                       slew/func/TT: 98.301 ps (at most 60), u_header_queue.read_entry[2]$_DFF_P_/CLK; 235 of 12855 pins over
    FAIL  sdc          input_delay/func: scan_in[0], ... : no [[timing.port]] gives input_ns
    FAIL  routing      rules/Min_Area/M2: 13429 ...; rules/Corner_Spacing/M3: 4305 ...
                       note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          gds/wires: 12 wires, vias or pins of the database are missing from the GDS
                       rule/V1.M2.EN.2: 13139 ...; rule/M3.S.6: 1283 ...; rule/M2.S.6: 273 ...
    FAIL  lvs          gds/wires: 12 wires, vias or pins of the database are missing from the GDS
    FAIL  ir           drop/VDD: 4.0174 % (at most 2.4), 28.1 mV at u_line_buffer.g_word[5].u_sram.u_macro
                       drop/VSS: 5.4934 % (at most 2.4), 38.5 mV at u_response_merger.u_ndr_even.u_macro
    FAIL  rtl          registers: 32 of 12895 registers' next states differ from the RTL: u_credit_pool.line_free[1][0], ...
    ERROR record       runs/signoff.csv has no row for run1

Figures of the run: ``power_mw=138.85``, ``cell_area_um2=8578.3``,
``wire_length_um=5.9171e+05``, ``setup_slack_ns=-0.009965``,
``hold_slack_ns=-0.068888``.

Diagnosis and fixes
-------------------

- Routing and DRC: the ECO saved its database after ``extract_parasitics``,
  which drops the router's patches, so minimum-area and enclosure patches
  were missing. The ECO stages now save right after the router, and the
  final stage writes its database before extraction, as it did.
- Electrical: ``scan_en`` is held at 0 by case analysis in the flow's SDC,
  and the resizer left its nets alone, so the 607 cloned gates' SE pins
  hung on the original gates' nets. The ECO frees ``scan_en`` before
  ``repair_design``. Each scan output gets a buffer after its gate.
- Clock slew: most of the 235 pins are under the slot crossbar's gate
  copies, whose 20 registers spread over up to 60 um. The ECO splits every
  gate whose registers spread over more than 30 um (half perimeter).
- Port skew: the divider register feeds on ``axi_phase`` and is therefore a
  port register; it must lie within 50 ps of the mean arrival. The ECO
  clocks it from the core leaf near it whose arrival is nearest the mean.
- Slack: the setup miss came from hold buffers that the ECO put on
  ``scan_in[3]`` for a hold miss that exists only with both corners loaded
  (:doc:`13-routing-eco`); functional hold is now repaired in a session of
  the fast corner alone, and shift-mode hold in a session with the shift SDC.
- SDC: the scan inputs now have a functional budget in the configuration.
- IR drop: measured power is 138.85 mW against the 50 mW that the floorplan
  estimate spread (:doc:`05-floorplan-ir`); the worst drop is at the
  register files far from the bumps. Not fixed: it needs a denser grid or
  more feed points, that is a new floorplan.
- RTL: Yosys stored the 4 x 8-bit array ``line_free`` of
  ``rtl/credit_pool.sv`` as two 16-bit registers, named
  ``line_free[0][15:0]`` and ``line_free[1][15:0]`` in
  ``1_synth.v``. The check reports the netlist's ``line_free[1][7:0]`` as
  different and ``line_free[0][15:8]`` as having no partner, which fits a
  match by name across words; which RTL word each netlist half holds was
  not traced. ``equiv`` (final against synthesized) and ``gatesim`` (the
  bench on both netlists) pass. Not fixed: it needs a synthesis that keeps
  the array's words apart, and with it every later stage.
