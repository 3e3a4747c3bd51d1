IR estimate at the floorplan
============================

``flow/ir_floorplan.tcl`` was run on the grid of ``flow/pdn.tcl`` over the
real synthesized netlist (46,632 cells), before placement went on, with
OpenROAD's ``analyze_power_grid``. The sources were the M9 straps inside the
20 um footprint of each bump (four bumps a rail, 20 feed points each, from
``scripts/bumps.tcl``). Each macro drew the specification's power (2.0 mW for
a 128x64, 1.2 mW for a 64x64) at its place, less the leakage that its
Liberty already gives. The remaining 23.6 mW of the specification's 50 mW
was spread over the standard-cell area by 2,790 temporary probe cells, which
the script removes afterwards. M8 and M9 took the extraction rules'
resistance (8.45e-3 and 8.89e-3 ohm a square), since the platform gives them
none.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.70 V
     - Limit
   * - VDD
     - 8.27 mV
     - 1.18%
     - 16.8 mV (2.4%)
   * - VSS
     - 10.52 mV
     - 1.50%
     - 16.8 mV (2.4%)

The same script runs in the grid stage of the flow. In the CI run on a
clean clone of commit ``2c19a8c``, after the tap stage had been moved ahead
of the grid, it read 8.44 mV (1.21%) on VDD and 11.03 mV (1.58%) on VSS.

The script was seen to fail once: at ``IR_BLOCK_MW=150`` it reported 35.7 mV
and failed.

Two problems were met on the way. Without the power-stripped macro Liberty,
PSM read about 0.27 W a macro and the result meant nothing, so the script
zeroes switching activity for the analysis and adds the macro power
explicitly. ``repair_tie_fanout`` leaves tie cells off the rows at the
floorplan, which fails PSM's connectivity check, so the script takes them
out of the analysis and puts them back.

This is an estimate at the floorplan. The power spread is uniform, not the
workload's activity, and the grid had not been through the DRC deck. The
sign-off ``ir`` check on the routed block is the real judgement and has not
been run.
