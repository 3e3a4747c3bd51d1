# Further timing ECO round, functional hold on the stage that
# flow/stage_eco_round.tcl saved (BACKEND_ECO_INPUT), with the parasitics
# and the record of the routed stage before it (BACKEND_ECO_ROUTED), then
# the route of the nets changed since that stage; saved as
# BACKEND_ECO_OUTPUT. Both corners are loaded, so that each delay cell is
# checked against setup at the slow corner; only core_clk endpoints are
# repaired, since in such a session the divided AXI clock takes the slow
# latency at the fast corner too (runs/16-signoff.rst). The delay cells go
# ahead of the endpoint's pin, where the new net is short and the old net
# keeps its wire, so that the repair is timed on figures that routing keeps.
# The stage then extracts its new route and checks hold on it
# (repair_routed_hold in flow/eco_round_procs.tcl).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl

load_stage $::env(BACKEND_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(BACKEND_REPORTS)
set routed $::env(BACKEND_ECO_ROUTED)
set output $::env(BACKEND_ECO_OUTPUT)

# Time the repair on the routed parasitics of the stage before. A net that
# this round routes again keeps its old wire's figures, and a new net has
# none. In run 31 the placement estimate of the nets routed again gave
# 1.1 fF to a flop's QN net whose old wire had 30.4 fF and whose new route
# had 25.0 fF; timed so, the repair added 1,330 delay cells where the old
# wires asked for 87. A new route can still lose a detour (23.3 fF to
# 6.4 fF at another such net, -1.2 ps of hold): the check after the route
# below repairs that case on the route itself (runs/31-release-3-0.rst).
set record [file join $reports ${routed}_netlist.txt]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $reports $routed.spef]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set before [instance_masters]

# Collect the endpoints first, since each search frees the last one's paths
set margin $::env(BACKEND_ECO_HOLD_MARGIN)
set hold_ends {}
foreach path_end [find_timing_paths -path_group core_clk -corner fast -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$pin != "NULL"} {
        lappend hold_ends [$pin getName]
    }
}
set hold_ends [lsort -unique $hold_ends]
puts "eco_round: [llength $hold_ends] core_clk endpoints within $margin ps of hold at the fast corner"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_delays 0
foreach endpoint $hold_ends {
    set endpoint_margin [expr {[string match */SI $endpoint] ? $::env(BACKEND_ECO_SCAN_HOLD_MARGIN) : $margin}]
    incr hold_delays [delay_data_pin_for_hold $endpoint $endpoint_margin ${output}_hold_delay]
}
set_dont_use $::env(DONT_USE_CELLS)
puts "eco_round: $hold_delays delay cells ahead of hold endpoints"
foreach clock {core_clk axi_clk} {
    lassign [clock_slack $clock fast min] wns tns
    puts [format "summary: %s, %s_hold_fast %.1f/%.1f" $output $clock $wns $tns]
}
set changed [legalize_new_cells $before]
puts "eco_round: $changed cells added for hold"

# Route the nets that this round changed, with the other nets' guides kept
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(BACKEND_CLOCK_LAYERS)
foreach {layer adjustment} $::env(BACKEND_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set rerouted [route_changed_nets $record [file join $reports ${output}_congestion.rpt]]
puts "eco_round: $rerouted nets routed again"
detailed_route -output_drc [file join $reports ${output}_drc.rpt] -drc_report_iter_step 5 \
    -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1
puts "eco_round: [count_route_markers [file join $reports ${output}_drc.rpt]] violations left"
save_stage $output

# Hold at the fast corner on the new route, and a second route where
# endpoints are under the floor
set floor $::env(BACKEND_ECO_ROUTE_HOLD_FLOOR)
set route_delays [repair_routed_hold $output $floor $margin $::env(BACKEND_ECO_SCAN_HOLD_MARGIN)]
if {$route_delays > 0} {
    set rerouted [route_changed_nets [file join $reports ${output}_routed_netlist.txt] [file join $reports ${output}_congestion2.rpt]]
    puts "eco_round: $rerouted nets routed again after the hold check"
    detailed_route -output_drc [file join $reports ${output}_drc.rpt] -drc_report_iter_step 5 \
        -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1
    puts "eco_round: [count_route_markers [file join $reports ${output}_drc.rpt]] violations left"
    save_stage $output
}
