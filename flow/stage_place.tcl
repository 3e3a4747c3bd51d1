# Global placement stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_spares
load_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the test controls as core inputs here, although the functional SDC
# holds them low. Held constant, they get no buffer trees (113 ns of slew on
# the 12,851 scan enables, 816 ps on the test_mode fanout) and the shift
# paths no hold repair later. Sign-off holds them in each mode by case
# analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay 500 -clock core_clk [get_ports {test_mode scan_en}]

# Drop the synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Replace each channel's soft blockage by making its fence exclusive. The
# placer counts a soft blockage inside a fence as fixed area (5,072 um2 in a
# 1,683 um2 channel) and diverges (GPL-0304), while an exclusive fence keeps
# other logic out of the channel as the blockage did.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] == [$fence xMin] && [$box yMin] == [$fence yMin]
                && [$box xMax] == [$fence xMax] && [$box yMax] == [$fence yMax]} {
            odb::dbBlockage_destroy $blockage
            $region setRegionType EXCLUSIVE
            puts "place: [$region getName] made exclusive in place of its soft blockage"
        }
    }
}

# Set the density a share of the free space above the placer's lower bound
set density_floor [gpl::get_global_placement_uniform_density \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
set density [expr {min(1.0, $density_floor + (1.0 - $density_floor) * $::env(PLACE_DENSITY_ADDON))}]
puts "place: density [format %.3f $density] over a lower bound of [format %.3f $density_floor]"

# Place with timing weights from the SDC
global_placement -timing_driven -routability_driven -density $density \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Connect the supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_place
