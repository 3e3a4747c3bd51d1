# Back-end procedures

# Return the worst slack and the total of the failing endpoints of one clock
proc clock_slack {clock corner delay} {
    set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $worst]} {
        error "report: no $delay path in group $clock at $corner"
    }

    # Read the slack now, because the next search frees these path ends
    set worst_slack [get_property [lindex $worst 0] slack]
    set total 0.0
    foreach path_end [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -slack_max 0 \
            -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    return [list $worst_slack $total]
}

# Return standard-cell area, macro area and utilization of the core
proc cell_area {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller] && ![$master isEndCap] && [$master getType] != "CORE_WELLTAP"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[$block getCoreArea] area]
    set core [expr {$core / $units / $units}]
    return [list $cells $macros [expr {100.0 * ($cells + $macros) / $core}]]
}

# Write the stage's timing, area and extra figures, and its line in summary.txt
proc stage_summary {stage {extra {}}} {
    set reports $::env(BACKEND_REPORTS)
    set fields [list $stage]
    set table [open [file join $reports ${stage}_timing.txt] w]
    puts $table [format "%-10s %-6s %-6s %10s %12s" clock corner check "WNS (ps)" "TNS (ps)"]
    foreach clock {core_clk axi_clk} {
        foreach {corner delay check} {slow max setup fast min hold slow min hold fast max setup} {
            lassign [clock_slack $clock $corner $delay] wns tns
            puts $table [format "%-10s %-6s %-6s %10.1f %12.1f" $clock $corner $check $wns $tns]
            if {($corner == "slow" && $check == "setup") || ($corner == "fast" && $check == "hold")} {
                lappend fields [format "%s_%s_%s %.1f/%.1f" $clock $check $corner $wns $tns]
            }
        }
    }
    close $table
    lassign [cell_area] cells macros utilization
    lappend fields [format "cell_area %.1f um2" $cells] [format "utilization %.1f%%" $utilization]
    foreach {name value} $extra {
        lappend fields "$name $value"
    }
    set line [join $fields ", "]
    puts "summary: $line"

    # Replace the stage's earlier line
    set path [file join $reports summary.txt]
    set lines {}
    if {[file exists $path]} {
        set channel [open $path r]
        foreach old [split [string trimright [read $channel] "\n"] "\n"] {
            if {$old != "" && [lindex [split $old ,] 0] != $stage} {
                lappend lines $old
            }
        }
        close $channel
    }
    lappend lines $line
    set channel [open $path w]
    puts $channel [join [lsort $lines] "\n"]
    close $channel
}

# Put every free cell that stands in a channel fence, or on the macro column
# east of it, into the fence's group. The legalizer keeps cells outside a
# group out of its region, and a channel has no free rows within its reach
# (macro columns and other fences on both sides), so tie cells and buffers
# at the macro pins must join the group to be legalized.
proc adopt_channel_cells {} {
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region == "NULL"} {
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        set east [$box xMax]
        foreach inst [$block getInsts] {
            set macro [$inst getBBox]
            if {[[$inst getMaster] isBlock] && abs([$macro xMin] - [$box xMax]) < 4000} {
                set east [expr {max($east, [$macro xMax] + 2000)}]
            }
        }
        lappend fences [list $group [$box xMin] [$box yMin] $east [$box yMax]]
    }
    # Take a cell's centre inside the core first: the repair can put a buffer
    # on the core's edge above a channel, where no free row lies within the
    # legalizer's reach outside the fence (DPL-0036 at 70.5, 187.9 um)
    set core [$block getCoreArea]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        foreach fence $fences {
            lassign $fence group west south east north
            if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "fences: $adopted cells joined the channel groups"
    return $adopted
}

# Return each buffer under a clock root net that drives flops through no
# clock gate, with its output net
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    if {$root == "NULL"} {
        error "leaf_nets: no net $root_name"
    }
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output == "NULL"} {
                continue
            }
            set drives_register 0
            foreach load [$output getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                    set drives_register 1
                }
            }
            if {$drives_register} {
                lappend leaves [list $inst $output]
            }
            lappend pending $output
        }
    }
    return [list $leaves]
}

