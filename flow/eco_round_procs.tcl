# Procedures of the further ECO rounds (flow/stage_eco_round.tcl,
# flow/stage_eco_round_route.tcl), on top of flow/eco_procs.tcl

# Legalize with every cell that existed before with its master held, so
# that only new and resized cells move and no other net is routed again.
# Where the legalizer finds no room so, it runs again with the clock sinks
# alone held (legalize_changed). In a second round with the sinks alone
# held (run 18b), the legalizer moved neighbours of 571 new cells, whose nets were
# then routed on new guides: an HB4 hold buffer's output net on an input
# port's path grew from 1.7 to 4.1 fF, and setup at SS fell from +11.0 to
# -15.4 ps (runs/18-guided-eco.rst). Returns the number of instances that
# are new or resized.
proc legalize_new_cells {before} {
    set block [ord::get_db_block]
    set held [hold_clock_cells $before]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]
            && [$inst getPlacementStatus] == "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "legalize_new_cells: [llength $locked] unchanged cells held"
    global_connect
    adopt_channel_cells
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "legalize_new_cells: no room with every unchanged cell held ($message); the clock sinks alone are held"
        return [legalize_changed $before]
    }
    check_placement -verbose
    check_clock_cells_held $held eco_round
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName]} {
            incr changed
        }
    }
    return $changed
}

# Worst slew (ps) at the pins of a net, on the parasitics in the session
proc net_worst_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        set slew [get_property $pin slew_max]
        if {$slew != "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Repair slew on the routed parasitics that the session has read, on the
# data nets with a pin over threshold (ps). repair_design estimates the
# wires of the nets it repairs from placement, so it left routed nets of
# read-channel registers over sign-off's limit (runs/19-tree-balance.rst).
# A scan flop's driver is sized up (SDFHx1 to x4, whose timing the
# parasitics of the unchanged net still give); any other net, or one that
# is still over, gets a buffer that drives the loads farther from the
# driver, at their centre. Returns {sized buffered}.
proc repair_routed_slew {threshold buffer_master prefix} {
    set block [ord::get_db_block]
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
    puts "repair_routed_slew: [dict size $over] nets over $threshold ps"
    set sized 0
    set buffered 0
    set index 0
    dict for {net_name net} $over {
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            puts "repair_routed_slew: $net_name left alone (not a signal net)"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            puts "repair_routed_slew: $net_name left alone (driven by a port)"
            continue
        }
        set inst [$driver getInst]
        set before [format %.1f [net_worst_slew $net_name]]
        if {[regexp {^SDFHx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
            while {$size < 4 && [net_worst_slew $net_name] > $threshold} {
                incr size
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells SDFHx${size}_ASAP7_75t_$flavour] 0]
            }
            incr sized
            puts [format "repair_routed_slew: %s %.1f ps, driver %s now %s, %.1f ps" $net_name $before \
                [$inst getName] [[$inst getMaster] getName] [net_worst_slew $net_name]]
            if {[net_worst_slew $net_name] <= $threshold} {
                continue
            }
        }
        # Loads by distance from the driver, the farther half behind a buffer
        set dx [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set dy [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [get_pins [$iterm getName]]]
        }
        if {![llength $loads]} {
            continue
        }
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {max(0, ([llength $loads] + 1) / 2 - 1)}]]
        set sx 0.0
        set sy 0.0
        set names {}
        foreach load $far {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
            lappend names [lindex $load 3]
        }
        set count [llength $far]
        set x [expr {$sx / $count}]
        set y [expr {$sy / $count}]
        if {[llength $loads] == 1} {
            # One load: the buffer halfway along
            set x [expr {($x + $dx) / 2}]
            set y [expr {($y + $dy) / 2}]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set name ${prefix}_[incr index]
        insert_buffer -buffer_cell $buffer_master -net $net_name -load_pins $names \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
        incr buffered
        puts [format "repair_routed_slew: %s %.1f ps, %d of %d loads behind %s" $net_name $before $count [llength $loads] $name]
    }
    return [list $sized $buffered]
}

