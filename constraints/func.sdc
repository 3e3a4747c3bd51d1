# Sigatoka-MUX functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]

# AXI clock on the divider's select cell, which follows axi_phase at half the core rate
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
    [get_pins u_clock_divider.u_select/Y]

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

# Test mode off, so the clock muxes pass clk and the divider and the reset synchronizers are used
set_case_analysis 0 [get_ports test_mode]
# Scan shift and clock gate test enable held off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Link layer, west edge
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_outside -max 350 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 350 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Memory controller, east edge
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$core_outside -max 500 $mc_inputs
set_input_delay {*}$core_outside -min 0 $mc_inputs
set_output_delay {*}$core_outside -max 500 $mc_outputs
set_output_delay {*}$core_outside -min 0 $mc_outputs

# AXI4-Lite slave, south edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Divider phase and scan ends, south edge
set south_inputs [get_ports {axi_phase scan_in*}]
set_input_delay {*}$core_outside -max 500 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# rst_n feeds only the first stage of the core reset synchronizer, which
# samples both edges, so it has no clock. One core period keeps the
# specification's minimum reset length.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# rst_n has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n feeds only the first stage of the AXI reset synchronizer, bounded
# to one AXI period for the same reason
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_rst_n]
# axi_rst_n has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports axi_rst_n]
