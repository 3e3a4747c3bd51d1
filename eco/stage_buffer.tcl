# ECO buffering of the new nets
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_round_procs.tcl
source $::env(ECO_DIR)/eco_procs.tcl

load_stage 7_cones
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BACKEND_REPORTS)
set record [file join $reports 7_cones_before.txt]
set ::clock_tree_built 1
load_constraints
set before [instance_masters]

# Repair slew, capacitance and fanout on the new and changed nets alone,
# estimated from the placement; every other cell and net is held. The
# cones arrive without the buffers that release 1.0's repair gave their
# drivers (a clock-gate enable drives every copy of its gate).
hold_unchanged $record
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
release_unchanged

# Place the buffers with every other cell held
set changed [legalize_new_cells $before]
puts "eco: $changed cells added or resized for slew, capacitance and fanout"

# List the nets to route: every net new or changed since release 1.0
write_changed_nets $record [file join $reports 7_buffer_nets.txt]
save_stage 7_buffer
