# ECO timing repair in one mode at one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl
source $::env(ECO_DIR)/eco_procs.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set check $::env(ECO_CHECK)
set corner $::env(CORNERS)
set reports $::env(BACKEND_REPORTS)
load_stage $input
set_dont_use $::env(DONT_USE_CELLS)
write_netlist_record [file join $reports ${input}_netlist.txt]

# Read the routed parasitics ahead of the SDC, so that the port budgets
# count from the routed mean arrival
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$::env(ECO_MODE) == "shift"} {
    open_clock_gates_for_shift
}
set before [instance_masters]
set delay [expr {$check == "setup" ? "max" : "min"}]
set clocks [expr {$::env(ECO_MODE) == "shift" ? "scan_clk" : "core_clk axi_clk"}]
foreach clock $clocks {
    lassign [clock_slack $clock $corner $delay] wns tns
    puts [format "eco: %s %s %s at %s before repair %.1f/%.1f ps" $::env(ECO_MODE) $clock $check $corner $wns $tns]
}

# Repair on the ECO's cells and nets alone
hold_unchanged [file join $reports 7_cones_before.txt]
if {$check == "setup"} {
    # Size and swap only: the rebuffering and buffer-removal moves need the
    # global router's grid, which a session on a routed database does not
    # have, and each stopped with a segmentation fault in
    # makeBufferedNetGroute
    repair_timing -setup -setup_margin $::env(ECO_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning
} else {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(ECO_MARGIN)
    set_dont_use $::env(DONT_USE_CELLS)
}
release_unchanged
foreach clock $clocks {
    lassign [clock_slack $clock $corner $delay] wns tns
    puts [format "summary: %s, %s %s %s_%s %.1f/%.1f" $output $::env(ECO_MODE) $clock $check $corner $wns $tns]
}

set changed [legalize_new_cells $before]
puts "eco: $changed cells added or resized for $check at $corner"

# List the nets that the repairs changed since the route, for the reroute
write_changed_nets [file join $reports 7_route_netlist.txt] [file join $reports ${output}_nets.txt]
save_stage $output
