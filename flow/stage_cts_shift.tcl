# Clock tree stage, shift mode
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
open_clock_gates_for_shift
set block [ord::get_db_block]

# In shift mode the AXI registers take scan_clk through the divider's
# bypass, and so skip the core tree down to the divider register and its
# clock-to-output delay. They came about 150 ps ahead of the core
# registers, which left AXI-to-core hold misses (612 endpoints) and the
# s_axi_rdata output hold misses (runs/16-signoff.rst). Delay the bypass
# input until both domains arrive together.
set axi_root [$block findNet axi_clk]
set axi_mux [[$axi_root getFirstOutput] getInst]
set bypass ""
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending] && $bypass == ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getInst] == $axi_mux} {
            set bypass $iterm
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
if {$bypass == ""} {
    error "cts_shift: scan_clk does not reach the AXI clock mux [$axi_mux getName] through buffers"
}
set axi_pins [tree_sink_pins axi_clk]
set core_pins [tree_sink_pins core_clk]
puts "cts_shift: [llength $axi_pins] AXI and [llength $core_pins] core clock pins, bypass at [$bypass getName]"

# Add delay cells one at a time, the largest that the gap still takes
set before [instance_masters]
estimate_parasitics -placement
set added 0
while {1} {
    set core_arrival [mean_pin_arrival $core_pins]
    set axi_arrival [mean_pin_arrival $axi_pins]
    set gap [expr {$core_arrival - $axi_arrival}]
    puts [format "cts_shift: core at %.1f ps, AXI at %.1f ps, gap %.1f ps, %d delay cells" \
        $core_arrival $axi_arrival $gap $added]
    if {$gap < 12 || $added >= 12} {
        break
    }
    insert_clock_delay $bypass [delay_cell_for $gap] scan_clock_axi_delay_$added
    incr added
    estimate_parasitics -placement
}

# Legalize the delay cells with the rest of the tree held
set held [hold_clock_cells $before]
global_connect
adopt_channel_cells
detailed_placement
check_placement -verbose
check_clock_cells_held $held cts_shift
hold_clock_cells
estimate_parasitics -placement
puts [format "cts_shift: after legalization core at %.1f ps, AXI at %.1f ps, %d delay cells" \
    [mean_pin_arrival $core_pins] [mean_pin_arrival $axi_pins] $added]

save_stage 4_cts_shift
