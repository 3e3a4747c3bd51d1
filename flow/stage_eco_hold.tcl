# Timing ECO on the routed database, functional hold, with both corners
# loaded so that the repair keeps setup at the slow corner. A session of the
# fast corner alone put delay chains on register-file address paths and
# left -188.3 ps of setup at SS (runs/16-signoff.rst). With both corners,
# the divided AXI clock takes the slow latency at the fast corner too and
# shows a hold miss on scan_in[3] into the AXI chain that sign-off, a corner
# at a time, does not see (runs/13-routing-eco.rst); the repair cannot
# break setup to mend it.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

load_stage 5_eco
read_routed_parasitics
set ::clock_tree_built 1
load_constraints
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set before [instance_masters]

# The register files' inputs get more hold margin: after the new route,
# sign-off read up to -32.6 ps of hold at their wdata_in pins (394
# endpoints at FF) where this session had left +8 ps. The margin is
# set as hold uncertainty on their clock pins, so that only checks at the
# macros see it.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] -filter "is_clock"]
if {![llength $macro_clock_pins]} {
    error "eco: no register-file clock pins"
}
set_clock_uncertainty -hold [expr {10 + $::env(BACKEND_ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins
puts "eco: [llength $macro_clock_pins] register-file clock pins with $::env(BACKEND_ECO_MACRO_HOLD_MARGIN) ps more hold margin"

# Keep 10 ps of setup: with none the repair left -1.3 ps at SS, one
# endpoint, where the ECO before it had met setup (runs/17-closure.rst)
# Repair the other inputs to the full margin with the scan inputs left out,
# then the scan inputs to their own margin. Shift paths mostly join flops of
# one leaf, and the full margin put hold cells on thousands of them that met
# hold without (runs/25-cell-census.rst).
set scan_pins [get_pins */SI]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_false_path -hold -to $scan_pins
repair_timing -hold -hold_margin $::env(BACKEND_ECO_HOLD_MARGIN) -setup_margin 10
unset_path_exceptions -hold -to $scan_pins
repair_timing -hold -hold_margin $::env(BACKEND_ECO_SCAN_HOLD_MARGIN) -setup_margin 10
set_dont_use $::env(DONT_USE_CELLS)
puts "eco: [llength $scan_pins] scan inputs repaired to $::env(BACKEND_ECO_SCAN_HOLD_MARGIN) ps, the rest to $::env(BACKEND_ECO_HOLD_MARGIN) ps"
# Give the scan inputs' first flops a wider margin. Their paths are short
# and end on one flop each, and after the design was routed again sign-off
# read -13.6 ps at SI pins where this session had left +8 ps
# (runs/17-closure.rst).
# Collect the endpoints first, since each search frees the last one's paths.
set scan_in_ends {}
foreach port [get_ports scan_in*] {
    foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 4 -endpoint_path_count 1] {
        lappend scan_in_ends [[sta::sta_to_db_pin [get_property $path_end endpoint]] getName]
    }
}
set scan_in_delays 0
foreach endpoint [lsort -unique $scan_in_ends] {
    incr scan_in_delays [delay_data_pin_for_hold $endpoint $::env(BACKEND_ECO_SCAN_IN_HOLD_MARGIN) scan_in_hold_delay]
}
puts "eco: $scan_in_delays delay cells ahead of the scan inputs' first flops"

set placed [place_hold_cells_at_loads $before]
puts "eco: $placed hold buffers moved onto their loads"
set changed [legalize_changed $before]
puts "eco: $changed cells added or resized for functional hold"
foreach clock {core_clk axi_clk} {
    lassign [clock_slack $clock fast min] wns tns
    puts [format "summary: 5_eco_hold, %s_hold_fast %.1f/%.1f" $clock $wns $tns]
}
save_stage 5_eco_hold
