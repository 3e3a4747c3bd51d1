# Shift-mode SDC view
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/view_sdc.tcl

load_stage 6_final

# Drop the input drivers, as the views stage does for the functional SDC
set channel [open $::env(BACKEND_SHIFT_SDC) r]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
set view_sdc [file join $::env(BACKEND_VIEWS) shift_without_drivers.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# Read the routed parasitics ahead of the SDC, because at_mean_arrival
# measures the clock arrivals as it is read
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $::env(BACKEND_RESULTS) 6_final.spef]
set ::clock_tree_built 1
read_sdc $view_sdc

write_view_sdc [file join $::env(BACKEND_VIEWS) sigatoka_shift.sdc]
puts "views: wrote sigatoka_shift.sdc"
