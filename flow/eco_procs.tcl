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

# Return a dict of every instance name and its master
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalize the placement after an ECO and return the number of instances
# that are new or have another master than in before. Nothing is locked:
# the ECO routes the whole design again, and with every other cell locked the
# legalizer found no room for 900 new cells (DPL-0033).
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName]} {
            incr changed
        }
    }
    global_connect
    adopt_channel_cells
    detailed_placement
    check_placement -verbose
    return $changed
}

# Split each clock gate whose registers spread over more than max_span um
# (half the perimeter of their box) into two copies, cut at the median of
# the longer side, each at the centre of its half. The new copy shares the
# gate's clock, enable and test enable. Returns the number of copies added.
proc split_wide_clock_gates {max_span master_name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend points [list $x $y $iterm]
            }
        }
        if {[llength $points] < 2} {
            continue
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$dx + $dy <= $max_span * $units} {
            continue
        }
        set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
        set half [expr {[llength $sorted] / 2}]
        set moved [lrange $sorted $half end]
        set kept [lrange $sorted 0 [expr {$half - 1}]]
        set clone [odb::dbInst_create $block $master [$inst getName]_split]
        set net [odb::dbNet_create $block [$gated getName]_split]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach point $moved {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[group_centre $moved]
        $clone setPlacementStatus PLACED
        $inst setLocation {*}[group_centre $kept]
        incr added
    }
    puts "eco: $added clock gates split, whose registers spread over more than $max_span um"
    return $added
}

# Clock the AXI divider register from the core tree net near it whose
# driver's output arrives nearest the mean core register arrival at the
# slow corner: the register lies on the axi_phase port path, and sign-off
# holds such registers within 50 ps of the mean
proc divider_to_mean {divider_name within_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set divider [$block findInst $divider_name]
    set clock_pin [$divider findITerm CLK]
    set target [mean_register_arrival core_clk $divider_name]
    lassign [$divider getLocation] divider_x divider_y
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] != "CLOCK" || ![string match core_clock_* [$net getName]]} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        if {abs($x - $divider_x) + abs($y - $divider_y) > $within_um * $units} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        if {$arrival != "" && ($best == "" || abs($arrival - $target) < abs($best_arrival - $target))} {
            set best $net
            set best_arrival $arrival
        }
    }
    if {$best == ""} {
        error "divider_to_mean: no core tree net within $within_um um of $divider_name"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "eco: %s clocked from %s (%.0f ps), mean core register arrival %.0f ps" $divider_name \
        [$best getName] $best_arrival $target]
}
