# Detailed route stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage 5_grt
set ::clock_tree_built 1
load_constraints
set reports $::env(BACKEND_REPORTS)

if {![grt::have_routes]} {
    error "drt: 5_grt holds no global route"
}

# Route, with the iterations bounded so that a run that does not converge still saves
detailed_route -output_drc [file join $reports 5_route_drc.rpt] -output_maze [file join $reports 5_route_maze.log] \
    -drc_report_iter_step 5 -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1

# Count the markers that the router left
set markers 0
if {[file exists [file join $reports 5_route_drc.rpt]]} {
    set channel [open [file join $reports 5_route_drc.rpt] r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
} else {
    error "drt: the router wrote no DRC report"
}
puts "drt: $markers violations left"

# Save even with violations, so that the run can be judged
save_stage 5_route
