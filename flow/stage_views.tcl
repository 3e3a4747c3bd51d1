# Hand-off views, one corner a session
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/view_sdc.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views: load exactly one corner, not $corner"
}
set views $::env(BACKEND_VIEWS)
set results $::env(BACKEND_RESULTS)
file mkdir $views

load_stage 6_final

# Drop the input drivers from the SDC. write_timing_model counts a port's
# driving cell into every arc, which the parent's own drivers then count again.
set channel [open $::env(FLOW_SDC) r]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
set view_sdc [file join $views func_without_drivers.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# Read the parasitics ahead of the SDC, so that the port budgets take the
# register nearest the routed mean arrival, as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $results 6_final.spef]
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the Liberty view and a copy of the parasitics for this corner
write_timing_model -library_name sigatoka_$corner -cell_name sigatoka [file join $views sigatoka_$corner.lib]
file copy -force [file join $results 6_final.spef] [file join $views sigatoka_$corner.spef]
puts "views: wrote sigatoka_$corner.lib"

# Write the corner-free views once
if {$corner == [lindex $::env(BACKEND_VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers [file join $views sigatoka.lef]
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [file join $views sigatoka.v]
    write_view_sdc [file join $views sigatoka.sdc]
    puts "views: wrote sigatoka.lef, sigatoka.v and sigatoka.sdc"
}
