# Timing ECO on the routed database: repair hold and setup on extracted
# parasitics, legalize only the new and resized cells, and route the design
# again. An incremental global route of the touched nets stopped with
# GRT-0116 (congestion) against the detailed wires, so every signal wire is
# taken off and the whole design is routed again (runs/13-routing-eco.rst).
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

# Parasitics from the routed wires, written to SPEF and read for each
# corner, as the final stage does. ASAP7 has one set of extraction rules.
# Annotated straight from extract_parasitics with two corners loaded, the
# routed database read 174.9 ps of setup slack where the SPEF gave -8.5.
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(BACKEND_REPORTS) $name.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
extract_routed 5_route
stage_summary 5_route

# Note every cell's master, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics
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

# Take every signal wire off and route the design again, as the global
# route stage does
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets taken off"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(BACKEND_CLOCK_LAYERS)
foreach {layer adjustment} $::env(BACKEND_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [route_and_count_overflow -congestion_report_file [file join $reports 5_eco_congestion.rpt] -verbose]
puts "eco: total overflow $overflow"
if {$overflow > 0} {
    error "eco: $overflow overflow, see [file join $reports 5_eco_congestion.rpt]"
}
repair_antennas
detailed_route -output_drc [file join $reports 5_eco_drc.rpt] -drc_report_iter_step 5 \
    -droute_end_iter $::env(BACKEND_ROUTE_ITERATIONS) -verbose 1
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
extract_routed 5_eco
stage_summary 5_eco [list eco_cells [llength $changed] router_violations $markers]
save_stage 5_eco
