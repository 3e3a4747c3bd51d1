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
# that are new or have another master than in before. Only the clock tree
# is held: the ECO routes the whole design again, and with every other cell
# locked the legalizer found no room for 900 new cells (DPL-0033). New
# clock gate copies are legalized, then held with the rest.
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
    global_connect
    adopt_channel_cells
    detailed_placement
    check_placement -verbose
    check_clock_cells_held $held eco
    hold_clock_cells
    return $changed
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

# Delay a register file's clock where its inputs miss setup and its read
# data has slack to give, by what the inputs need plus margin, at most
# max_delay (ps). The read registers take the data 600 ps early or more.
# Returns the number of delay cells added.
proc skew_register_files {margin max_delay} {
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
        set count [delay_leaf_to [$clock_pin getName] [expr {$arrival + $shift}] register_file_skew_$index]
        incr index
        incr added $count
        puts [format "eco: %s inputs %.1f ps, read data %.1f ps, clock from %.0f to %.0f ps with %d delay cells" \
            $name $input_slack $output_slack $arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise] $count]
    }
    return $added
}
