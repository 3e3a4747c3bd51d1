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
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl

load_stage $::env(BACKEND_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(BACKEND_REPORTS)
set routed $::env(BACKEND_ECO_ROUTED)
set output $::env(BACKEND_ECO_OUTPUT)

# Time the nets that this round routes again on the placement estimate,
# not on their old wires. A flop sized for slew took a 23 fF detour to a
# 6 fF route, and the endpoints behind it lost 65 ps of hold at FF
# (runs/31-release-3-0.rst). The other nets keep their routed parasitics.
set record [file join $reports ${routed}_netlist.txt]
set routed_again [dict create]
foreach net [nets_changed_since $record] {
    dict set routed_again [$net getName] 1
}
set kept_spef [file join $reports ${output}_kept.spef]
write_spef_without [file join $reports $routed.spef] $kept_spef $routed_again
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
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
set markers 0
set channel [open [file join $reports ${output}_drc.rpt] r]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "eco_round: $markers violations left"
save_stage $output