# Write the latency of each clock at each corner, and return the figures for the summary
proc report_insertion {name} {
    set channel [open [file join $::env(BACKEND_REPORTS) ${name}_latency.txt] w]
    set figures {}
    foreach clock {core_clk axi_clk} {
        foreach corner {slow fast} {
            set scratch [file join $::env(BACKEND_REPORTS) ${name}_latency_${clock}_$corner.txt]
            report_clock_latency -clocks $clock -scenes $corner > $scratch
            set scratch_channel [open $scratch r]
            set report [read $scratch_channel]
            close $scratch_channel
            file delete $scratch
            puts $channel "$clock at $corner"
            puts $channel $report
            set latency {}
            set skew {}
            foreach line [split $report "\n"] {
                if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> low high] && $latency == {}} {
                    set latency [list $low $high]
                }
                if {[regexp {^\s*([-0-9.]+)\s+skew} $line -> value] && $skew == {}} {
                    set skew $value
                }
            }
            if {$latency == {} || $skew == {}} {
                close $channel
                puts $report
                error "report_insertion: no latency for $clock at $corner"
            }
            lappend figures ${clock}_insertion_$corner [format "%.0f-%.0f ps" {*}$latency] \
                ${clock}_skew_$corner [format "%.0f ps" $skew]
        }
    }
    close $channel

    # Worst slew at the registers' and register files' clock pins
    set worst 0.0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set slew [get_property $pin slew_max]
        if {$slew != "" && $slew > $worst} {
            set worst $slew
        }
    }
    lappend figures clock_pin_slew [format "%.1f ps" $worst]
    return $figures
}

# Print the spread of clock arrival at the inputs of the core tree's
# buffers, level by level, as the session's parasitics give it. A late
# branch of the root net shows here first: with one root net to 16 level-2
# buffers, three of them arrived 27 to 78 ps after the others at SS
# (runs/18-guided-eco.rst).
proc report_tree_levels {stage} {
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^core_clock_(source|root|level[0-9]+|leaf)} $name -> level]} {
            continue
        }
        set arrival [get_property [get_pins $name/A] arrival_max_rise]
        if {$arrival == ""} {
            error "report_tree_levels: no arrival at $name/A"
        }
        dict lappend arrivals $level [list $arrival $name]
    }
    if {![dict size $arrivals]} {
        error "report_tree_levels: no core tree buffers"
    }
    foreach level [lsort [dict keys $arrivals]] {
        set sorted [lsort -real -index 0 [dict get $arrivals $level]]
        lassign [lindex $sorted 0] low low_name
        lassign [lindex $sorted end] high high_name
        puts [format "tree: %s %s: %d buffers, input arrival %.1f (%s) to %.1f ps (%s), spread %.1f ps" $stage $level \
            [llength $sorted] $low $low_name $high $high_name [expr {$high - $low}]]
    }
}

# Move new buffers that feed register file inputs into the fence beside the macro
proc fence_macro_buffers {added} {
    set block [ord::get_db_block]
    set names [dict create]
    set buffers {}
    foreach inst $added {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            dict set names [$inst getName] $inst
            lappend buffers $inst
        }
    }
    set added $buffers

    # Find the new buffers in front of each macro
    set moves [dict create]
    foreach inst $added {
        set output [[$inst findITerm Y] getNet]
        if {$output == "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                dict set moves [$inst getName] [$load getInst]
            }
        }
    }
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach inst $added {
            set output [[$inst findITerm Y] getNet]
            if {$output == "NULL" || [dict exists $moves [$inst getName]]} {
                continue
            }
            foreach load [$output getITerms] {
                set load_name [[$load getInst] getName]
                if {[dict exists $moves $load_name]} {
                    dict set moves [$inst getName] [dict get $moves $load_name]
                }
            }
        }
    }

    # Put each into the channel west of its macro while the fence has room
    set moved 0
    set kept 0
    dict for {name macro} $moves {
        set inst [dict get $names $name]
        set macro_box [$macro getBBox]
        set target ""
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region == "NULL"} {
                continue
            }
            set box [lindex [$region getBoundaries] 0]
            if {abs([$box xMax] - [$macro_box xMin]) < 4000 && [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax]} {
                set target [list $group $box]
            }
        }
        if {$target == ""} {
            incr kept
            continue
        }
        lassign $target group box
        set used 0.0
        foreach member [$group getInsts] {
            set master [$member getMaster]
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
        if {$used > 0.6 * double([$box getDX]) * [$box getDY]} {
            incr kept
            continue
        }
        lassign [$inst getLocation] x y
        set y [expr {max([$box yMin], min([$box yMax] - 1000, $y))}]
        $inst setLocation [expr {[$box xMax] - 3000}] $y
        if {[$inst getGroup] == "NULL"} {
            $group addInst $inst
        }
        incr moved
    }
    puts "fences: $moved macro input buffers moved into the channels, $kept left outside"
}

