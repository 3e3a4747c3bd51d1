# Extract a routed stage (SPEF_STAGE) into SPEF_PATH in a session that saves
# no database: extraction drops the detailed router's patches from the
# database in memory, and a swap stage that saved its database after
# extracting lost nine M2 patches, which sign-off's LVS then found missing
# from the GDS (runs/21-vt-swap.rst).
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(SPEF_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_PATH).tmp
file rename -force $::env(SPEF_PATH).tmp $::env(SPEF_PATH)
puts "extract: wrote $::env(SPEF_PATH)"
