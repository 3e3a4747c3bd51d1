# Macro stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_pins
source $::env(MACROS_TCL)
save_stage 2_macros
