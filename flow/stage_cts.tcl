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

# The core tree is built by hand (build_core_tree in backend_procs.tcl).
# The tree builder put the clock gates on a tree of their own and delayed
# the ungated registers to match, 100 ps apart and up to 630 ps deep
# (runs/08-clock-tree.rst, runs/11-clock-tree.rst). Here each clock gate is
# cloned so that each copy clocks one compact group of registers, and the
# copies stand at the depth of the leaf buffers: root, level 2, mid, then a
# leaf buffer or a clock gate, then the registers. The register files' clock
# pins are leaf sinks like the registers.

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

# Clone the clock gates so that each copy clocks one compact group
clone_clock_gates $::env(BACKEND_GATE_SINKS) $::env(BACKEND_GATE_SPAN) $::env(BACKEND_GATE_MASTER) \
    $::env(BACKEND_FENCED_GATE_SINKS)

# Build the scan enable tree once the gates are cloned, since the copies
# are among its loads
# Above the first level the nets get two to four loads each: with eight,
# one level-2 net spread over 72 by 69 um and its wire alone gave 0.36 ns
# of slew at every corner (runs/18-guided-eco.rst, runs/19-tree-balance.rst)
build_scan_enable_tree scan_en $::env(BACKEND_SCAN_ENABLE_FANOUTS) BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# The AXI divider register stays on the root gate's net, beside the clock pin
set divider [lindex [get_cells -filter "ref_name =~ SDFH*" u_clock_divider.*] 0]
if {$divider == ""} {
    error "cts: no divider register u_clock_divider.*"
}
set divider_clock [[sta::sta_to_db_inst $divider] findITerm CLK]
set core_root [$divider_clock getNet]
if {[$core_root getName] != "core_clk"} {
    error "cts: the divider register is clocked by [$core_root getName], not core_clk"
}

# Build the core tree, then the AXI tree with the tree builder
build_core_tree core_clk $::env(BACKEND_TREE_FANOUTS) $::env(BACKEND_CLOCK_BUFFER) $::env(BACKEND_ROOT_BUFFER) \
    [list [get_full_name $divider]] $::env(BACKEND_TREE_SPANS)
clock_tree_synthesis -clk_nets axi_clk -buf_list $::env(BACKEND_CLOCK_BUFFER) -root_buf $::env(BACKEND_CLOCK_BUFFER) \
    -repair_clock_nets -apply_ndr none {*}$::env(BACKEND_CTS_ARGS)

# Legalize the tree
global_connect
adopt_channel_cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Hold the tree in place through every later legalization. An ECO that
# legalized without this moved leaf buffers, and the core skew went from
# 55.9 to 110.1 ps (runs/16-signoff.rst).
set tree_cells [hold_clock_cells]

# Read the constraints again with propagated clocks and port budgets from the tree
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_insertion 4_cts_tree
save_stage 4_cts_tree

# Move the divider register down the core tree until the AXI flops arrive
# with the core flops, onto a buffer within 20 um of it. On the root gate
# they came about 100 ps early with the tree builder's tree, which left AXI
# to core hold misses that repair could not mend; a far buffer puts a long
# wire on a tree net.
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
        lassign [$inst getLocation] buffer_x buffer_y
        lassign [[$divider_clock getInst] getLocation] divider_x divider_y
        set near [expr {abs($buffer_x - $divider_x) + abs($buffer_y - $divider_y) <= 20 * [$block getDbUnitsPerMicron]}]
        if {$arrival != "" && $near && ($best == "" || abs($arrival - $target) < abs($best_arrival - $target))} {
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

# Stitch each chain again in the order of its flops' clock leaves
restitch_by_leaf 16 [file join $::env(BACKEND_REPORTS) chains.txt]
estimate_parasitics -placement

set insertion [report_insertion 4_cts_moved]
report_tree_levels 4_cts
puts "cts: tree $insertion"
if {[info exists ::env(BACKEND_TREE_ONLY)] && $::env(BACKEND_TREE_ONLY)} {
    save_stage 4_cts_moved
    exit
}

# Repair slew and fanout first. Each clock gate's enable now reaches all
# its copies, and one enable net drove 36 of them with 560 ps of slew.
repair_design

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
check_clock_cells_held $tree_cells cts

estimate_parasitics -placement
report_scan_enable_slew
set insertion [report_insertion 4_cts]
stage_summary 4_cts $insertion
save_stage 4_cts
