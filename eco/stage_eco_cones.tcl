# Functional ECO cones stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

set start [clock milliseconds]
proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set reports $::env(ECO_REPORTS)
set output $::env(ECO_OUTPUT)
file mkdir $reports $::env(FLOW_DB)
puts "eco: read $::env(ECO_START_DB), [llength [$block getInsts]] instances ([elapsed])"

# Take the fill out
set before_fill [llength [$block getInsts]]
remove_fillers
puts "eco: [expr {$before_fill - [llength [$block getInsts]]}] fill cells removed"

# Record the netlist and the places before any edit
write_netlist_record [file join $reports ${output}_before.txt]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set clock_cells [clock_tree_cells]

# Read the cones
set channel [open $::env(ECO_CONES) r]
set references [dict create]
set cells {}
set endpoints {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] == ""} {
        continue
    }
    switch -- [lindex $line 0] {
        net {
            dict set references [lindex $line 1] [lrange $line 2 end]
        }
        cell {
            lappend cells [lrange $line 1 end]
        }
        endpoint {
            lappend endpoints [lrange $line 1 end]
        }
        default {
            close $channel
            error "eco: unparsed line in $::env(ECO_CONES): $line"
        }
    }
}
close $channel
puts "eco: [llength $cells] cells, [dict size $references] nets and [llength $endpoints] endpoints in $::env(ECO_CONES)"

# Make a tie cell for each pin that a constant drives
set tie_masters [dict create 0 [$db findMaster $::env(ECO_TIE_LOW)] 1 [$db findMaster $::env(ECO_TIE_HIGH)]]
set tie_index 0
set added {}
proc tie_net {value} {
    global block tie_masters tie_index prefix added
    set name ${prefix}tie_[incr tie_index]
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lappend added $tie
    return $net
}

# Find a leaf's net in the database by instance and pin, or by port. An
# input port is followed through its hold cells and port buffer, so that the
# new loads share the buffered net as the old ones did.
proc leaf_net {reference} {
    global block prefix
    set kind [lindex $reference 0]
    switch -- $kind {
        new {
            set name [lindex $reference 1]
            if {[$block findNet $name] != "NULL"} {
                error "eco: net $name exists already"
            }
            return [odb::dbNet_create $block $name]
        }
        register - macro - gate {
            lassign [lrange $reference 1 2] inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst == "NULL"} {
                error "eco: no $kind $inst_name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm == "NULL"} {
                error "eco: $inst_name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net == "NULL"} {
                set net [odb::dbNet_create $block ${prefix}[regsub -all {[^A-Za-z0-9_.]} $inst_name _]_$pin]
                $iterm connect $net
            }
            return $net
        }
        port {
            set port [$block findBTerm [lindex $reference 1]]
            if {$port == "NULL" || [$port getNet] == "NULL"} {
                error "eco: no input port [lindex $reference 1] with a net"
            }
            set net [$port getNet]
            while {1} {
                set loads [$net getITerms]
                if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
                    break
                }
                set inst [[lindex $loads 0] getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    break
                }
                set net [[$inst findITerm Y] getNet]
                if {$net == "NULL"} {
                    error "eco: [$inst getName] on port [lindex $reference 1] drives nothing"
                }
                if {[llength [$net getBTerms]] != 0} {
                    break
                }
            }
            return $net
        }
        constant {
            return [list constant [lindex $reference 1]]
        }
    }
    error "eco: unknown net kind in $reference"
}

# Find the centre of the changed endpoints' instances
set sum_x 0
set sum_y 0
set count 0
foreach endpoint $endpoints {
    set inst [$block findInst [lindex $endpoint 1]]
    if {$inst != "NULL"} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {!$count} {
    error "eco: no endpoint instance found in the database"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# Take a leaf from the buffered copy of its net whose buffer stands nearest
# the endpoints. A register's output net can be the root of a buffer tree
# (the core reset's is): new loads and a new route there moved the
# scheduler's reset paths by 24 ps at SS in a trial, while a local copy
# carries the same value near the new cells.
proc nearest_copy {net} {
    global centre_x centre_y
    set best $net
    set best_distance -1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set best_distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        }
    }
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output == "NULL" || [$output getNet] == "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [$output getNet]
                set best_distance $distance
            }
            lappend pending [$output getNet]
        }
    }
    return $best
}

set nets [dict create]
set copies 0
dict for {name reference} $references {
    set net [leaf_net $reference]
    if {[lindex $reference 0] in {register port} && [lindex $net 0] != "constant"} {
        set copy [nearest_copy $net]
        if {$copy != $net} {
            incr copies
        }
        set net $copy
    }
    dict set nets $name $net
}
puts "eco: $copies leaves taken from a buffered copy of their net nearer the endpoints"

# Connect a pin to a reference, with a tie cell of its own for a constant
proc connect_pin {iterm name} {
    global nets
    set net [dict get $nets $name]
    if {[lindex $net 0] == "constant"} {
        set net [tie_net [lindex $net 1]]
    }
    $iterm connect $net
}