# Run global routing and return the total overflow from its congestion table
proc route_and_count_overflow {args} {
    utl::teeStringBegin
    global_route {*}$args
    set log [utl::teeStringEnd]
    set overflow ""
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s+.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {$overflow == ""} {
        error "route_and_count_overflow: no congestion table in the global router's output"
    }
    return $overflow
}

# Return the mean clock arrival at the registers of a clock, one name pattern aside
proc mean_register_arrival {clock {except ""}} {
    set sum 0.0
    set count 0
    foreach cell [all_registers -clock $clock -edge_triggered] {
        if {$except != "" && [string match $except [get_full_name $cell]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival != ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    if {!$count} {
        error "mean_register_arrival: no clocked register on $clock"
    }
    return [expr {$sum / $count}]
}

# Split a list of instances into groups of at most max_sinks, each within
# max_span um of half perimeter, by cutting the longer side of their
# bounding box at the median, again and again
proc split_by_location {insts max_sinks max_span} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $insts] <= $max_sinks && ($dx + $dy <= $max_span * $units || [llength $insts] == 1)} {
        return [list $insts]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_by_location [lrange $sorted $half end] $max_sinks $max_span]]
}

# Clone every clock gate that clocks more than max_sinks registers, or
# registers spread over more than max_span um, so that each copy clocks one
# compact group of them and sits at its centre. The copies share the gate's
# clock, enable and test enable. A gate placed at one point with 500
# registers across the core put a deep tree of its own under every gated
# branch (runs/08-clock-tree.rst), and groups of 20 spread over more than
# 30 um read up to 98 ps of clock-pin slew at TT (runs/16-signoff.rst).
# Gates of fenced registers clock at most fenced_max_sinks a copy: the read
# registers spread along their narrow channels once repair fills them, and
# their gates read up to 80.8 ps at TT with 20 (runs/17-closure.rst).
proc clone_clock_gates {max_sinks max_span master_name fenced_max_sinks} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
        error "clone_clock_gates: no master $master_name"
    }
    set gates 0
    set clones 0
    set fenced_gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated == "NULL"} {
            error "clone_clock_gates: [$inst getName] drives nothing"
        }
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set sink_insts {}
        foreach iterm $sinks {
            lappend sink_insts [$iterm getInst]
            set pin_of([[$iterm getInst] getName]) $iterm
        }
        set gate_sinks $max_sinks
        foreach sink $sink_insts {
            if {[$sink getGroup] != "NULL"} {
                set gate_sinks $fenced_max_sinks
            }
        }
        if {$gate_sinks != $max_sinks} {
            incr fenced_gates
        }
        $inst swapMaster $master
        incr gates
        set groups [split_by_location $sink_insts $gate_sinks $max_span]
        if {[llength $groups] == 1} {
            continue
        }
        set index 0
        foreach group $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $group {
                lassign [$sink getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set centre_x [expr {int($sum_x / [llength $group])}]
            set centre_y [expr {int($sum_y / [llength $group])}]
            if {$index == 0} {
                # The gate itself keeps the first group
                $inst setLocation $centre_x $centre_y
                $inst setPlacementStatus PLACED
            } else {
                set clone [odb::dbInst_create $block $master [$inst getName]_clone_$index]
                set net [odb::dbNet_create $block [$gated getName]_clone_$index]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                [$clone findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm $pin_of([$sink getName])
                    $iterm disconnect
                    $iterm connect $net
                }
                $clone setLocation $centre_x $centre_y
                $clone setPlacementStatus PLACED
                incr clones
            }
            incr index
        }
    }
    puts "clone_clock_gates: $gates clock gates ($fenced_gates over fenced registers), $clones copies added, at most $max_sinks registers ($fenced_max_sinks fenced) and $max_span um a gate"
    return $clones
}