# Delay a clock gate's clock pin by one buffer (about 27 ps at SS) where
# its enable misses setup by margin (ps) after the repair and at most
# max_delay (ps) of delay is wanted and allowed, where the registers behind
# it launch with slack to give and stay at or under max_arrival (ps), and
# hold into them keeps hold_guard (ps) beyond the delay at this session's
# corner. The gate's enable and its registers then take the clock later
# together. The enable of u_ld_scheduler.g_buffer[1]'s gates comes from
# mc_req_ready with its 500 ps budget, and its 32 copies sit at the leaf
# buffers' depth, 75 ps before the registers: each round's route took back
# 10 to 30 ps of the repair (runs/19-tree-balance.rst). Returns the number
# of delay cells added.
proc skew_clock_gates {margin max_delay max_arrival hold_guard prefix} {
    set block [ord::get_db_block]
    set gates {}
    foreach path_end [find_timing_paths -path_group core_clk -path_delay max -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin name] == "ENA"} {
            dict set gates [sta::sta_to_db_inst $cell] [get_property $path_end slack]
        }
    }
    puts "skew_clock_gates: [dict size $gates] clock gate enables under $margin ps of setup"
    set added 0
    set index 0
    dict for {gate enable_slack} $gates {
        set gate_name [$gate getName]
        set clock_pins {}
        set latest 0.0
        set data_pins {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] == $gate} {
                continue
            }
            set load [$iterm getInst]
            if {![[$load getMaster] isSequential]} {
                set clock_pins {}
                break
            }
            # Pins as timing objects, since a list of database names
            # reaches get_pins escaped twice
            set clock_object [get_pins [$iterm getName]]
            lappend clock_pins $clock_object
            set arrival [get_property $clock_object arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
            }
            foreach data {D SI} {
                set data_iterm [$load findITerm $data]
                if {$data_iterm != "NULL"} {
                    lappend data_pins [get_pins [$data_iterm getName]]
                }
            }
        }
        if {![llength $clock_pins] || ![llength $data_pins]} {
            puts "skew_clock_gates: $gate_name drives other cells than registers, left alone"
            continue
        }
        set from [find_timing_paths -from $clock_pins -path_delay max -sort_by_slack -group_path_count 1]
        set launch_slack [expr {[llength $from] ? [get_property [lindex $from 0] slack] : 1e6}]
        set into [find_timing_paths -to $data_pins -path_delay min -sort_by_slack -group_path_count 1]
        set hold_slack [expr {[llength $into] ? [get_property [lindex $into 0] slack] : 1e6}]
        set shift [expr {min($margin - $enable_slack, $launch_slack - $margin, $max_delay,
            $max_arrival - $latest, $hold_slack - $hold_guard)}]
        set clock_pin [$gate findITerm CLK]
        set start [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
        # One buffer, about 27 ps at SS with its wire, is the step
        if {$shift < 30} {
            puts [format "skew_clock_gates: %s enable %.1f ps, launch %.1f ps, hold %.1f ps, registers to %.1f ps: left alone" \
                $gate_name $enable_slack $launch_slack $hold_slack $latest]
            continue
        }
        insert_clock_delay $clock_pin BUFx2_ASAP7_75t_R ${prefix}_[incr index]
        set count 1
        incr added
        puts [format "skew_clock_gates: %s enable %.1f ps, clock from %.1f to %.1f ps with %d cells (launch %.1f, hold %.1f)" \
            $gate_name $enable_slack $start [get_property [get_pins [$clock_pin getName]] arrival_max_rise] $count $launch_slack $hold_slack]
    }
    return $added
}

# Put a clock buffer halfway along a gated clock net to the register clock
# pins whose slew at this session's corner is over threshold (ps), where
# the net's driver stands at least min_distance (um) from them. In run 20 the
# tree stage's legalization moved u_header_queue.read_entry[21] 57 um
# along its crowded read channel after its gate copy had been placed for
# it, and sign-off read 62.7 ps of clock-pin slew at TT there against 60
# (runs/20-read-enable.rst). Returns the number of buffers added.
proc repair_clock_pin_slew {threshold min_distance master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
        error "repair_clock_pin_slew: no master $master_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set far_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew == "" || $slew <= $threshold} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
        puts [format "repair_clock_pin_slew: %s %.1f ps, %.1f um from %s" [$iterm getName] $slew $distance [[$driver getInst] getName]]
        if {$distance < $min_distance} {
            continue
        }
        dict lappend far_pins [$net getName] $iterm
    }
    set added 0
    dict for {net_name iterms} $far_pins {
        set net [$block findNet $net_name]
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $iterms]
        set name ${prefix}_[incr added]
        set buffer [odb::dbInst_create $block $master $name]
        set buffered [odb::dbNet_create $block ${name}_net]
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $buffered
        }
        $buffer setLocation [expr {($dx + $sx / $count) / 2}] [expr {($dy + $sy / $count) / 2}]
        $buffer setPlacementStatus PLACED
        puts "repair_clock_pin_slew: $name halfway along $net_name to $count clock pins"
    }
    return $added
}

# Number of violations in a detailed router's report
proc count_route_markers {report} {
    set markers 0
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

# Check hold at the fast corner on a route just made, from its own
# extraction, and put delay cells ahead of each core_clk endpoint under
# floor (ps) until it reaches margin (scan_margin at a scan input), as the
# repair before the route does. The database must be saved before: the
# extraction drops the detailed router's patches from the database in
# memory (flow/extract_spef.tcl), and a caller that adds cells routes every
# net again. The record of the routed netlist is written for that route.
# Returns the number of delay cells added.
proc repair_routed_hold {output floor margin scan_margin} {
    set reports $::env(BACKEND_REPORTS)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $reports ${output}_check.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ends {}
    set ports 0
    foreach path_end [find_timing_paths -path_group core_clk -corner fast -path_delay min -slack_max $floor \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set pin [sta::sta_to_db_pin $endpoint]
        if {$pin == "NULL"} {
            puts [format "repair_routed_hold: port %s %.1f ps, left alone" [get_full_name $endpoint] $slack]
            incr ports
            continue
        }
        lappend ends [$pin getName]
        puts [format "repair_routed_hold: %s %.1f ps" [$pin getName] $slack]
    }
    set ends [lsort -unique $ends]
    puts "repair_routed_hold: [llength $ends] core_clk endpoints and $ports ports under $floor ps of hold at the fast corner on the new route"
    if {![llength $ends]} {
        return 0
    }
    write_netlist_record [file join $reports ${output}_routed_netlist.txt]
    set before [instance_masters]
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    set added 0
    foreach endpoint $ends {
        set endpoint_margin [expr {[string match */SI $endpoint] ? $scan_margin : $margin}]
        incr added [delay_data_pin_for_hold $endpoint $endpoint_margin ${output}_route_hold_delay]
    }
    set_dont_use $::env(DONT_USE_CELLS)
    lassign [clock_slack core_clk fast min] wns tns
    puts [format "summary: %s, %d delay cells after the route, core_clk_hold_fast %.1f/%.1f" $output $added $wns $tns]
    if {$added > 0} {
        legalize_new_cells $before
    }
    return $added
}
