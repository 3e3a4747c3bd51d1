# Sigatoka-MUX AXI clock for the Liberty views

# Add the clk port to the sources of axi_clk. write_timing_model relates an
# arc only to a clock source that is a port of the block, so with axi_clk on
# the divider's select cell alone the s_axi_* ports get no arc. The select output
# stays a source, and its generated-clock latency still counts the path from
# clk through the divider register.
set axi_divider_pins [get_property [get_clocks axi_clk] sources]
if {[llength $axi_divider_pins] != 1} {
    error "views_axi.sdc: axi_clk has [llength $axi_divider_pins] sources, expected the divider select output"
}
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
    -add [concat [get_ports clk] $axi_divider_pins]

# Stop axi_clk at the clk port, so that the core registers keep core_clk alone
# and only the divider select output clocks the AXI registers
set_sense -type clock -stop_propagation -clocks [get_clocks axi_clk] [get_ports clk]
set_propagated_clock [get_clocks axi_clk]
