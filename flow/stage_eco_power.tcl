# Power recovery on the routed database (BACKEND_ECO_INPUT): LVT and SLVT
# logic cells and registers whose paths keep setup slack to spare at the slow
# corner take their RVT twin, which draws less internal power (the kit's TT
# tables give an RVT SDFHx1 about 14% less than the LVT one, and an RVT
# NAND2xp5 about a third of the SLVT one's table average). In release 3.0's
# second build the SLVT cells outside the clock tree drew 4.4 mW of the
# standard cells' 37.9 mW in sign-off's instance power, and this stage left
# them alone; on that build's database 1,854 of them found slack to spare,
# for 0.23 mW less on its final netlist with the workload's activity
# (runs/31-release-3-0.rst). As in flow/stage_eco_vt.tcl, ASAP7's LVT, RVT
# and SLVT cells of one name share their outline and every metal shape, so
# the swap keeps every wire and needs neither legalization nor a new route.
#
# Left as they are: clock gates and clock-tree buffers, every cell that drives
# a clock net or makes a generated clock, the registers beside the port
# budgets' reference pins, and the spare cells. The cells that the setup
# swap made SLVT sit on paths under its 15 ps margin, below every tier. Cells
# are swapped in tiers of falling slack. After each tier, every endpoint under
# the setup floor at the slow corner, and every endpoint under the hold floor
# at the fast corner, has the swapped cells that can move its worst path put
# back (an RVT flop's hold time is up to 7 ps longer at FF in the kit's
# tables), and so has every swapped cell whose output slew passes the slew
# guard. The session loads both corners, as flow/stage_eco_vt.tcl does; the
# divided AXI clock then takes the slow latency at the fast corner too, which
# can only make the hold floor stricter there.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

set input $::env(BACKEND_ECO_INPUT)
set output $::env(BACKEND_ECO_OUTPUT)
set tiers $::env(BACKEND_ECO_POWER_TIERS)
set slew_guard $::env(BACKEND_ECO_POWER_SLEW_GUARD)
set reports $::env(BACKEND_REPORTS)

if {$::env(CORNERS) ne "slow fast"} {
    error "eco_power: load the slow and fast corners, not $::env(CORNERS)"
}
load_stage $input
# Parasitics from a session of their own (flow/extract_spef.tcl), read
# ahead of the SDC as in flow/stage_eco_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND_ECO_POWER_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc worst_slack {corner delay} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        error "eco_power: no $delay path at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst setup slack and worst slew (ps) at a cell's outputs
proc cell_slack {cell} {
    set worst 1e6
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach property {slack_max_rise slack_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value < $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc cell_slew {cell} {
    set worst 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Endpoints under a floor, each as {startpoint endpoint slack {pins of its
# worst path}}, read out at once: a later query or swap frees path objects
proc ends_under {corner delay floor} {
    set found {}
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -slack_max $floor \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_property $point pin]
        }
        lappend found [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
            [get_property $path_end slack] $pins]
    }
    return $found
}

# Swapped cells that can move a path: on it, or else as side loads of its
# nets or on the clock nets of its start and end registers
proc path_swaps {end swapped} {
    lassign $end startpoint endpoint slack pins
    set cells {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [dict exists $swapped [get_full_name $cell]]} {
            lappend cells [get_full_name $cell]
        }
    }
    if {[llength $cells]} {
        return [lsort -unique $cells]
    }
    foreach point [list $startpoint $endpoint] {
        set cell [get_cells -quiet -of_objects $point]
        if {![llength $cell]} {
            continue
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input is_clock]} {
                lappend pins $input
            }
        }
    }
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $swapped $name]} {
                    lappend cells $name
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Cells that drive a clock net
set clock_cells [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] == "output" && [get_property $pin is_clock]} {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Drivers of the database's clock nets too. The timer does not mark the AXI
# tree's buffers as clock pins in this session, and the SLVT swap took the
# tree 41 ps later at SS, so that shift-mode hold from s_axi_awaddr[11]
# fell from +20.6 to -1.0 ps (runs/32-release-3-0-power.rst)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
        }
    }
}
puts "eco_power: [dict size $clock_cells] cells drive a clock net"

# The port budgets count from one register's clock pin each (the SDC's
# at_mean_arrival), and an RVT flop's clock pin has less capacitance, so a
# swap beside that register would move every port budget: the cells on the
# reference pins' clock nets stay as they are
set reference_cells [dict create]
foreach variable {::core_outside ::axi_outside} {
    if {![info exists $variable]} {
        error "eco_power: the SDC set no $variable"
    }
    set index [lsearch -exact [set $variable] -reference_pin]
    if {$index < 0} {
        error "eco_power: $variable names no reference pin: [set $variable]"
    }
    set reference [lindex [set $variable] [expr {$index + 1}]]
    foreach net [get_nets -of_objects $reference] {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            dict set reference_cells [get_full_name [get_cells -of_objects $load]] 1
        }
    }
    puts "eco_power: $variable counts from [get_full_name $reference]"
}

