# Clock tree stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage 3_chains
load_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Report the stitched design with ideal clocks
estimate_parasitics -placement
stage_summary 3_chains

# Take the register files off the clock before the tree is built. The tree
# builder would give them a macro tree of their own, clocked well ahead of
# the flops, so they are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net == "NULL"} {
            error "cts: [$inst getName]/$pin has no clock"
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins disconnected"

# Size up the gates that drive the two clock roots. Synthesis left the
# core clock mux as an AO21x1 in RVT, which took 180 ps to drive the root.
foreach root_name {core_clk axi_clk} {
    set driver [[[$block findNet $root_name] getFirstOutput] getInst]
    set master_name [[$driver getMaster] getName]
    if {![regsub {x[0-9p]+_ASAP7_75t_[RLS]L?$} $master_name x2_ASAP7_75t_L strong_name]} {
        error "cts: can't size $master_name on $root_name"
    }
    set strong [[ord::get_db] findMaster $strong_name]
    if {$strong == "NULL"} {
        error "cts: no $strong_name for the $root_name root"
    }
    $driver swapMaster $strong
    puts "cts: [$driver getName] on $root_name sized from $master_name to $strong_name"
}

# Build both trees
clock_tree_synthesis -buf_list $::env(BACKEND_CLOCK_BUFFER) -root_buf $::env(BACKEND_CLOCK_BUFFER) \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Hang the register files on a small tree of their own, tapped two levels
# above the nearest ungated leaf of the register tree: one buffer for each
# macro column and one for each macro. Hanging them straight on a leaf, or
# twelve buffers on one net, put the macros 150 to 700 ps after the flops.
set units [expr {double([$block getDbUnitsPerMicron])}]
set clock_master [[ord::get_db] findMaster $::env(BACKEND_CLOCK_BUFFER)]
set columns [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    dict lappend columns [[[$iterm getInst] getBBox] xMin] $entry
}

proc clock_buffer {name input x y} {
    global block clock_master
    set buffer [odb::dbInst_create $block $clock_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set column_index 0
dict for {column_x entries} $columns {
    lassign [lindex $entries 0] first_iterm root_name
    lassign [leaf_nets $root_name] leaves
    if {![llength $leaves]} {
        error "cts: no ungated leaf under $root_name"
    }
    set sum_y 0.0
    foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
        set sum_y [expr {$sum_y + $pin_y}]
    }
    set centre_y [expr {$sum_y / [llength $entries]}]
    set best ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $column_x) + abs($y - $centre_y)}]
        if {$best == "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # Climb two levels from the leaf
    set tap [[[lindex $best 0] findITerm A] getNet]
    for {set level 0} {$level < 2} {incr level} {
        set driver [[$tap getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set tap [[$driver findITerm A] getNet]
    }

    set column_net [clock_buffer macro_column_clock_$column_index $tap [expr {$column_x - 3.0 * $units}] $centre_y]
    set macro_index 0
    foreach entry $entries {
        set iterm [lindex $entry 0]
        set macro [$iterm getInst]
        if {![info exists macro_nets([$macro getName])]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set macro_nets([$macro getName]) [clock_buffer macro_clock_${column_index}_$macro_index $column_net \
                [expr {$pin_x - 2.0 * $units}] $pin_y]
            incr macro_index
        }
        $iterm connect $macro_nets([$macro getName])
    }
    puts [format "cts: %d macros at x %.1f tapped from %s" $macro_index [expr {$column_x / $units}] [$tap getName]]
    incr column_index
}

# Clock the AXI divider register from the root of the core tree. The AXI
# tree starts at that register, so on a core leaf it put every AXI flop
# 200 ps after the core flops and far over the AXI insertion target.
set divider [lindex [get_cells -filter "ref_name =~ SDFH*" u_clock_divider.*] 0]
if {$divider == ""} {
    error "cts: no divider register u_clock_divider.*"
}
set divider_clock [[sta::sta_to_db_inst $divider] findITerm CLK]
set core_root [$block findNet [lindex [lindex $macro_clock_pins 0] 1]]
$divider_clock disconnect
$divider_clock connect $core_root
puts "cts: [get_full_name $divider] clocked from [$core_root getName]"

# Legalize the tree
global_connect
adopt_channel_cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Read the constraints again with propagated clocks and port budgets from the tree
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_insertion 4_cts_tree
save_stage 4_cts_tree

# Move the divider register down the core tree until the AXI flops arrive
# with the core flops. On the root they came about 100 ps early, which
# left AXI to core hold misses that repair could not mend.
set divider_pattern [get_full_name $divider]
set core_arrival [mean_register_arrival core_clk $divider_pattern]
set axi_arrival [mean_register_arrival axi_clk]
set divider_arrival [get_property [get_pins -of_objects $divider -filter "is_clock"] arrival_max_rise]
set target [expr {$divider_arrival + $core_arrival - $axi_arrival}]
puts [format "cts: core flops at %.0f ps, AXI flops at %.0f ps, divider at %.0f ps, divider target %.0f ps" \
    $core_arrival $axi_arrival $divider_arrival $target]
set best ""
set pending [list $core_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set output_pin [get_pins -quiet "[$inst getName]/Y"]
        if {$output == "NULL" || $output_pin == ""} {
            continue
        }
        set arrival [get_property $output_pin arrival_max_rise]
        if {$arrival != "" && ($best == "" || abs($arrival - $target) < abs($best_arrival - $target))} {
            set best $output
            set best_arrival $arrival
        }
        lappend pending $output
    }
}
if {$best != "" && abs($best_arrival - $target) < abs($divider_arrival - $target)} {
    $divider_clock disconnect
    $divider_clock connect $best
    estimate_parasitics -placement
    puts [format "cts: divider moved to %s (%.0f ps), AXI flops now at %.0f ps" [$best getName] $best_arrival \
        [mean_register_arrival axi_clk]]
}

# Repair setup, then hold with a margin
# The HB delay cells are freed for hold, which the platform's *xp* pattern bars.
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN)
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# Move the hold buffers of the macro inputs into the channel fences
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "cts: [llength $added] cells added by hold repair"
fence_macro_buffers $added

# Legalize the repairs
global_connect
adopt_channel_cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set insertion [report_insertion 4_cts]
stage_summary 4_cts $insertion
save_stage 4_cts
