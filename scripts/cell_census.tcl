# Hold endpoints and clock sinks of a routed database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

set mode $::env(CENSUS_MODE)
set corner $::env(CORNERS)
set out_dir $::env(CENSUS_OUT)
set slack_limit $::env(CENSUS_SLACK_LIMIT)
set hold_pattern $::env(CENSUS_HOLD_PATTERN)
file mkdir $out_dir

# Load the design as sign-off does, parasitics ahead of the SDC
read_corner_libraries
read_db $::env(CENSUS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$mode.sdc
if {$mode == "shift"} {
    open_clock_gates_for_shift
}
set block [ord::get_db_block]
puts "census: $mode at $corner, [llength [$block getInsts]] instances"

# Find the instance or port that drives a pin's net, by the pin's STA handle
proc pin_driver {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        return "-"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL"} {
        return [lindex [concat [lmap term [[$iterm getNet] getBTerms] {$term getName}] -] 0]
    }
    return [sta_name [[$driver getInst] getName]]
}

# Take the escapes off a database name, and put them on for a search
proc sta_name {name} {
    return [string map {\\ ""} $name]
}

proc sta_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc is_hold_cell {name} {
    return [regexp $::hold_pattern $name]
}

# Name the kind of a path's end from its pin
proc endpoint_kind {pin is_output} {
    if {$is_output} {
        return output
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL"} {
        return other
    }
    set master [[$iterm getInst] getMaster]
    set terminal [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* [$master getName]]} {
        return [expr {$terminal == "ENA" ? "gate_enable" : "gate_test_enable"}]
    }
    if {[$master isSequential]} {
        return [dict get {SI scan_in D data SE scan_enable} $terminal]
    }
    return other
}

# Collect the hold paths within the limit before any derate is taken off
set started [clock seconds]
set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
puts "census: [llength $ends] endpoints within $slack_limit ps of hold in [expr {[clock seconds] - $started}] s"
set port_names [dict create]
foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
}