# The cells that make a generated clock: its source cell and that cell's
# fanin cone back to the registers and ports. The timer counts none of them
# as a clock cell, since the clock is defined on the source's output; in the
# fourth build of release 2.0 this stage swapped the AXI divider's register
# and select cell to RVT, and the AXI clock came 42 ps later at SS
# (runs/28-release-2-0-slew.rst)
set generator_cells [dict create]
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        foreach cell [get_fanin -to $source -flat -only_cells] {
            set name [get_full_name $cell]
            if {$name ne ""} {
                dict set generator_cells $name 1
            }
        }
    }
}
if {![dict size $generator_cells]} {
    error "eco_power: no cell makes a generated clock; the SDC defines axi_clk on the divider's select cell"
}
puts "eco_power: [dict size $generator_cells] cells make the generated clocks: [lsort [dict keys $generator_cells]]"

# Candidates: LVT and SLVT cells with an RVT twin, each {name cell old_master twin}
set candidates {}
set left 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
        continue
    }
    if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} $base] || [string match spare_* $name] \
            || [string match core_clock_* $name] || [dict exists $clock_cells $name] \
            || [dict exists $reference_cells $name] || [dict exists $generator_cells $name]} {
        incr left
        continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {![llength $twin] || [[ord::get_db] findMaster ${base}_ASAP7_75t_R] == "NULL"} {
        incr left
        continue
    }
    lappend candidates [list $name $cell [lindex [get_lib_cells */$master] 0] [lindex $twin 0] $master]
}
puts "eco_power: [llength $candidates] LVT and SLVT cells are candidates, $left stay"

set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
set give $::env(BACKEND_ECO_POWER_GIVE)
set floor [expr {min($::env(BACKEND_ECO_POWER_SETUP_MARGIN), $setup_before - $give)}]
set hold_floor [expr {min($::env(BACKEND_ECO_POWER_HOLD_MARGIN), $hold_before - $give)}]
puts [format "eco_power: before, setup at slow %.1f ps, hold at fast %.1f ps; floors %.1f and %.1f ps" \
    $setup_before $hold_before $floor $hold_floor]

# Slack of each candidate once, before any swap
set ranked {}
foreach candidate $candidates {
    lappend ranked [concat [cell_slack [lindex $candidate 1]] $candidate]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

# swapped: name -> {cell old_master}; cells put back are not tried again
set swapped [dict create]
set kept [dict create]
proc put_back {name} {
    upvar swapped swapped kept kept
    lassign [dict get $swapped $name] cell old
    replace_cell $cell $old
    dict unset swapped $name
    dict set kept $name 1
}

foreach tier $tiers {
    set count 0
    foreach entry $ranked {
        lassign $entry slack name cell old twin master
        if {$slack < $tier || [dict exists $swapped $name] || [dict exists $kept $name]} {
            continue
        }
        replace_cell $cell $twin
        dict set swapped $name [list $cell $old $master]
        incr count
    }
    # Put back the swapped cells that move each endpoint under a floor
    set restored 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set ends [concat [ends_under slow max $floor] [ends_under fast min $hold_floor]]
        if {![llength $ends]} {
            break
        }
        set back {}
        foreach end $ends {
            lappend back {*}[path_swaps $end $swapped]
        }
        set back [lsort -unique $back]
        if {![llength $back]} {
            foreach end [lrange $ends 0 4] {
                lassign $end startpoint endpoint slack
                puts [format "eco_power: %s to %s at %.1f ps" [get_full_name $startpoint] [get_full_name $endpoint] $slack]
            }
            error "eco_power: [llength $ends] endpoints under a floor with no swapped cell on or beside their worst paths"
        }
        foreach name $back {
            put_back $name
            incr restored
        }
    }
    if {[llength $ends]} {
        error "eco_power: endpoints still under a floor after 20 passes at tier $tier"
    }
    # Put back swapped cells whose output slew passes the guard
    set slow_edges 0
    foreach name [dict keys $swapped] {
        if {[cell_slew [lindex [dict get $swapped $name] 0]] > $slew_guard} {
            put_back $name
            incr slow_edges
        }
    }
    puts [format "eco_power: tier %s ps, %d swapped, %d put back for setup or hold, %d for slew, %d RVT now, setup at slow %.1f ps, hold at fast %.1f ps" \
        $tier $count $restored $slow_edges [dict size $swapped] [worst_slack slow max] [worst_slack fast min]]
}

# Check the result as a whole
dict for {name entry} $swapped {
    set slew [cell_slew [lindex $entry 0]]
    if {$slew > $slew_guard} {
        error "eco_power: $name has $slew ps of slew after the swap"
    }
}
set setup_after [worst_slack slow max]
set hold_after [worst_slack fast min]
if {$setup_after < $floor || $hold_after < $hold_floor} {
    error [format "eco_power: setup at slow %.1f ps (floor %.1f), hold at fast %.1f ps (floor %.1f)" \
        $setup_after $floor $hold_after $hold_floor]
}

set record [open [file join $reports ${output}_swaps.txt] w]
puts $record "# instance old_master new_master (written by flow/stage_eco_power.tcl)"
dict for {name entry} $swapped {
    lassign $entry cell old master
    puts $record "$name $master [get_property $cell ref_name]"
}
close $record
puts [format "eco_power: after, %d cells swapped to RVT, setup at slow %.1f ps (was %.1f), hold at fast %.1f ps (was %.1f)" \
    [dict size $swapped] $setup_after $setup_before $hold_after $hold_before]
save_stage $output