# Split points {x y payload} into groups of at most max_size by cutting the
# longer side of their bounding box at the median, again and again
proc split_points {points max_size} {
    if {[llength $points] <= $max_size} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $max_size] \
        [split_points [lrange $sorted $half end] $max_size]]
}

# Split points as split_points does, and go on halving any group whose
# bounding box spans more than max_span (half perimeter, DB units) while it
# has two points or more. A max_span of 0 sets no bound.
proc split_points_span {points max_size max_span} {
    set groups {}
    foreach group [split_points $points $max_size] {
        lappend groups {*}[split_compact $group $max_span]
    }
    return $groups
}

proc split_compact {group max_span} {
    if {$max_span <= 0 || [llength $group] < 2} {
        return [list $group]
    }
    set xs {}
    set ys {}
    foreach point $group {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $max_span} {
        return [list $group]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_compact [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
        [split_compact [lrange $sorted $half end] $max_span]]
}

# Return the centre of a group of points
proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]]
}

# Collect what a clock buffer must keep clear of, row by row: taps, the
# register files with their halos, and the channel fences (kept apart, since
# only the upper levels stay out of them)
proc init_clock_spots {halo} {
    set block [ord::get_db_block]
    set ::clock_spot_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::clock_spot_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
    set ::clock_spot_blocks {}
    set ::clock_spot_taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend ::clock_spot_blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst isFixed]} {
            dict lappend ::clock_spot_taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set ::clock_spot_fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend ::clock_spot_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Return the free place nearest x y for a cell of a master as {x y orient}
proc clock_buffer_spot {master x y outside} {
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    set best_cost 0
    set blocks $::clock_spot_blocks
    if {$outside} {
        set blocks [concat $blocks $::clock_spot_fences]
    }
    set near {}
    foreach row $::clock_spot_rows {
        set dy [expr {abs([lindex $row 1] + $height / 2 - $y)}]
        if {$dy <= 60000} {
            lappend near [list $dy $row]
        }
    }
    foreach entry [lsort -integer -index 0 $near] {
        lassign $entry dy row
        lassign $row row_x0 row_y0 row_x1 row_y1 orient site
        if {$best != "" && $dy >= $best_cost} {
            break
        }
        set taken [expr {[dict exists $::clock_spot_taken $row_y0] ? [dict get $::clock_spot_taken $row_y0] : {}}]
        set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
        for {set step 0} {$step < 800} {incr step} {
            set candidates [expr {$step ? [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] : [list $start]}]
            set found ""
            foreach left $candidates {
                set right [expr {$left + $width}]
                if {$left < $row_x0 || $right > $row_x1} {
                    continue
                }
                set clear 1
                foreach interval $taken {
                    if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
                        set clear 0
                        break
                    }
                }
                foreach box $blocks {
                    lassign $box bx0 by0 bx1 by1
                    if {$clear && $left < $bx1 && $right > $bx0 && $row_y0 < $by1 && $row_y0 + $height > $by0} {
                        set clear 0
                    }
                }
                if {$clear} {
                    set found $left
                    break
                }
            }
            set cost [expr {$dy + $step * $site}]
            if {$best != "" && $cost >= $best_cost} {
                break
            }
            if {$found != ""} {
                set best [list $found $row_y0 $orient]
                set best_cost $cost
                break
            }
        }
    }
    if {$best == ""} {
        error "clock_buffer_spot: no free place for [$master getName] near $x $y"
    }
    lassign $best left bottom
    dict lappend ::clock_spot_taken $bottom [list $left [expr {$left + $width}]]
    return $best
}

# Put one clock buffer of a master at the free place nearest x y, driving a
# new clock net, and return it. The buffer is held FIRM, so that the
# legalizer moves the cells around it rather than the buffer: a dense
# channel had pushed tree buffers 30 to 60 um from their places.
proc place_clock_buffer {name master x y {outside 0}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [clock_buffer_spot $master $x $y $outside] left bottom orient
    $buffer setOrient $orient
    $buffer setLocation $left $bottom
    $buffer setPlacementStatus FIRM
    return $buffer
}

