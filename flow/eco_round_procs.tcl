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
