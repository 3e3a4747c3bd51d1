# Procedures of the timing ECO stages

# Read the routed parasitics of 5_route for each corner. Nets that the ECO
# added are not in the file and have none, which makes their delays short:
# optimistic for setup and pessimistic for hold. A placement estimate
# under the file stops the resizer (EST-0104, inconsistent parasitics state).
proc read_routed_parasitics {} {
    set spef [file join $::env(BACKEND_REPORTS) 5_route.spef]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Legalize the placement after an ECO and return the number of instances
# that are new or have another master than in before. The clock tree and
# the clock sinks (registers and register files) are held, so that no clock
# net changes its pins' places and the clock wires can stay; the other cells
# may make room, and the nets of every cell that moves are routed again
# (route_changed_nets). With every existing cell locked the legalizer found
# no room for 900 new cells (DPL-0033, runs/13-routing-eco.rst). New clock
# gate copies are legalized, then held with the rest.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName]} {
            incr changed
        }
    }
    set held [hold_clock_cells $before]
    set sinks {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]
            && [$inst getPlacementStatus] == "PLACED" && [is_clock_sink_master [$inst getMaster]]} {
            $inst setPlacementStatus LOCKED
            lappend sinks $inst
        }
    }
    puts "legalize_changed: [llength $sinks] clock sinks held"
    global_connect
    adopt_channel_cells
    detailed_placement
    check_placement -verbose
    foreach inst $sinks {
        $inst setPlacementStatus PLACED
    }
    check_clock_cells_held $held eco
    hold_clock_cells
    return $changed
}

# Write the placement and connectivity of the design, one Tcl list a line:
# {inst name master x y orient} and {net name pins...}, for signal nets
proc write_netlist_record {path} {
    set block [ord::get_db_block]
    set channel [open $path.tmp w]
    foreach inst [$block getInsts] {
        puts $channel [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        puts $channel [list net [$net getName] {*}[net_pin_names $net]]
    }
    close $channel
    file rename -force $path.tmp $path
}

proc net_pin_names {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Return the signal nets whose pins differ from the record, and those that
# reach an instance that is new, resized, moved or turned since it
proc nets_changed_since {path} {
    set block [ord::get_db_block]
    set channel [open $path r]
    set insts [dict create]
    set nets [dict create]
    while {[gets $channel line] >= 0} {
        set kind [lindex $line 0]
        if {$kind == "inst"} {
            dict set insts [lindex $line 1] [lrange $line 2 end]
        } elseif {$kind == "net"} {
            dict set nets [lindex $line 1] [lrange $line 2 end]
        } else {
            error "nets_changed_since: unparsed line in $path: $line"
        }
    }
    close $channel
    if {![dict size $insts] || ![dict size $nets]} {
        error "nets_changed_since: $path holds no design"
    }
    set changed [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $insts $name] && [dict get $insts $name] == $now} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] != [net_pin_names $net]} {
            dict set changed $name $net
        }
    }
    puts "nets_changed_since: $moved instances new, resized or moved, [dict size $changed] nets changed"
    return [dict values $changed]
}

# Route the design again with the guides of the nets that did not change
# since the record, and new guides for the others. The detailed router
# routes every net again but follows the guides, so that the unchanged
# nets take about the wires that were timed: with a fresh global route of
# every net the design moved by up to 30 ps both ways and the clock nets
# were routed around the new cells (runs/17-closure.rst). An incremental
# global route does not read the database's guides in a new session
# (GRT-0009, rerouting 0 nets, runs/18-guided-eco.rst). Returns the number
# of changed nets.
proc route_changed_nets {record congestion_report} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach net [nets_changed_since $record] {
        dict set changed [$net getName] 1
    }

    # Keep the guides of the unchanged nets
    set kept [dict create]
    set kept_guides 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $guides]} {
            dict set kept [$net getName] $guides
            incr kept_guides [llength $guides]
        }
    }

    # Take every signal wire off and route globally, as the global route stage does
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "route_changed_nets: wires of $destroyed nets taken off"
    set overflow [route_and_count_overflow -congestion_report_file $congestion_report -verbose]
    if {$overflow > 0} {
        error "route_changed_nets: $overflow overflow, see $congestion_report"
    }

    # Put the unchanged nets' guides back
    dict for {name guides} $kept {
        set net [$block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
            set box [odb::new_Rect $x0 $y0 $x1 $y1]
            set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $new setIsConnectedToTerm $to_term
            $new setIsJumper $jumper
        }
    }
    puts "route_changed_nets: [dict size $changed] nets with new guides, $kept_guides guides of [dict size $kept] nets kept"
    return [dict size $changed]
}

