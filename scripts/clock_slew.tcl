# Clock network slews at one corner and mode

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

# Record every clock path transition limit that the SDC sets
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
        foreach clock [get_clocks [lindex $args end]] {
            lappend ::limits [list [get_full_name $clock] $value]
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "clock_slew: parasitics from $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {$::env(CHECK_CLOCK_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
    }
    estimate_parasitics -placement
    puts "clock_slew: parasitics estimated from placement"
}

# Write the limits, then the worst slew of every pin in the clock network
set out [open $::env(CHECK_OUT) w]
foreach limit $limits {
    puts $out "limit\t[join $limit \t]"
}
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set clocks [lsort [get_full_name [get_property $pin clocks]]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $out "pin\t[get_full_name $pin]\t[join $clocks ,]\t$slew"
    incr pins
}
close $out
puts "clock_slew: [llength $limits] limits and $pins clock pins written to $::env(CHECK_OUT)"
