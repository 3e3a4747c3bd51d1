# Global route stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage 4_cts_shift
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(BACKEND_REPORTS)
set block [ord::get_db_block]

# Set layers and their capacity adjustments. Clock nets go on the layers
# that the tree was timed with (set_wire_rc -clock -layer M5).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(BACKEND_CLOCK_LAYERS)
foreach {layer adjustment} $::env(BACKEND_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
set overflow [route_and_count_overflow -congestion_report_file [file join $reports 5_grt_congestion.rpt] -verbose]
puts "grt: total overflow $overflow after the first route"
if {$overflow > 0} {
    save_stage 5_grt_overflow
    error "grt: $overflow overflow, see [file join $reports 5_grt_congestion.rpt]"
}
estimate_parasitics -global_routing
stage_summary 5_grt_first [list overflow $overflow]

# Repair setup on the routed parasitics
repair_design
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN)

# Repair hold on placement parasitics. On routed parasitics every buffer
# is routed again at once, and hold repair of 2,764 endpoints gave no
# progress line in 16 minutes, with or without incremental routing.
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
global_connect
adopt_channel_cells

# Legalize the repairs with the clock tree held
set held [hold_clock_cells]
detailed_placement
check_placement -verbose
check_clock_cells_held $held grt

# Route again from scratch with the repairs
set overflow [route_and_count_overflow -congestion_report_file [file join $reports 5_grt_congestion.rpt] -verbose]
puts "grt: total overflow $overflow"

# Repair antennas and route the diodes
# check_antennas is left to sign-off. The kit's LEF has no antenna rules,
# and on the global route it ran for over 8 minutes.
repair_antennas
if {$overflow > 0} {
    save_stage 5_grt_overflow
    error "grt: $overflow overflow after repair, see [file join $reports 5_grt_congestion.rpt]"
}

estimate_parasitics -global_routing
report_tree_levels 5_grt
stage_summary 5_grt [list overflow $overflow]
save_stage 5_grt
