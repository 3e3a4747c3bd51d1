# Timing ECO on the routed database, functional mode: repair slew and setup
# on the routed parasitics, buffer the scan outputs, and legalize with the
# clock tree and the registers held.
# flow/stage_eco_hold.tcl then repairs functional hold,
# flow/stage_eco_shift.tcl shift-mode hold, and routes again the nets that
# the three sessions changed, against the record of the routed design that
# this stage writes first.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

load_stage 5_route
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
write_netlist_record [file join $::env(BACKEND_REPORTS) 5_route_netlist.txt]

# Parasitics from the routed wires, written to SPEF and read for each
# corner, as the final stage does. ASAP7 has one set of extraction rules.
# Annotated straight from extract_parasitics with two corners loaded, the
# routed database read 174.9 ps of setup slack where the SPEF gave -8.5.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(BACKEND_REPORTS) 5_route.spef]

# Read the constraints after the parasitics, so that the port budgets take
# the register nearest the routed mean arrival, as sign-off does
read_routed_parasitics
set ::clock_tree_built 1
load_constraints
stage_summary 5_route
set before [instance_masters]

# Clock the register files later where their inputs miss setup. The read
# enable came from a late leaf (330 ps) into a register file at 275 ps and
# missed by 34.7 ps at SS (runs/17-closure.rst), while the read data had
# 650 ps to spare.
# The clock-tree targets (350 ps insertion, 80 ps skew at SS) bound the
# delay, with a 10 ps guard for the routes that follow.
set skew_cap [register_file_arrival_cap core_clk $::env(BACKEND_CORE_INSERTION_TARGET) $::env(BACKEND_CORE_SKEW_TARGET) 10]
set skew_cells [skew_register_files 25 80 $skew_cap]
puts "eco: $skew_cells delay cells ahead of register-file clock leaves"

# Give each scan output a buffer after its test_mode gate: sign-off wants a
# buffer at every port that switches
set port_buffer [[ord::get_db] findMaster $::env(BACKEND_PORT_BUFFER)]
for {set index 0} {$index < 16} {incr index} {
    set gate [$block findInst scan_out_gate_$index]
    set out_net [[$gate findITerm Y] getNet]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm Y] disconnect
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}
puts "eco: 16 scan_out buffers added"

# scan_en is held at 0 by the functional SDC, and the resizer leaves a net
# under case analysis alone, so that the cloned clock gates' SE pins were
# left at 1.5 ns of slew. Free it for the repairs.
unset_case_analysis [get_ports scan_en]

# Repair slew on placement estimates: on the routed parasitics the resizer
# could not buffer the clock-gate enable nets (RSZ-0075, makeBufferedNet
# failed), and sign-off then read 0.44 ns of slew at 129 pins at SS. The
# design is routed again anyway, and with no margin sign-off read up to
# 0.40 ns at 82 pins on the new routes (runs/17-closure.rst).
estimate_parasitics -placement
repair_design -slew_margin 20
if {$::env(BACKEND_ECO_SETUP)} {
    repair_timing -setup -setup_margin $::env(BACKEND_ECO_SETUP_MARGIN)
}

set changed [legalize_changed $before]
puts "eco: $changed cells added or resized in functional mode"
stage_summary 5_eco [list eco_cells $changed]
save_stage 5_eco
