# Repeaters and marker nets on the last route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl

set input $::env(BACKEND_ECO_INPUT)
set output $::env(BACKEND_ECO_OUTPUT)
set threshold $::env(BACKEND_ECO_REPEAT_SLEW)
set reports $::env(BACKEND_REPORTS)
set drc_input [file join $reports $::env(BACKEND_ECO_DRC_INPUT)]
set drc_output [file join $reports ${output}_drc.rpt]
if {$::env(CORNERS) ne "slow"} {
    error "eco_repeat: load the slow corner alone, not $::env(CORNERS)"
}
if {![file exists $drc_input]} {
    error "eco_repeat: no marker report of the last route at $drc_input"
}

load_stage $input
set_dont_use $::env(DONT_USE_CELLS)
set record [file join $reports ${input}_repeat_netlist.txt]
write_netlist_record $record

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(BACKEND_ECO_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

# Buffer each long net halfway
# A buffer beside the driver, as the slew passes place it, leaves a net
# with one far load on a single long wire: in the build of
# runs/33-release-3-0-quiet-exit.rst two such buffers in a row still drove
# 162 um to line_write_data[357] at 0.3315 ns. So the buffer for the
# farther half of the loads stands halfway between the driver and their
# centre, and each half of the wire is timed on its own.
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
puts "eco_repeat: [dict size $over] nets over $threshold ps"

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set before [instance_masters]
set buffered 0
dict for {net_name net} $over {
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        puts "eco_repeat: $net_name left alone (not a signal net)"
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
        puts "eco_repeat: $net_name left alone (driven by a port)"
        continue
    }
    lassign [instance_centre [$driver getInst]] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [instance_centre [$iterm getInst]] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] [$iterm getName] $x $y]
    }
    if {![llength $loads]} {
        puts "eco_repeat: $net_name left alone (no load pin)"
        continue
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {max(0, ([llength $loads] + 1) / 2 - 1)}]]
    set names {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
        lappend names [get_pins [lindex $load 1]]
        set sum_x [expr {$sum_x + [lindex $load 2]}]
        set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $dbu}]
    set slew [net_worst_slew $net_name]
    set name ${output}_repeat_[incr buffered]
    insert_buffer -buffer_cell $::env(BACKEND_ECO_SLEW_BUFFER) -net $net_name -load_pins $names \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts [format "eco_repeat: %s %.1f ps, %d of %d loads behind %s at (%.1f, %.1f), %.1f um from the driver" \
        $net_name $slew [llength $far] [llength $loads] $name $x $y [expr {[lindex $loads 0 0] / 2.0 / $dbu}]]
}
puts "eco_repeat: $buffered repeaters added"

# Route the marker nets again
# A net named in a marker of the last route is taken out of the record, so
# that it gets a new global route with the changed nets.
set marked [dict create]
set channel [open $drc_input r]
foreach line [split [read $channel] "\n"] {
    if {![string match "*srcs:*" $line]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
        # The report escapes brackets as the database names do
        set name [string range $source 4 end]
        set net [[ord::get_db_block] findNet $name]
        if {$net == "NULL"} {
            set net [[ord::get_db_block] findNet [string map {"\\" ""} $name]]
        }
        if {$net == "NULL"} {
            error "eco_repeat: marker net $name not in the design"
        }
        if {![$net isSpecial] && [$net getSigType] == "SIGNAL"} {
            dict set marked [$net getName] 1
        }
    }
}
close $channel
puts "eco_repeat: [dict size $marked] nets named in the markers of $drc_input: [dict keys $marked]"

set kept {}
set channel [open $record r]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net" && [dict exists $marked [lindex $line 1]]} {
        continue
    }
    lappend kept $line
}
close $channel
set channel [open $record w]
puts $channel [join $kept "\n"]
close $channel

if {$buffered == 0 && [dict size $marked] == 0} {
    file copy -force $drc_input $drc_output
    puts "eco_repeat: nothing to change, nothing routed"
} else {
    set changed [legalize_new_cells $before]
    puts "eco_repeat: $changed cells added or resized"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(BACKEND_CLOCK_LAYERS)
    foreach {layer adjustment} $::env(BACKEND_LAYER_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set rerouted [route_changed_nets $record [file join $reports ${output}_congestion.rpt]]
    puts "eco_repeat: $rerouted nets routed again"
    detailed_route -output_drc $drc_output -drc_report_iter_step 5 \
        -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1
}
puts [format "summary: %s, %d repeaters added, router_violations %d" $output \
    $buffered [count_route_markers $drc_output]]
save_stage $output
