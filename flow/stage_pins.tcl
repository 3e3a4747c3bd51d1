# Pin stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_floorplan
source $::env(PINS_TCL)
save_stage 2_pins
