# ECO final stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage $::env(ECO_FINAL_INPUT)
set ::clock_tree_built 1
load_constraints
set reports $::env(BACKEND_REPORTS)
set results $::env(BACKEND_RESULTS)
set block [ord::get_db_block]
file mkdir $results

# Fill the rows and connect the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the router's markers of the ECO's routes
set markers 0
foreach route $::env(ECO_ROUTES) {
    set channel [open [file join $reports ${route}_drc.rpt] r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
save_stage 6_final
write_def [file join $results 6_final.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [file join $results 6_final.v]
write_sdc [file join $results 6_final.sdc]

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $results 6_final.spef]

# Report area, utilization and the router's markers; the timing is read one
# corner a session by 6_final_timing_check
lassign [cell_area] cells macros utilization
puts [format "summary: 6_final, cell_area %.1f um2, utilization %.1f%%, router_violations %d" $cells $utilization $markers]