# Find a gate of the database with the function of a new cell on the same
# input nets, and return its output net. The patched netlist restructures
# logic next to the leaves: a new AND2 on the core reset synchronizer's
# output, where the database already had one, moved that net from 0.25 to
# 6.1 fF and the scheduler's reset paths by 24 ps at SS in a trial.
proc function_of {master_name} {
    return [regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master_name ""]
}

proc existing_gate_net {master output_pin inputs} {
    global nets
    set first [dict get $nets [lindex $inputs 1]]
    if {[lindex $first 0] == "constant"} {
        return ""
    }
    foreach load [$first getITerms] {
        set other [$load getInst]
        if {[function_of [[$other getMaster] getName]] != [function_of [$master getName]]} {
            continue
        }
        set same 1
        foreach {pin reference} $inputs {
            set net [dict get $nets $reference]
            set other_pin [$other findITerm $pin]
            if {[lindex $net 0] == "constant" || $other_pin == "NULL" || [$other_pin getNet] != $net} {
                set same 0
                break
            }
        }
        set output [$other findITerm $output_pin]
        if {$same && $output != "NULL" && [$output getNet] != "NULL"} {
            return [$output getNet]
        }
    }
    return ""
}

# Build the new cells, drivers first, reusing the database's equal gates
set reused 0
foreach cell [lreverse $cells] {
    set pins [lassign $cell name master_name]
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
        error "eco: no master $master_name for $name"
    }
    if {[$block findInst $name] != "NULL"} {
        error "eco: instance $name exists already"
    }
    set inputs {}
    set outputs {}
    foreach {pin reference} $pins {
        if {[[$master findMTerm $pin] getIoType] == "OUTPUT"} {
            lappend outputs $pin $reference
        } else {
            lappend inputs $pin $reference
        }
    }
    if {[llength $outputs] == 2 && [llength $inputs]} {
        set existing [existing_gate_net $master [lindex $outputs 0] $inputs]
        if {$existing != ""} {
            set placeholder [dict get $nets [lindex $outputs 1]]
            if {![llength [$placeholder getITerms]] && ![llength [$placeholder getBTerms]]} {
                odb::dbNet_destroy $placeholder
            }
            dict set nets [lindex $outputs 1] $existing
            incr reused
            continue
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm == "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        connect_pin $iterm $reference
    }
}
set new_cells [llength $added]
puts "eco: $new_cells cells built, $reused taken from equal gates of the database ([elapsed])"

# Move each endpoint onto its new cone. A changed clock-gate enable reaches
# the gate and every copy that the clock tree stage made of it, and an
# output port keeps its port buffer.
set touched {}
set endpoint_pins 0
foreach endpoint $endpoints {
    lassign $endpoint kind name pin reference
    set iterms {}
    switch -- $kind {
        register - macro {
            set inst [$block findInst $name]
            if {$inst == "NULL" || [$inst findITerm $pin] == "NULL"} {
                error "eco: no pin $name/$pin in the database"
            }
            lappend iterms [$inst findITerm $pin]
        }
        gate {
            set copies 0
            foreach inst [$block getInsts] {
                set inst_name [$inst getName]
                if {$inst_name == $name || ([string first ${name}_clone_ $inst_name] == 0
                        && [regexp {^_clone_[0-9]+$} [string range $inst_name [string length $name] end]])} {
                    lappend iterms [$inst findITerm $pin]
                    incr copies
                }
            }
            if {!$copies} {
                error "eco: no clock gate $name in the database"
            }
            puts "eco: enable $pin of $name reaches $copies gate copies"
        }
        port {
            set port [$block findBTerm $name]
            if {$port == "NULL" || [$port getNet] == "NULL"} {
                error "eco: no output port $name with a net"
            }
            set driver [[$port getNet] getFirstOutput]
            if {$driver != "NULL" && [string match output* [[$driver getInst] getName]]
                    && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend iterms [[$driver getInst] findITerm A]
            } else {
                lappend touched [$port getNet]
                $port disconnect
                set net [dict get $nets $reference]
                if {[lindex $net 0] == "constant"} {
                    set net [tie_net [lindex $net 1]]
                }
                $port connect $net
                incr endpoint_pins
            }
        }
        default {
            error "eco: unknown endpoint kind $kind"
        }
    }
    foreach iterm $iterms {
        if {[$iterm getNet] != "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
        }
        connect_pin $iterm $reference
        incr endpoint_pins
    }
}
puts "eco: [llength $endpoints] endpoints, $endpoint_pins pins moved onto the new cones"

