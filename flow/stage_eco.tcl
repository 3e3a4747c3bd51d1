# Timing ECO on the routed database: repair hold and setup on extracted
# parasitics, legalize only the new and resized cells, and route again the
# nets that they touch
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage 5_route
set ::clock_tree_built 1
load_constraints
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BACKEND_REPORTS)
set block [ord::get_db_block]

if {![grt::have_routes]} {
    error "eco: 5_route holds no global route"
}

# Parasitics from the routed wires. ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
extract_routed
stage_summary 5_route

# Note every cell's master and place, so that only changed cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(BACKEND_ECO_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(BACKEND_ECO_SETUP_MARGIN)

# Find the new and resized cells
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}
puts "eco: [llength $changed] cells added or resized"

# Legalize with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
adopt_channel_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a changed cell, then route those nets again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
if {[dict size $nets]} {
    detailed_route -output_drc [file join $reports 5_eco_drc.rpt] -drc_report_iter_step 5 \
        -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1
} else {
    file copy -force [file join $reports 5_route_drc.rpt] [file join $reports 5_eco_drc.rpt]
}
set markers 0
set channel [open [file join $reports 5_eco_drc.rpt] r]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "eco: $markers violations left"

# Report on parasitics from the new wires
extract_routed
stage_summary 5_eco [list eco_cells [llength $changed] eco_nets [dict size $nets]]
save_stage 5_eco
