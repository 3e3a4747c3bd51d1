# Timing ECO on the routed database, shift mode: repair hold with the shift
# SDC, legalize the changes, then route again the nets that the ECO stages
# changed since the routed design (5_route_netlist.txt, written by
# flow/stage_eco.tcl). The other nets keep their guides and wires.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

load_stage 5_eco_hold
source $::env(PLATFORM_DIR)/setRC.tcl
read_routed_parasitics
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SHIFT_SDC)
open_clock_gates_for_shift
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BACKEND_REPORTS)
set block [ord::get_db_block]
set before [instance_masters]

# Delay the resets into their synchronizers' first stages. In shift mode
# the reset inputs count from the mean arrival with no minimum delay, and
# the synchronizers stand deep in the tree: 5_eco_hold read -58.8 ps of
# shift hold at u_axi_reset and -52.7 ps at u_core_reset. In functional mode
# these inputs are bounded by a 1,000 ps maximum delay only.
foreach pin_name {u_core_reset.meta_n$_DFF_P_/D u_axi_reset.meta_n$_DFF_P_/D} {
    set added [delay_data_pin_for_hold $pin_name $::env(BACKEND_ECO_HOLD_MARGIN) reset_hold_delay]
    puts "eco: $added delay cells ahead of $pin_name"
}

# Delay the outputs that miss hold in shift mode ahead of their port
# buffers. Sign-off read -9.0 ps of output hold at FF on s_axi_rdata
# (runs/17-closure.rst); these outputs have 1,100 ps of the AXI period
# outside their 900 ps budget in functional mode.
set delayed_outputs 0
foreach port [get_ports -filter "direction == output" *] {
    set worst [find_timing_paths -to $port -path_delay min -sort_by_slack -group_path_count 1]
    if {![llength $worst] || [get_property [lindex $worst 0] slack] >= $::env(BACKEND_ECO_HOLD_MARGIN)} {
        continue
    }
    set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: output [get_full_name $port] has no port buffer"
    }
    set input_pin [[$driver getInst] findITerm A]
    incr delayed_outputs [delay_data_pin_for_hold [$input_pin getName] $::env(BACKEND_ECO_HOLD_MARGIN) output_hold_delay $port]
}
puts "eco: $delayed_outputs delay cells ahead of output port buffers"

# Delay the data inputs that miss hold in shift mode behind their port
# buffers, on the worst path's first pin. In shift mode the AXI registers
# reach scan_clk through the divider bypass and arrive after the core
# register that the input budgets refer to: sign-off read -19.3 ps of shift
# hold at SS from s_axi_bready (runs/19-tree-balance.rst), where this
# session read -11.8. In functional mode those inputs have 1,100 ps of the
# AXI period outside their 900 ps budget, and the resets are bounded by
# maximum delays of 1,000 and 2,000 ps only: axi_rst_n also reaches
# u_axi_registers.axi_reset_seen, where run 20's flow timing read -1.9 ps
# of shift hold at FF after the second round (runs/20-read-enable.rst).
# The other core inputs are left alone: this session does not see their
# functional setup, and a trial of this loop on every input reached
# mc_drs_data, whose budget is 500 ps.
set delayed_inputs 0
foreach port [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {rst_n axi_rst_n}]] {
    set name [get_full_name $port]
    set worst [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1]
    if {![llength $worst] || [get_property [lindex $worst 0] slack] >= $::env(BACKEND_ECO_HOLD_MARGIN)} {
        continue
    }
    set endpoint [get_property [lindex $worst 0] endpoint]
    # The first pin after the port buffer's output on the worst path: the
    # points run port, buffer input, buffer output, load pin, and on
    set points [get_property [lindex $worst 0] points]
    if {[llength $points] < 4} {
        error "eco: input $name has no port buffer on its hold path"
    }
    set buffer_out [get_property [lindex $points 2] pin]
    if {[get_property $buffer_out direction] != "output"} {
        error "eco: input $name has no port buffer at [get_full_name $buffer_out]"
    }
    set first [get_full_name [get_property [lindex $points 3] pin]]
    incr delayed_inputs [delay_data_pin_for_hold $first $::env(BACKEND_ECO_HOLD_MARGIN) input_hold_delay $endpoint]
    puts "eco: input $name delayed at $first for [get_full_name $endpoint]"
}
puts "eco: $delayed_inputs delay cells behind input port buffers"

# Shift-mode hold repair is off by default. Run with it, it put chains of
# up to nine HB4 delay cells on AXI-to-core paths, and the functional setup
# slack at SS fell to -779 ps, since a session with the shift SDC does not
# see functional setup (runs/15-shift-hold.rst).
if {$::env(BACKEND_ECO_SHIFT_HOLD)} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(BACKEND_ECO_HOLD_MARGIN)
    set_dont_use $::env(DONT_USE_CELLS)
}
set changed [legalize_changed $before]
puts "eco: $changed cells added or resized in shift mode"

# Route the changed nets again with the global route stage's layers and
# adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(BACKEND_CLOCK_LAYERS)
foreach {layer adjustment} $::env(BACKEND_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set rerouted [route_changed_nets [file join $reports 5_route_netlist.txt] [file join $reports 5_eco_congestion.rpt]]
puts "eco: $rerouted nets routed again"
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
save_stage 5_eco_shift
