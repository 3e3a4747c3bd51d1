# Power grid stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_taps
source $::env(PDN_TCL_FILE)

# Estimate the static drop from the bumps before placement goes on
source $::env(IR_FLOORPLAN_TCL)

save_stage 2_pdn
