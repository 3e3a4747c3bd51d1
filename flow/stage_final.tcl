# Final stage
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

# The input stage comes from the make rule, which also stamps it: the
# fourth build of release 2.0 named 5_eco_power in the rule but loaded
# 5_eco_vt here, and lost the power stage's swaps (runs/27-release-2-0-power.rst)
load_stage $::env(BACKEND_ECO_INPUT)
set ::clock_tree_built 1
load_constraints
set reports $::env(BACKEND_REPORTS)
set results $::env(BACKEND_RESULTS)
set block [ord::get_db_block]
file mkdir $results

# Fill the rows and connect the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the router's markers of the last route (the report of the stage
# before, which is the route's before it when that stage routed nothing)
# again on the final database
set markers 0
set channel [open [file join $reports $::env(BACKEND_ECO_DRC_INPUT)] r]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel

# Give every instance and net a name that Verilog takes without an escape.
# write_verilog does not escape a name that starts with a digit, and the
# ECO rounds' delay cells were named after their stage (5_eco2_route_...),
# which stopped sign-off's Yosys read of the netlist (runs/18-guided-eco.rst).
set renamed 0
foreach inst [$block getInsts] {
    if {[regexp {^[0-9]} [$inst getName]]} {
        $inst rename eco_[$inst getName]
        incr renamed
    }
}
foreach net [$block getNets] {
    if {[regexp {^[0-9]} [$net getName]]} {
        $net rename eco_[$net getName]
        incr renamed
    }
}
puts "final: $renamed instances and nets renamed with the prefix eco_"

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage 6_final
write_def [file join $results 6_final.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [file join $results 6_final.v]
write_sdc [file join $results 6_final.sdc]

# Extract the routed parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $results 6_final.spef]

# Report area, utilization and the router's markers. The stage's timing is
# read one corner a session by 6_final_timing_check, with the parasitics
# ahead of the SDC: read here after the SDC and with both corners loaded,
# the port budgets counted from the unrouted mean arrival, and core_clk
# setup at SS read -11.5 ps for sign-off's +2.4 (runs/22-ndr-eco.rst).
# Pins over sign-off's slew limit on this extraction, named for the run
# record; sign-off's electrical check judges them on its own extraction.
# The SPEF is read back for each corner: read straight after
# extract_parasitics, without it, the slews of the fifth build of 2.0 put
# no pin over 320 ps where sign-off found eight (runs/28-release-2-0-slew.rst).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $results 6_final.spef]
}
set limit $::env(BACKEND_ECO_SLEW_LIMIT)
set over {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew != "" && $slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "final: %s at %.1f ps of slew" [lindex $entry 1] [lindex $entry 0]]
}
puts "summary: 6_final, [llength $over] pins over $limit ps of slew"

lassign [cell_area] cells macros utilization
puts [format "summary: 6_final, cell_area %.1f um2, utilization %.1f%%, router_violations %d" $cells $utilization $markers]