# Read every path first, since a pin query can free the paths found
set raw {}
foreach path_end $ends {
    set end_handle [$path_end pin]
    set end_pin [get_full_name $end_handle]
    set handles($end_pin) $end_handle
    set is_output [$path_end is_output_delay]
    set points [get_property $path_end points]
    set first_handle [get_property [lindex $points 0] pin]
    set first_pin [get_full_name $first_handle]
    set handles($first_pin) $first_handle
    set first_arrival [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    if {$is_output} {
        set capture_pin -
    } else {
        set capture_pin [get_full_name [[$path_end target_clk_path] pin]]
        set handles($capture_pin) [[$path_end target_clk_path] pin]
    }

    # Sum the delay of the hold cells on the path, from each one's input to the pin after it
    set hold_cells {}
    set hold_delay 0.0
    set hold_entry ""
    foreach point $points {
        set name [get_full_name [get_property $point pin]]
        set point_arrival [get_property $point arrival]
        set inst_name [expr {[string first / $name] >= 0 ? [regsub {/[^/]+$} $name {}] : ""}]
        if {$hold_entry != "" && $inst_name != $hold_entry} {
            set hold_delay [expr {$hold_delay + $point_arrival - $hold_start}]
            set hold_entry ""
        }
        if {$hold_entry == "" && $inst_name != "" && [is_hold_cell $inst_name]} {
            lappend hold_cells $inst_name
            set hold_entry $inst_name
            set hold_start $point_arrival
        }
    }
    lappend raw [list $end_pin $is_output $first_pin $first_arrival $arrival $capture_pin \
        [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] \
        [expr {[$path_end margin] * 1e12}] [expr {[$path_end slack] * 1e12}] $hold_cells $hold_delay \
        [$path_end end_transition]]
}
puts "census: paths read in [expr {[clock seconds] - $started}] s"

# Find each path's launch (a register's clock pin or an input port) and
# capture (the clock path's last pin, or the output's budget)
set rows {}
foreach entry $raw {
    lassign $entry end_pin is_output first_pin first_arrival arrival capture_pin capture_late required margin slack \
        hold_cells hold_delay transition
    if {[dict exists $port_names $first_pin]} {
        set start_kind port
        set launch_pin $first_pin
        set launch_early $first_arrival
        set launch_leaf $first_pin
    } else {
        set inst [[sta::sta_to_db_pin $handles($first_pin)] getInst]
        set clock_pin ""
        foreach name {CLK rclk} {
            if {[$inst findITerm $name] != "NULL"} {
                set clock_pin "[sta_name [$inst getName]]/$name"
                break
            }
        }
        if {$clock_pin == ""} {
            error "census: no clock pin on [$inst getName], the start of $end_pin"
        }
        set start_kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        set launch_pin $clock_pin
        if {![info exists handles($clock_pin)]} {
            set handles($clock_pin) [sta_pin $clock_pin]
        }
        set launch_early [get_property $handles($clock_pin) arrival_min_rise]
        set launch_leaf [pin_driver $handles($clock_pin)]
    }
    set capture_leaf [expr {$is_output ? "-" : [pin_driver $handles($capture_pin)]}]
    lappend rows [list $end_pin [endpoint_kind $handles($end_pin) $is_output] $start_kind $launch_pin $launch_leaf \
        $capture_pin $capture_leaf [format %.3f $launch_early] [format %.3f $capture_late] [format %.3f $required] \
        [format %.3f $margin] [format %.3f $first_arrival] [format %.3f $arrival] [format %.3f $slack] [llength $hold_cells] \
        [format %.3f $hold_delay] $transition $first_pin \
        [expr {[llength $hold_cells] ? [join $hold_cells ,] : "-"}]]
}
puts "census: endpoint rows in [expr {[clock seconds] - $started}] s"

# List the register and register-file clock pins with their drivers
set sinks {}
foreach pin [sta::find_register_clk_pins [all_clocks] "rise_fall" 1 1] {
    lappend sinks $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend sinks $pin
            }
        }
    }
}
set sink_rows {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set handles($name) $pin
    lappend sink_rows [list $name [pin_driver $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Walk up the clock tree cells above the sinks, each with its parent
set tree_rows {}
set seen [dict create]
set pending [lsort -unique [lmap row $sink_rows {lindex $row 1}]]
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst == "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    set input ""
    foreach terminal {A CLK} {
        if {[$inst findITerm $terminal] != "NULL"} {
            set input [[$inst findITerm $terminal] getName]
            break
        }
    }
    if {$input == "" || ![regexp {^(BUF|HB|ICG|INV)} $master]} {
        lappend tree_rows [list $name $master - - - - -]
        continue
    }
    set input_pin [sta_pin "$name/[lindex [split $input /] end]"]
    set parent [pin_driver $input_pin]
    lappend tree_rows [list $name $master $parent [get_property $input_pin arrival_min_rise] \
        [get_property $input_pin arrival_max_rise] [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
    lappend pending $parent
}
puts "census: [llength $sink_rows] clock sinks under [llength $tree_rows] tree cells"

# Read the same pins again with the derates taken off
unset_timing_derate
set nominal [dict create]
set launch_minimum [dict create]
foreach row $sink_rows {
    dict set nominal [lindex $row 0] [get_property $handles([lindex $row 0]) arrival_max_rise]
}
foreach row $rows {
    lassign $row end_pin kind start_kind launch_pin
    if {![dict exists $port_names $launch_pin]} {
        dict set launch_minimum $launch_pin [get_property $handles($launch_pin) arrival_min_rise]
    }
    foreach pin_name [list $launch_pin $end_pin [lindex $row 17] [lindex $row 5]] {
        if {$pin_name != "-" && ![dict exists $nominal $pin_name] && ![dict exists $port_names $pin_name]} {
            set pin $handles($pin_name)
            dict set nominal $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
                [get_property $pin arrival_max_rise]]
        }
    }
}
foreach row $tree_rows {
    set name [lindex $row 0]
    foreach terminal {A CLK Y GCLK} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$terminal]
        if {[llength $pin]} {
            dict set nominal $name/$terminal [get_property $pin arrival_max_rise]
        }
    }
}

# Write the tables
set channel [open [file join $out_dir endpoints_${mode}_$corner.tsv] w]
puts $channel "# Generated by scripts/cell_census.tcl from $::env(CENSUS_DB)"
puts $channel [join {endpoint kind start_kind launch_pin launch_leaf capture_pin capture_leaf launch_early_ps capture_late_ps
    required_ps library_hold_ps first_arrival_ps arrival_ps slack_ps hold_cells hold_delay_ps end_transition first_pin
    hold_cell_names launch_nominal_ps first_nominal_ps end_nominal_ps capture_nominal_ps launch_minimum_ps} "\t"]
foreach row $rows {
    lassign $row end_pin kind start_kind launch_pin
    set first_pin [lindex $row 17]
    set transition [lindex $row 16]
    set index [expr {[string match *f* $transition] || $transition == "v" ? 1 : 0}]
    if {[dict exists $port_names $launch_pin]} {
        set launch_nominal [lindex $row 7]
    } else {
        set launch_nominal [dict get $nominal $launch_pin]
        if {[llength $launch_nominal] > 1} {
            set launch_nominal [lindex $launch_nominal 0]
        }
    }
    set first_nominal [expr {[dict exists $port_names $first_pin] ? [lindex $row 11] : [lindex [dict get $nominal $first_pin] 0]}]
    set end_nominal [expr {[dict exists $port_names $end_pin] ? "-" : [lindex [dict get $nominal $end_pin] $index]}]
    set capture_pin [lindex $row 5]
    set capture_nominal [expr {$capture_pin == "-" ? "-" : [lindex [dict get $nominal $capture_pin] end]}]
    set minimum [expr {[dict exists $launch_minimum $launch_pin] ? [dict get $launch_minimum $launch_pin] : $launch_nominal}]
    puts $channel [join [concat $row [list $launch_nominal $first_nominal $end_nominal $capture_nominal $minimum]] "\t"]
}
close $channel

set channel [open [file join $out_dir sinks_${mode}_$corner.tsv] w]
puts $channel "# Generated by scripts/cell_census.tcl from $::env(CENSUS_DB)"
puts $channel [join {pin driver early_ps late_ps nominal_ps} "\t"]
foreach row $sink_rows {
    puts $channel [join [concat $row [list [dict get $nominal [lindex $row 0]]]] "\t"]
}
close $channel

set channel [open [file join $out_dir tree_${mode}_$corner.tsv] w]
puts $channel "# Generated by scripts/cell_census.tcl from $::env(CENSUS_DB)"
puts $channel [join {instance master parent input_early_ps input_late_ps x y input_nominal_ps output_nominal_ps} "\t"]
foreach row $tree_rows {
    set name [lindex $row 0]
    set input_nominal -
    set output_nominal -
    foreach terminal {A CLK} {
        if {[dict exists $nominal $name/$terminal]} {
            set input_nominal [dict get $nominal $name/$terminal]
        }
    }
    foreach terminal {Y GCLK} {
        if {[dict exists $nominal $name/$terminal]} {
            set output_nominal [dict get $nominal $name/$terminal]
        }
    }
    puts $channel [join [concat $row [list $input_nominal $output_nominal]] "\t"]
}
close $channel
puts "census: wrote $mode $corner tables to $out_dir in [expr {[clock seconds] - $started}] s"
