# Tap stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_macros

# Cut the rows around the macros' halos and insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage 2_taps
