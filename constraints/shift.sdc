# Sigatoka-MUX scan shift mode

# Shift clock, which reaches every register through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their delays get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Test mode selects scan_clk for both trees and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift enable held on, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set data_inputs [get_ports -filter "direction == input" {link_* mc_* s_axi_* axi_phase scan_in* rst_n axi_rst_n}]

# Every other port is timed to scan_clk, with 40% of the shift period outside
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 4000 $data_inputs
set_input_delay {*}$shift_outside -min 0 $data_inputs
set_output_delay {*}$shift_outside -max 4000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
