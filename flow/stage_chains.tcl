# Scan chain stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage 3_place
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set port_buffer [$db findMaster $::env(BACKEND_PORT_BUFFER)]
set scan_out_gate [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net == "NULL"} {
    error "chains: test_mode drives no net"
}

# Split the scan flops by clock
set axi_flops {}
foreach cell [all_registers -clock axi_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend axi_flops $inst
    }
}
set axi_names [dict create]
foreach inst $axi_flops {
    dict set axi_names [$inst getName] 1
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $axi_names [$inst getName]]} {
        lappend core_flops $inst
    }
}
set total [expr {[llength $axi_flops] + [llength $core_flops]}]
puts "chains: [llength $core_flops] core_clk and [llength $axi_flops] axi_clk scan flops"
if {![llength $axi_flops] || ![llength $core_flops]} {
    error "chains: a clock domain has no scan flops"
}

# Check that every core flop is clocked by core_clk
set core_clocked [dict create]
foreach cell [all_registers -clock core_clk -edge_triggered] {
    dict set core_clocked [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst $core_flops {
    if {![dict exists $core_clocked [$inst getName]]} {
        error "chains: [$inst getName] is clocked by neither core_clk nor axi_clk"
    }
}

# Give the AXI domain its share of the chains, at least one
set axi_chains [expr {max(1, round(double($chain_count) * [llength $axi_flops] / $total))}]
set core_chains [expr {$chain_count - $axi_chains}]

# Order the flops along the curve and cut the order into equal chains
set core_box [$block getCoreArea]
set span [expr {max([$core_box dx], [$core_box dy])}]
set order 10
proc cut_chains {flops count} {
    global core_box span order
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set gx [expr {min((1 << $order) - 1, int(double($x - [$core_box xMin]) / $span * (1 << $order)))}]
        set gy [expr {min((1 << $order) - 1, int(double($y - [$core_box yMin]) / $span * (1 << $order)))}]
        lappend keyed [list [hilbert_index $order [expr {max(0, $gx)}] [expr {max(0, $gy)}]] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set chains {}
    set length [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $length / $count}]
        set last [expr {($chain + 1) * $length / $count - 1}]
        lappend chains [lrange $sorted $first $last]
    }
    return $chains
}

set chains {}
foreach chain [cut_chains $core_flops $core_chains] {
    lappend chains [list core_clk $chain]
}
foreach chain [cut_chains $axi_flops $axi_chains] {
    lappend chains [list axi_clk $chain]
}

# Give each chain the scan_in port nearest its centre, in order of x
proc centre_x {flops} {
    set sum 0.0
    foreach inst $flops {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    return [expr {$sum / [llength $flops]}]
}
proc port_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_centre {}
foreach chain $chains {
    lappend by_centre [list [centre_x [lindex $chain 1]] $chain]
}
set by_centre [lsort -real -index 0 $by_centre]
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend ports [list [lindex [port_location $block scan_in\[$index\]] 0] $index]
}
set ports [lsort -integer -index 0 $ports]

# Stitch each chain from its scan_in buffer to its scan_out gate
set report [open [file join $::env(BACKEND_REPORTS) chains.txt] w]
puts $report "# chain clock scan_in scan_out length inversions, then the flops from scan_in to scan_out"
set summary {}
foreach entry $by_centre port $ports {
    lassign [lindex $entry 1] clock flops
    set index [lindex $port 1]

    # Start at the end nearest the scan_in pin
    lassign [port_location $block scan_in\[$index\]] port_x port_y
    lassign [[lindex $flops 0] getLocation] head_x head_y
    lassign [[lindex $flops end] getLocation] tail_x tail_y
    if {abs($tail_x - $port_x) + abs($tail_y - $port_y) < abs($head_x - $port_x) + abs($head_y - $port_y)} {
        set flops [lreverse $flops]
    }

    # Buffer the scan_in port
    set in_net [[$block findBTerm scan_in\[$index\]] getNet]
    set in_buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
    set shift_net [odb::dbNet_create $block scan_in_buffered_$index]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $shift_net
    $in_buffer setLocation $port_x $port_y
    $in_buffer setPlacementStatus PLACED

    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        if {$shift_net == "NULL"} {
            set shift_net [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $shift_net
        }
    }

    # Replace the tie on scan_out with a gate from the last flop
    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "chains: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    # The last flop reaches scan_out through an AND with test_mode, so that
    # scan_out is 0, not the flop's unknown start value, in functional mode
    set out_buffer [odb::dbInst_create $block $scan_out_gate scan_out_gate_$index]
    [$out_buffer findITerm A] connect $test_mode_net
    [$out_buffer findITerm B] connect $shift_net
    [$out_buffer findITerm Y] connect $out_net
    lassign [port_location $block scan_out\[$index\]] out_x out_y
    $out_buffer setLocation $out_x $out_y
    $out_buffer setPlacementStatus PLACED

    # Count one inversion a flop, because SDFH has only QN
    set length [llength $flops]
    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] $length $length"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    lappend summary [list $index $clock $length]
}
close $report
foreach line [lsort -integer -index 0 $summary] {
    lassign $line index clock length
    puts [format "chains: scan_in\[%d\] %-8s %5d flops" $index $clock $length]
}

# Check that no SI pin still shares its flop's D net
set unstitched 0
foreach inst [concat $core_flops $axi_flops] {
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net != "NULL" && $scan_net == [[$inst findITerm D] getNet]} {
        incr unstitched
    }
}
if {$unstitched} {
    error "chains: $unstitched flops still shift from their own D"
}

# Legalize the placement with the new port buffers
global_connect
adopt_channel_cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
puts "chains: checking the placement"
check_placement -verbose

# Save before timing, which this session can't give after the odb edits
# above (estimate_parasitics stopped with signal 11). The next stage
# reports the stitched design from a fresh session.
save_stage 3_chains
