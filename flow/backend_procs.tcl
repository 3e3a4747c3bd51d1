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
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    return $figures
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
