# Last slew repair on the routed database (BACKEND_ECO_INPUT), after the
# threshold-voltage stages, saved as BACKEND_ECO_OUTPUT. The ECO rounds
# repair slew on the parasitics of the route before them, and their own
# route can lengthen a net that they changed: in the fourth build of
# release 2.0 the third round resized read_line[166] for the slew of its
# output, its scan input's net was routed again over 127.5 um where it had
# been short, and that net reached 0.3545 ns at SS against sign-off's 0.32
# (runs/28-release-2-0-slew.rst). This stage extracts the routed design,
# repairs every net over BACKEND_ECO_ROUND_ROUTED_SLEW at the slow corner as
# the rounds do (larger scan flop, else a buffer ahead of the farther
# loads), legalizes the new cells with every other cell held, routes the
# changed nets on new guides and the others on their kept guides, and saves
# the database. With no net over the threshold it saves the database
# unchanged and routes nothing; ${output}_drc.rpt then holds the markers of
# the route before it. The slew after this route is read by the final stage
# on its own extraction of the saved database (flow/stage_final.tcl): read
# in this session after the route, a second extraction put 44 pins over
# 320 ps at SS where a new session on the saved database put none over
# 300 ps (runs/28-release-2-0-slew.rst).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl

set input $::env(BACKEND_ECO_INPUT)
set output $::env(BACKEND_ECO_OUTPUT)
set threshold $::env(BACKEND_ECO_ROUND_ROUTED_SLEW)
set reports $::env(BACKEND_REPORTS)
set drc_input [file join $reports $::env(BACKEND_ECO_DRC_INPUT)]
set drc_output [file join $reports ${output}_drc.rpt]
if {$::env(CORNERS) ne "slow"} {
    error "eco_slew: load the slow corner alone, not $::env(CORNERS)"
}
if {![file exists $drc_input]} {
    error "eco_slew: no marker report of the last route at $drc_input"
}

load_stage $input
set_dont_use $::env(DONT_USE_CELLS)
set record [file join $reports ${input}_netlist.txt]
write_netlist_record $record

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $reports $input.spef]
write_spef $spef
read_spef -corner slow $spef
set ::clock_tree_built 1
load_constraints
# scan_en is held by case analysis; free it so that its tree counts too
unset_case_analysis [get_ports scan_en]

proc count_markers {path} {
    set markers 0
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

set before [instance_masters]
lassign [repair_routed_slew $threshold $::env(BACKEND_ECO_SLEW_BUFFER) ${output}_slew] sized buffered
puts "eco_slew: $sized drivers sized and $buffered buffers added for routed slew over $threshold ps"

if {$sized + $buffered == 0} {
    file copy -force $drc_input $drc_output
    puts "eco_slew: no net over $threshold ps, nothing routed"
} else {
    set changed [legalize_new_cells $before]
    puts "eco_slew: $changed cells added or resized"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(BACKEND_CLOCK_LAYERS)
    foreach {layer adjustment} $::env(BACKEND_LAYER_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set rerouted [route_changed_nets $record [file join $reports ${output}_congestion.rpt]]
    puts "eco_slew: $rerouted nets routed again"
    detailed_route -output_drc $drc_output -drc_report_iter_step 5 \
        -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1
}
puts [format "summary: %s, %d drivers sized, %d buffers added, router_violations %d" $output \
    $sized $buffered [count_markers $drc_output]]
save_stage $output
