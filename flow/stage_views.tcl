# Hand-off views, one corner a session
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/view_sdc.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views: load exactly one corner, not $corner"
}
set views $::env(BACKEND_VIEWS)
set spef [file join $::env(BACKEND_RESULTS) 6_final.spef]
file mkdir $views

load_stage 6_final
puts "views: 6_final at $corner, parasitics from $spef"

# Drop the input drivers from the SDC. write_timing_model counts a port's
# driving cell into every arc, which the parent's own drivers then count again.
set channel [open $::env(FLOW_SDC) r]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
set view_sdc [file join $views func_without_drivers.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# Read the parasitics ahead of the SDC, so that the port budgets take the
# register nearest the routed mean arrival, as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the corner-free views once, under the functional SDC
if {$corner == [lindex $::env(BACKEND_VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers [file join $views sigatoka.lef]
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [file join $views sigatoka.v]
    write_view_sdc [file join $views sigatoka.sdc]
    puts "views: wrote sigatoka.lef, sigatoka.v and sigatoka.sdc"
}

# Write the model under the functional SDC, for its clock-tree arcs
set core_model [file join $views sigatoka_${corner}_core.lib]
write_timing_model -library_name sigatoka_$corner -cell_name sigatoka $core_model

# Write the model with axi_clk also defined on the clk port
read_sdc $::env(VIEWS_AXI_SDC)
set axi_model [file join $views sigatoka_${corner}_axi.lib]
write_timing_model -library_name sigatoka_$corner -cell_name sigatoka $axi_model

# Take the clk pin from the first model. With two clocks on the clk port,
# write_timing_model leaves out its min and max clock-tree arcs.
proc clk_pin_bounds {text path} {
    set start [string first "\n    pin(\"clk\") \{\n" $text]
    set end [string first "\n    \}\n" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        error "views: no clk pin in $path"
    }
    return [list [expr {$start + 1}] [expr {$end + 6}]]
}
set channel [open $core_model r]
set core_text [read $channel]
close $channel
set channel [open $axi_model r]
set axi_text [read $channel]
close $channel
lassign [clk_pin_bounds $core_text $core_model] core_start core_end
lassign [clk_pin_bounds $axi_text $axi_model] axi_start axi_end
set clk_pin [string range $core_text $core_start $core_end]
if {[string first "max_clock_tree_path" $clk_pin] < 0} {
    error "views: the clk pin of $core_model has no clock-tree arcs"
}
set merged [string replace $axi_text $axi_start $axi_end $clk_pin]

# Check the s_axi_* ports. Unused address, data and strobe bits and response
# bits tied low have no arc, and every other port must have one.
set timed 0
set untimed {}
foreach port [get_ports s_axi_*] {
    set name [get_full_name $port]
    set start [string first "\n    pin(\"$name\") \{\n" $merged]
    set end [string first "\n    \}\n" $merged [expr {$start + 1}]]
    if {$start >= 0 && [string first "related_pin : \"clk\"" [string range $merged $start $end]] >= 0} {
        incr timed
        continue
    }
    set masters {}
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach {iterator side} {out_edge_iterator to_pin in_edge_iterator from_pin} {
            set edges [$vertex $iterator]
            while {[$edges has_next]} {
                lappend masters [[[[[$edges next] $side] instance] cell] name]
            }
            $edges finish
        }
    }
    if {[llength [lsearch -all -inline -not -glob $masters TIE*]]} {
        error "views: $name has no arc but connects to [join $masters {, }]"
    }
    lappend untimed $name
}
puts "views: $timed s_axi_* ports have arcs to clk, [llength $untimed] are unused or tied"

# Write the Liberty view and a copy of the parasitics for this corner
set channel [open [file join $views sigatoka_$corner.lib] w]
puts -nonewline $channel $merged
close $channel
file delete $core_model $axi_model
file copy -force $spef [file join $views sigatoka_$corner.spef]
puts "views: wrote sigatoka_$corner.lib"
