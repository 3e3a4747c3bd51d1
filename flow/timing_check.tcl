# Stage timing in one mode at one corner
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/backend_procs.tcl

# Read the parasitics ahead of the SDC, so that the port budgets take the
# register nearest the routed mean arrival, as sign-off does
load_stage $::env(TIMING_STAGE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {$::env(TIMING_MODE) == "shift"} {
    open_clock_gates_for_shift
}

# Write the worst slack and the number of failing endpoints of each check
set corner $::env(CORNERS)
set channel [open $::env(TIMING_REPORT) w]
foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $worst]} {
        error "timing_check: no $delay path at $corner"
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
        -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    set line [format "%s %s %s %.1f %d" $::env(TIMING_MODE) $corner $check $worst_slack $failing]
    puts $channel $line
    puts "timing_check: $::env(TIMING_STAGE) $line"
}
close $channel