# Sweep until no cell but registers, register files and the clock tree
# is left whose outputs drive nothing
set removed {}
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_clock_sink_master $master] || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net == "NULL"} {
                continue
            }
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$outputs && !$loads} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![$net isSpecial]} {
                dict set touched_names [$net getName] 1
            }
        }
        odb::dbInst_destroy $inst
    }
}
set empty {}
foreach name [dict keys $touched_names] {
    set net [$block findNet $name]
    if {$net != "NULL" && ![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend empty $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells swept, [llength $empty] empty nets removed ([elapsed])"

# Place each new cell at the centre of its loads, or of its drivers where
# it has no placed load. Each cell comes after its loads in the list.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
proc port_point {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_placed {inst} {
    return [expr {[lsearch -exact {PLACED LOCKED FIRM FIXED COVER} [$inst getPlacementStatus]] >= 0}]
}
proc centre_of {inst direction} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
            continue
        }
        if {$direction == "loads" && [$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [is_placed [$other getInst]]} {
                    lappend points [pin_point $other]
                }
            }
            foreach port [$net getBTerms] {
                lappend points [port_point $port]
            }
        } elseif {$direction == "drivers" && [$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [is_placed [$other getInst]]} {
                    lappend points [pin_point $other]
                }
            }
            foreach port [$net getBTerms] {
                lappend points [port_point $port]
            }
        }
    }
    if {![llength $points]} {
        return {}
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set targets [dict create]
set unplaced {}
foreach inst $added {
    set centre [centre_of $inst loads]
    if {$centre == {}} {
        set centre [centre_of $inst drivers]
    }
    if {$centre == {}} {
        lappend unplaced [$inst getName]
        continue
    }
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] $centre
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells have neither a placed load nor a placed driver: [lrange $unplaced 0 9]"
}

# Give a register leaf's new loads a buffer beside the register where they
# lie far from it, so that the register's own net grows by one short pin.
# Without it the core reset synchronizer's output net took two new gates
# about 20 um away, grew from 0.25 to 6.1 fF, and every reset path of the
# block slowed by up to 24 ps at SS in a trial.
set leaf_buffer_master [$db findMaster $::env(ECO_LEAF_BUFFER)]
set leaf_distance [expr {$::env(ECO_LEAF_DISTANCE_UM) * [$block getDbUnitsPerMicron]}]
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set leaf_buffers 0
dict for {name reference} $references {
    if {[lindex $reference 0] != "register"} {
        continue
    }
    set net [dict get $nets $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver == "" || ![llength $loads]} {
        continue
    }
    lassign [pin_point $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set distance [expr {abs($sum_x / [llength $loads] - $driver_x) + abs($sum_y / [llength $loads] - $driver_y)}]
    if {$distance <= $leaf_distance} {
        continue
    }
    incr leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_buffer_master ${prefix}leaf_$leaf_buffers]
    set buffered [odb::dbNet_create $block ${prefix}leaf_${leaf_buffers}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach load $loads {
        $load disconnect
        $load connect $buffered
    }
    $buffer setLocation [expr {$driver_x - [$leaf_buffer_master getWidth] / 2}] \
        [expr {$driver_y - [$leaf_buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set targets [$buffer getName] [list $driver_x $driver_y]
}
puts "eco: $leaf_buffers register leaves buffered beside their register"

# Legalize the new cells with every other cell held
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $targets $name]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [llength $held] unchanged cells held LOCKED, [dict size $targets] new cells to legalize"
global_connect
adopt_channel_cells
set failed [catch {detailed_placement} message]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {$failed} {
    error "eco: no legal place for the new cells with every other cell held: $message"
}
check_placement -verbose
puts "eco: legalized ([elapsed])"

# Count the cells added, removed and moved
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $reports ${output}_cells.txt] w]
puts $report "# Cells of $output, written by eco/stage_eco_cones.tcl"
puts $report "# added NAME MASTER X Y DISPLACEMENT_UM from the centre of its loads"
set worst 0.0
foreach inst $added {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [dict get $targets $name] x y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    puts $report [format "added %s %s %.3f %.3f %.2f" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance]
}
foreach entry $removed {
    puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] != [$inst getLocation]} {
        lappend moved $name
        puts $report "moved $name [lindex [dict get $before $name] 1] [$inst getLocation]"
    }
}
close $report
puts [format "eco: %d cells added (%d for the cones, %d tie cells and leaf buffers), %d removed, %d moved; new cells at most %.2f um from their loads' centre" \
    [llength $added] $new_cells [expr {[llength $added] - $new_cells}] [llength $removed] [llength $moved] $worst]

# List the nets that the routing stage must route again
set changed [nets_changed_since [file join $reports ${output}_before.txt]]
set names {}
foreach net $changed {
    lappend names [$net getName]
}
set report [open [file join $reports ${output}_nets.txt] w]
puts $report "# Nets of $output that are new or whose pins changed, written by eco/stage_eco_cones.tcl"
foreach name [lsort $names] {
    puts $report $name
}
close $report
puts "eco: [llength $names] nets to route again, [llength $empty] nets removed"

save_stage $output
puts "eco: done ([elapsed])"
