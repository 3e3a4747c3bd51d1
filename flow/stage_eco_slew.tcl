# Last slew repair on the routed database (BACKEND_ECO_INPUT), after the
# threshold-voltage stages, saved as BACKEND_ECO_OUTPUT; the stage runs
# twice (5_eco_slew, 5_eco_slew2), each pass on the parasitics of the route
# before it (BACKEND_ECO_SLEW_SPEF, extracted in a session of its own, since
# extraction drops the router's patches from the database in memory). The
# ECO rounds repair slew on the parasitics of the route before them, and
# their own route can lengthen a net that they changed: in the fourth build
# of release 2.0 the third round sized up read_line[166], the net into its
# scan input was routed again over 127.5 um where it had been short, and
# reached 0.3545 ns at SS against sign-off's 0.32. A first version of this
# stage sized flops as the rounds do and put each buffer at the far loads:
# the nets into three sized flops were routed again, one to 0.4469 ns, and
# two buffers' inputs stayed on the driver's long wire at 0.35 to 0.37 ns
# (runs/28-release-2-0-slew.rst). So this stage sizes no cell: each net over
# BACKEND_ECO_ROUND_ROUTED_SLEW at the slow corner gets a buffer beside its
# driver that drives the farther half of its loads over the long wire. The
# new cells are legalized with every other cell held, the changed nets are
# routed on new guides and the others on their kept guides, and the
# database is saved. With no net over the threshold the database is saved
# unchanged and nothing is routed; ${output}_drc.rpt then holds the markers
# of the route before it. The slew after the last pass is named by the
# final stage on its own extraction (flow/stage_final.tcl).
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

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(BACKEND_ECO_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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

# Each signal net over the threshold gets a buffer beside its driver for
# the farther half of its loads (all of them if it has one). Returns the
# number of buffers.
proc buffer_at_driver {threshold buffer_master prefix} {
    set over {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew == "" || $slew <= $threshold} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net != ""} {
            dict set over [get_full_name $net] [sta::sta_to_db_net $net]
        }
    }
    puts "eco_slew: [dict size $over] nets over $threshold ps"
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffered 0
    dict for {net_name net} $over {
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            puts "eco_slew: $net_name left alone (not a signal net)"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            puts "eco_slew: $net_name left alone (driven by a port)"
            continue
        }
        set box [[$driver getInst] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] [get_pins [$iterm getName]]]
        }
        if {![llength $loads]} {
            puts "eco_slew: $net_name left alone (no load pin)"
            continue
        }
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {max(0, ([llength $loads] + 1) / 2 - 1)}]]
        set names {}
        foreach load $far {
            lappend names [lindex $load 1]
        }
        set before [net_worst_slew $net_name]
        set name ${prefix}_[incr buffered]
        insert_buffer -buffer_cell $buffer_master -net $net_name -load_pins $names \
            -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] -buffer_name $name -net_name ${name}_net
        puts [format "eco_slew: %s %.1f ps, %d of %d loads behind %s beside driver %s, %.1f um away at most" \
            $net_name $before [llength $far] [llength $loads] $name [[$driver getInst] getName] \
            [expr {[lindex $loads 0 0] / double($dbu)}]]
    }
    return $buffered
}

set before [instance_masters]
set buffered [buffer_at_driver $threshold $::env(BACKEND_ECO_SLEW_BUFFER) ${output}_slew]
puts "eco_slew: $buffered buffers added for routed slew over $threshold ps"

if {$buffered == 0} {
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
puts [format "summary: %s, %d buffers added, router_violations %d" $output \
    $buffered [count_markers $drc_output]]
save_stage $output