# Return the centre of an instance
proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the core clock tree by hand, with the clock gates at the depth of
# the leaf buffers. sizes is the largest group at each level from the
# bottom: the first is the leaf group of ungated registers, the second the
# group of leaf buffers and clock gates under one buffer, and so on; one root
# buffer drives the last level, and a source buffer beside the root gate
# drives the root buffer. Levels from the third up get the root buffer's
# master. Each register file gets a leaf buffer of its
# own beside its clock pins. Every buffer sits at the free place nearest the
# centre of what it drives, and from level 2 up outside the channel fences. The pins of the instances named in keep stay on the root net.
proc build_core_tree {root_name sizes buffer_name root_buffer_name keep {spans {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster $buffer_name]
    set root_master [$db findMaster $root_buffer_name]
    if {$buffer_master == "NULL" || $root_master == "NULL"} {
        error "build_core_tree: no $buffer_name or $root_buffer_name"
    }
    set root [$block findNet $root_name]
    init_clock_spots 2000
    set ungated {}
    set spares {}
    set drivers {}
    set macro_pins [dict create]
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $keep [$inst getName]] >= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        if {[[$inst getMaster] isBlock]} {
            dict lappend macro_pins [$inst getName] [list $x $y $iterm]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend drivers [list $x $y $iterm]
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spares [list $x $y $iterm]
        } else {
            lappend ungated [list $x $y $iterm]
        }
    }
    set gates [llength $drivers]

    # Leaf buffers for the ungated registers, and one for each register file
    set leaf_span [lindex $spans 0]
    if {$leaf_span eq ""} {
        set leaf_span 0
    }
    set groups [split_points_span $ungated [lindex $sizes 0] [expr {int($leaf_span * 1000)}]]
    dict for {name pins} $macro_pins {
        lappend groups $pins
    }
    set index 0
    set leaves {}
    foreach group $groups {
        lassign [group_centre $group] x y
        set buffer [place_clock_buffer core_clock_leaf_$index $buffer_master $x $y]
        set net [[$buffer findITerm Y] getNet]
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend drivers [concat [instance_centre $buffer] [$buffer findITerm A]]
        lappend leaves $buffer
        incr index
    }
    set counts [list leaf $index]

    # Hang each spare cluster's flops on the nearest leaf of ungated
    # registers, or on a small leaf of their own where none is near. Grouped
    # with the registers by count, the scattered spares had stretched leaves
    # over up to 134 um, and some clusters lie 100 um from any leaf.
    set register_leaves [lrange $leaves 0 [expr {[llength $groups] - [dict size $macro_pins] - 1}]]
    set clusters [dict create]
    foreach point $spares {
        set name [[[lindex $point 2] getInst] getName]
        dict lappend clusters [lindex [split $name _] 1] $point
    }
    set spare_master [$db findMaster $::env(BACKEND_SPARE_LEAF_BUFFER)]
    set spare_leaves 0
    dict for {cluster points} $clusters {
        lassign [group_centre $points] x y
        set nearest ""
        foreach buffer $register_leaves {
            lassign [instance_centre $buffer] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest == "" || $distance < $nearest_distance} {
                set nearest $buffer
                set nearest_distance $distance
            }
        }
        if {$nearest_distance > $::env(BACKEND_SPARE_LEAF_DISTANCE) * 1000} {
            set nearest [place_clock_buffer core_clock_leaf_spare_$cluster $spare_master $x $y]
            lappend drivers [concat [instance_centre $nearest] [$nearest findITerm A]]
            incr spare_leaves
        }
        foreach point $points {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
        }
    }
    lappend counts spare_leaf $spare_leaves

    # Upper levels, then the root buffer
    set level_inputs $drivers
    set level 1
    foreach size [lrange $sizes 1 end] {
        set next {}
        set index 0
        set span [lindex $spans $level]
        if {$span eq ""} {
            set span 0
        }
        foreach group [split_points_span $level_inputs $size [expr {int($span * 1000)}]] {
            lassign [group_centre $group] x y
            set master [expr {$level >= 2 ? $root_master : $buffer_master}]
            set buffer [place_clock_buffer core_clock_level${level}_$index $master $x $y]
            set net [[$buffer findITerm Y] getNet]
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [concat [instance_centre $buffer] [$buffer findITerm A]]
            incr index
        }
        lappend counts level$level $index
        set level_inputs $next
        incr level
    }
    lassign [group_centre $level_inputs] x y
    set buffer [place_clock_buffer core_clock_root $root_master $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach point $level_inputs {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }

    # A source buffer beside the root gate drives the wire from the clock
    # pin's edge to the root buffer. The kept pins stay on the root gate.
    set root_driver [$root getFirstOutput]
    lassign [$root_driver getAvgXY] found x y
    set source [place_clock_buffer core_clock_source $root_master $x $y 1]
    [$source findITerm A] connect $root
    [$buffer findITerm A] connect [[$source findITerm Y] getNet]
    puts "build_core_tree: $root_name: [llength $ungated] ungated registers, [llength $spares] spare flops,\
        [dict size $macro_pins] register files, $gates clock gates; buffers $counts, one root buffer and one source buffer"
}

