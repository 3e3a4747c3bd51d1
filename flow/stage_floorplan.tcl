# Floorplan stage
source $::env(FLOW_DIR)/load.tcl

load_netlist $::env(FLOW_NETLIST)
source $::env(FLOORPLAN_TCL)

# Spread the tie cells so that each drives one load
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

save_stage 2_floorplan
