# Procedures of the ECO stages

# Read a record of write_netlist_record: a dict of instance masters and one
# of net pins
proc read_netlist_record {path} {
    set channel [open $path r]
    set insts [dict create]
    set nets [dict create]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            inst {
                dict set insts [lindex $line 1] [lindex $line 2]
            }
            net {
                dict set nets [lindex $line 1] [lrange $line 2 end]
            }
            default {
                close $channel
                error "read_netlist_record: unparsed line in $path: $line"
            }
        }
    }
    close $channel
    if {![dict size $insts] || ![dict size $nets]} {
        error "read_netlist_record: $path holds no design"
    }
    return [list $insts $nets]
}

# Set dont_touch on every instance that the record holds with the same
# master and on every net whose pins are those of the record, so that the
# resizer works only on the ECO's cells and the nets that it changed.
# Returns the number of instances and nets left free.
proc hold_unchanged {path} {
    lassign [read_netlist_record $path] insts nets
    set block [ord::get_db_block]
    set held_insts 0
    set free_insts 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $insts $name] && [dict get $insts $name] == [[$inst getMaster] getName]} {
            $inst setDoNotTouch 1
            incr held_insts
        } else {
            incr free_insts
        }
    }
    set held_nets 0
    set free_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] == [net_pin_names $net]} {
            $net setDoNotTouch 1
            incr held_nets
        } else {
            incr free_nets
        }
    }
    puts "hold_unchanged: $held_insts instances and $held_nets nets held, $free_insts instances and $free_nets nets free"
    return [list $free_insts $free_nets]
}

# Take dont_touch off again, ahead of saving the database
proc release_unchanged {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Write the nets that are new or changed since the record, one a line
proc write_changed_nets {record path} {
    set names {}
    foreach net [nets_changed_since $record] {
        lappend names [$net getName]
    }
    set channel [open $path w]
    foreach name [lsort $names] {
        puts $channel $name
    }
    close $channel
    puts "write_changed_nets: [llength $names] nets in $path"
    return [llength $names]
}