# Map a point of a 2^order grid to its distance along a Hilbert curve
proc hilbert_index {order x y} {
    set index 0
    set last [expr {(1 << $order) - 1}]
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$last - $x}]
                set y [expr {$last - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Return the Hilbert index of a location in the core, on a 2^10 grid
proc core_hilbert {x y} {
    set box [[ord::get_db_block] getCoreArea]
    set span [expr {max([$box dx], [$box dy])}]
    set gx [expr {min(1023, max(0, int(double($x - [$box xMin]) / $span * 1024)))}]
    set gy [expr {min(1023, max(0, int(double($y - [$box yMin]) / $span * 1024)))}]
    return [hilbert_index 10 $gx $gy]
}

# Return each scan chain as {index flops}, read from the netlist: from the
# scan_in buffer's net through each flop's SI and QN to the scan_out gate
proc read_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set net [$block findNet scan_in_buffered_$index]
        if {$net == "NULL"} {
            error "read_scan_chains: no net scan_in_buffered_$index"
        }
        set flops {}
        while 1 {
            set next ""
            set ends 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI"} {
                    if {$next != ""} {
                        error "read_scan_chains: [$net getName] feeds two SI pins"
                    }
                    set next [$iterm getInst]
                } elseif {[[$iterm getInst] getName] == "scan_out_gate_$index"} {
                    set ends 1
                }
            }
            if {$next == ""} {
                if {!$ends} {
                    error "read_scan_chains: chain $index ends at [$net getName] without its scan_out gate"
                }
                break
            }
            lappend flops $next
            if {[llength $flops] > 100000} {
                error "read_scan_chains: chain $index loops"
            }
            set net [[$next findITerm QN] getNet]
        }
        lappend chains [list $index $flops]
    }
    return $chains
}

# Order each chain's flops by their clock leaf (the clock gate or leaf buffer
# that drives their clock pin), leaves along the Hilbert curve and flops
# along it within a leaf, and stitch them again in that order. A shift path
# between two flops of one leaf has no clock skew and no on-chip variation
# on the clock; across leaves it has both. The chains keep their flops and
# their ports. The report lists the new order.
proc restitch_by_leaf {chain_count report_path} {
    set block [ord::get_db_block]

    # Read each chain's clock from the stitching stage's report
    set clocks [dict create]
    set channel [open $report_path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
            dict set clocks $index $clock
        }
    }
    close $channel
    if {[dict size $clocks] != $chain_count} {
        error "restitch: $report_path names [dict size $clocks] chains, not $chain_count"
    }

    set report [open $report_path w]
    puts $report "# chain clock scan_in scan_out length inversions, then the flops from scan_in to scan_out"
    set same 0
    set total 0
    foreach chain [read_scan_chains $chain_count] {
        lassign $chain index flops

        # Group by leaf and key each group by its centre
        set groups [dict create]
        foreach inst $flops {
            set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
            dict lappend groups [$leaf getName] $inst
        }
        set keyed_groups {}
        dict for {leaf members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            set keyed {}
            foreach inst $members {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend keyed [list [core_hilbert $x $y] $inst]
            }
            set ordered {}
            foreach entry [lsort -integer -index 0 $keyed] {
                lappend ordered [lindex $entry 1]
            }
            set count [llength $members]
            lappend keyed_groups [list [core_hilbert [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $ordered]
        }
        set order {}
        foreach entry [lsort -integer -index 0 $keyed_groups] {
            set order [concat $order [lindex $entry 1]]
        }

        # Start at the end nearest the scan_in pin
        set pin [lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0]
        set box [$pin getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [[lindex $order 0] getLocation] head_x head_y
        lassign [[lindex $order end] getLocation] tail_x tail_y
        if {abs($tail_x - $port_x) + abs($tail_y - $port_y) < abs($head_x - $port_x) + abs($head_y - $port_y)} {
            set order [lreverse $order]
        }

        # Stitch again
        set net [$block findNet scan_in_buffered_$index]
        set previous_leaf ""
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf == $previous_leaf} {
                incr same
            }
            set previous_leaf $leaf
            incr total
        }
        set gate [$block findInst scan_out_gate_$index]
        [$gate findITerm B] disconnect
        [$gate findITerm B] connect $net

        set clock [dict get $clocks $index]
        set length [llength $order]
        puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] $length $length"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
    }
    close $report
    puts "restitch: $same of $total shift paths within one clock leaf"
}

