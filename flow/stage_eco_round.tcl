# Further timing ECO round on a routed stage (BACKEND_ECO_INPUT): functional
# slew and setup at the slow corner alone, saved as BACKEND_ECO_OUTPUT;
# flow/stage_eco_round_route.tcl then repairs hold and routes again the
# nets that the round changed. The first round repaired on the parasitics
# of 5_route, where each net that it changed kept its old wire's figures;
# routed, those nets left -12.2 ps of setup at SS, -24.6 ps of hold at FF
# and 0.47 ns of slew (runs/18-guided-eco.rst). A round extracts the routed
# design and repairs on its own parasitics. A session with both corners
# loaded gives the divided AXI clock the slow latency at the fast corner,
# and setup repair stopped there with a segmentation fault on the scan
# input's path into the AXI registers (runs/17-closure.rst).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl

set input $::env(BACKEND_ECO_INPUT)
load_stage $input
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BACKEND_REPORTS)
write_netlist_record [file join $reports ${input}_netlist.txt]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $reports $input.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
load_constraints
set before [instance_masters]

# scan_en is held by case analysis; free it so that the repair sees its tree
unset_case_analysis [get_ports scan_en]

# Slew on the routed parasitics first, while every net still has its
# extracted figures
set output $::env(BACKEND_ECO_OUTPUT)
lassign [repair_routed_slew $::env(BACKEND_ECO_ROUND_ROUTED_SLEW) $::env(BACKEND_ECO_SLEW_BUFFER) ${output}_slew] sized buffered
puts "eco_round: $sized drivers sized and $buffered buffers added for routed slew"
repair_design -slew_margin $::env(BACKEND_ECO_ROUND_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(BACKEND_ECO_ROUND_SETUP_MARGIN)

# Clock gates whose enables the repair left under its margin take their
# clock later, within the clock-tree targets
set arrival_cap [register_file_arrival_cap core_clk $::env(BACKEND_CORE_INSERTION_TARGET) $::env(BACKEND_CORE_SKEW_TARGET) 10]
set gate_cells [skew_clock_gates $::env(BACKEND_ECO_ROUND_SETUP_MARGIN) $::env(BACKEND_ECO_GATE_SKEW) $arrival_cap 30 ${output}_gate_skew]
puts "eco_round: $gate_cells delay cells ahead of clock gates"

# Clock pins far from their gate copy
set clock_buffers [repair_clock_pin_slew $::env(BACKEND_ECO_CLOCK_PIN_SLEW) 20 $::env(BACKEND_ECO_CLOCK_PIN_BUFFER) ${output}_clock_pin]
puts "eco_round: $clock_buffers clock buffers for clock-pin slew"

set changed [legalize_new_cells $before]
puts "eco_round: $changed cells added or resized for slew and setup"
save_stage $output