# Move each hold buffer that the resizer added (named hold*) onto its
# loads' centre, so that the legalizer puts it beside them and the long
# wire stays with the original driver. The resizer had put some between
# driver and load, where the macro columns pushed them 40 um from the load,
# and an HB4xp67 then drove the wire at up to 0.54 ns of slew at SS
# (runs/18-guided-eco.rst). Returns the number of cells moved.
proc place_hold_cells_at_loads {before} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || ![string match hold* $name]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output == "NULL" || [$output getNet] == "NULL"} {
            error "place_hold_cells_at_loads: $name has no output net"
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {!$count} {
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr moved
    }
    return $moved
}

# Put delay cells ahead of a data pin until the worst hold slack over the
# loaded corners at an endpoint (the pin itself unless given) reaches margin
# (ps), at most six, and while setup there keeps 10 ps beyond the delay
# that is still needed. Returns the number of cells.
proc delay_data_pin_for_hold {pin_name margin prefix {endpoint ""}} {
    set block [ord::get_db_block]
    set pin [$block findITerm $pin_name]
    if {$pin == "NULL"} {
        error "delay_data_pin_for_hold: no pin $pin_name"
    }
    if {$endpoint == ""} {
        set endpoint [get_pins $pin_name]
    }
    set added 0
    while {$added < 6} {
        set worst [find_timing_paths -to $endpoint -path_delay min -sort_by_slack -group_path_count 1]
        if {![llength $worst]} {
            error "delay_data_pin_for_hold: no hold path to [get_full_name $endpoint]"
        }
        set slack [get_property [lindex $worst 0] slack]
        if {$slack >= $margin} {
            break
        }

        # Stop short of the setup margin at the same endpoint
        set worst_setup [find_timing_paths -to $endpoint -path_delay max -sort_by_slack -group_path_count 1]
        if {[llength $worst_setup] && [get_property [lindex $worst_setup 0] slack] < $margin - $slack + 10} {
            break
        }
        set name ${prefix}_[incr ::delay_data_index]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster [delay_cell_for [expr {$margin - $slack}]]] $name]
        set net [odb::dbNet_create $block ${name}_net]
        set source [$pin getNet]
        $pin disconnect
        [$cell findITerm A] connect $source
        [$cell findITerm Y] connect $net
        $pin connect $net
        $cell setLocation {*}[[$pin getInst] getLocation]
        $cell setPlacementStatus PLACED
        incr added
    }
    return $added
}

# Latest clock arrival (ps) that a register file may take under the core
# clock-tree targets: the earliest register's arrival plus the skew target,
# and the insertion target, each less a guard. In run 19 the useful skew
# below put the line buffer's register files at 341 to 371 ps at SS while
# the registers spanned 238.5 to 302.3 ps (runs/19-tree-balance.rst).
# The divider register, which the tree clocks early on purpose, is left out,
# as scripts/clock_tree.py leaves it out.
proc register_file_arrival_cap {clock insertion_target skew_target guard} {
    set earliest ""
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [string match u_clock_divider.* [$inst getName]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
            continue
        }
        if {$earliest == "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$earliest == ""} {
        error "register_file_arrival_cap: no register clock arrival on $clock"
    }
    set cap [expr {min($earliest + $skew_target, $insertion_target) - $guard}]
    puts [format "eco: earliest %s register at %.1f ps, register files capped at %.1f ps" $clock $earliest $cap]
    return $cap
}

# Delay a register file's clock where its inputs miss setup and its read
# data has slack to give, by what the inputs need plus margin, at most
# max_delay (ps) and never past max_arrival (ps). The read registers take
# the data 600 ps early or more. Returns the number of delay cells added.
proc skew_register_files {margin max_delay max_arrival} {
    set block [ord::get_db_block]
    set added 0
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        # Read each slack at once, because the next search frees the path ends
        set to_inputs [find_timing_paths -to [get_pins $name/*_in*] -path_delay max -sort_by_slack -group_path_count 1]
        if {![llength $to_inputs]} {
            error "skew_register_files: no setup path into $name"
        }
        set input_slack [get_property [lindex $to_inputs 0] slack]
        set from_outputs [find_timing_paths -through [get_pins $name/rdata_out*] -path_delay max -sort_by_slack -group_path_count 1]
        if {![llength $from_outputs]} {
            error "skew_register_files: no setup path from $name"
        }
        set output_slack [get_property [lindex $from_outputs 0] slack]
        set shift [expr {min($margin - $input_slack, $output_slack - $margin, $max_delay)}]
        if {$shift < 12} {
            continue
        }
        set clock_pin [$inst findITerm rclk]
        set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
        set shift [expr {min($shift, $max_arrival - $arrival)}]
        if {$shift < 12} {
            puts [format "eco: %s inputs %.1f ps, clock at %.0f ps left alone by the clock-tree cap" $name $input_slack $arrival]
            continue
        }
        set count [delay_leaf_to [$clock_pin getName] [expr {$arrival + $shift}] register_file_skew_$index]
        incr index
        incr added $count
        puts [format "eco: %s inputs %.1f ps, read data %.1f ps, clock from %.0f to %.0f ps with %d delay cells" \
            $name $input_slack $output_slack $arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise] $count]
    }
    return $added
}