# Return true if a master is a register, latch or register file, where a
# clock path ends
proc is_clock_sink_master {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

# Return the clock tree's cells, the buffers, gates and muxes between the
# clock ports and the registers, with each one's location
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set pending {}
    foreach port_name {clk scan_clk} {
        set port [$block findBTerm $port_name]
        if {$port != "NULL" && [$port getNet] != "NULL"} {
            lappend pending [$port getNet]
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_sink_master [$inst getMaster]]} {
                continue
            }
            # A clock gate passes the clock only from its CLK pin
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] != "CLK"} {
                continue
            }
            dict set cells [$inst getName] [$inst getLocation]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Hold every clock tree cell in place, so that legalization moves only
# the other cells, and return the tree's cells and locations. Cells not
# named in the dict existing, where one is given, are left free.
proc hold_clock_cells {{existing ""}} {
    set block [ord::get_db_block]
    set cells [dict create]
    dict for {name location} [clock_tree_cells] {
        if {$existing != "" && ![dict exists $existing $name]} {
            continue
        }
        dict set cells $name $location
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] == "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    puts "hold_clock_cells: [dict size $cells] clock tree cells held FIRM"
    return $cells
}

# Stop the stage if a clock tree cell has moved since before
proc check_clock_cells_held {before stage} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name location} $before {
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
            lappend moved "$name (removed)"
        } elseif {[$inst getLocation] != $location} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "$stage: FAIL [llength $moved] clock tree cells moved or removed: [lrange $moved 0 9]"
    }
    puts "$stage: [dict size $before] clock tree cells in place"
}

