# Clock sink arrivals at one corner

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CHECK_CORNER)

# Read the corner's cells and the register files, which have one view
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)

# Read the constraints as after the tree, without the OCV derates
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Read or estimate the parasitics
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "clock_tree: parasitics from $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {$::env(CHECK_CLOCK_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
    }
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement"
}

# Collect register clock pins, latches included, and every macro clock pin
set sinks {}
foreach pin [sta::find_register_clk_pins [all_clocks] "rise_fall" 1 1] {
    lappend sinks [list register $pin]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend sinks [list macro $pin]
            }
        }
    }
}

# Write one line a sink
set out [open $::env(CHECK_OUT) w]
puts $out "pin\tkind\tclocks\tnet\tarrival_ps"
foreach sink $sinks {
    lassign $sink kind pin
    set clocks [lsort [get_full_name [get_property $pin clocks]]]
    set net [get_nets -of_objects $pin]
    set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
    puts $out [join [list [get_full_name $pin] $kind [join $clocks ,] $net_name \
                         [get_property $pin arrival_max_rise]] "\t"]
}
close $out
puts "clock_tree: [llength $sinks] sinks written to $::env(CHECK_OUT)"