# Build the scan enable distribution from the port as a buffer tree by
# region. Both modes hold scan_en constant, so the resizer leaves the net
# alone, and the cloned clock gates hung on one net across the core (0.48 ns
# at their SE pins, runs/16-signoff.rst). Buffers already on the net are
# taken out. sizes is the largest group at each level from the leaves up.
proc build_scan_enable_tree {port_name sizes buffer_name root_buffer_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster $buffer_name]
    set root_master [$db findMaster $root_buffer_name]
    if {$buffer_master == "NULL" || $root_master == "NULL"} {
        error "build_scan_enable_tree: no $buffer_name or $root_buffer_name"
    }
    set port [$block findBTerm $port_name]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
        error "build_scan_enable_tree: no net on port $port_name"
    }
    set port_net [$port getNet]

    # Collect the loads behind the buffers on the net
    set sinks {}
    set buffers {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set output [[$inst findITerm Y] getNet]
                if {$output != "NULL"} {
                    lappend pending $output
                }
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend sinks [list $x $y $iterm]
        }
    }

    # Take the old buffers and their nets out
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        if {$output != "NULL"} {
            foreach iterm [$output getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $output
        }
    }
    foreach point $sinks {
        set iterm [lindex $point 2]
        if {[$iterm getNet] != "NULL"} {
            $iterm disconnect
        }
    }

    # Place each level at the centre of what it drives
    set level_inputs $sinks
    set counts {}
    set level 0
    foreach size $sizes {
        set next {}
        set index 0
        foreach group [split_points $level_inputs $size] {
            lassign [group_centre $group] x y
            set master [expr {$level == 0 ? $buffer_master : $root_master}]
            set name scan_enable_level${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach point $group {
                [lindex $point 2] connect $net
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        lappend counts level$level $index
        set level_inputs $next
        incr level
    }

    # Drive the top level from a root buffer beside the port
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set core [$block getCoreArea]
    set y [expr {max([$box yMin], [$core yMin])}]
    set root [odb::dbInst_create $block $root_master scan_enable_root]
    set net [odb::dbNet_create $block scan_enable_root_net]
    [$root findITerm Y] connect $net
    [$root findITerm A] connect $port_net
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    foreach point $level_inputs {
        [lindex $point 2] connect $net
    }
    puts "build_scan_enable_tree: [llength $sinks] loads, [llength $buffers] old buffers taken out, buffers $counts and one root"
}

# Report the worst slew at the loads of the scan enable tree, over the
# corners that the session has loaded
proc report_scan_enable_slew {} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match scan_enable_* [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            incr count
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    if {!$count} {
        error "report_scan_enable_slew: no scan enable tree"
    }
    puts [format "scan_enable: worst slew %.1f ps over %d loads, at %s" $worst $count $worst_pin]
    return $worst
}

# Return a dict of every instance name and its master
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Return the clock pins of the registers and register files below a clock
# net, through buffers, inverters and clock gates
proc tree_sink_pins {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
        error "tree_sink_pins: no net $net_name"
    }
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_clock_sink_master $master]} {
                lappend pins [$iterm getName]
            } elseif {[string match ICG* [$master getName]]} {
                set output [[$inst findITerm GCLK] getNet]
                if {[[$iterm getMTerm] getName] == "CLK" && $output != "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output != "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    if {![llength $pins]} {
        error "tree_sink_pins: no clock pin below $net_name"
    }
    return $pins
}

# Return the mean latest rising arrival over a list of pin names, in ps.
# Pins that no clock reaches are left out: OpenSTA passes no edge through a
# clock gate whose test enable is held at 1, as in shift mode.
proc mean_pin_arrival {pin_names} {
    set sum 0.0
    set count 0
    foreach name $pin_names {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival != "" && $arrival > -1e9 && $arrival < 1e9} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "mean_pin_arrival: no arrival at [lindex $pin_names 0] and the rest"
    }
    return [expr {$sum / $count}]
}

# Return the delay cell that best fills a clock arrival gap (ps) at SS:
# about 87 ps for HB4, 45 for HB2 and 20 for a buffer
proc delay_cell_for {gap} {
    if {$gap > 80} {
        return HB4xp67_ASAP7_75t_R
    } elseif {$gap > 40} {
        return HB2xp67_ASAP7_75t_R
    }
    return BUFx2_ASAP7_75t_R
}

# Put a delay cell of a master on a clock net ahead of one input pin, at
# the pin's instance, and return it
proc insert_clock_delay {iterm master_name name} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    $iterm connect $net
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

# Put delay cells ahead of a clock pin's leaf buffer until the pin arrives
# within 12 ps of target (ps), and return the number of cells added. The
# new nets have no parasitics until they are routed.
proc delay_leaf_to {pin_name target prefix} {
    set block [ord::get_db_block]
    set pin [$block findITerm $pin_name]
    set leaf [[[$pin getNet] getFirstOutput] getInst]
    set added 0
    while {$added < 4} {
        set gap [expr {$target - [get_property [get_pins $pin_name] arrival_max_rise]}]
        if {$gap < 12} {
            break
        }
        insert_clock_delay [$leaf findITerm A] [delay_cell_for $gap] ${prefix}_$added
        incr added
    }
    return $added
}

# Hold scan_en at 1 on the scan flops only, in place of the port. OpenSTA
# passes no clock edge through a clock gate whose test enable is held at 1,
# so with the shift SDC alone the registers behind every clock gate go
# unclocked in the flow's own timing. Sign-off times them.
proc open_clock_gates_for_shift {} {
    unset_case_analysis [get_ports scan_en]
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        lappend pins [get_pins [get_full_name $cell]/SE]
    }
    set_case_analysis 1 $pins
    puts "open_clock_gates_for_shift: scan_en held at [llength $pins] scan flops, free at the clock gates"
}
