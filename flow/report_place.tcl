# Placement timing report
source $::env(FLOW_DIR)/load.tcl

load_stage 3_place
load_constraints
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
set summary [open [file join $reports 3_place_summary.txt] w]

proc summary_line {channel text} {
    puts $channel $text
    puts $text
}

# Count the cells on a path's data arc, a launching register aside
proc logic_depth {path_end} {
    set points [get_property $path_end points]
    set depth [expr {[get_property [get_property [lindex $points 0] pin] is_port] ? 0 : -1}]
    foreach point $points {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] == "output"} {
            incr depth
        }
    }
    return [expr {max($depth, 0)}]
}

# WNS and TNS per clock at the slow corner
summary_line $summary "Placement timing at the slow corner, estimated placement parasitics"
summary_line $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {core_clk axi_clk} {
    set worst [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 1]
    if {![llength $worst]} {
        error "report: no path in group $clock"
    }
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group $clock -corner slow -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set tns 0.0
    foreach path_end $failing {
        set tns [expr {$tns + [get_property $path_end slack]}]
    }
    summary_line $summary [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns [llength $failing]]
}

# Ten worst paths of the two clocks
# Scan inputs are left out, because SI shares its net with D until the chains are stitched.
summary_line $summary ""
summary_line $summary [format "%-8s %-10s %5s  %s" "slack" "group" "depth" "start -> end"]
# Take each path's figures at once, because the next search frees its path ends
set worst_paths {}
foreach clock {core_clk axi_clk} {
    foreach path_end [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 40 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path_end endpoint]]
        if {[string match */SI $end]} {
            continue
        }
        lappend worst_paths [list [get_property $path_end slack] $clock [logic_depth $path_end] \
            [get_full_name [get_property $path_end startpoint]] $end]
    }
}
foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 9] {
    lassign $entry slack clock depth start end
    summary_line $summary [format "%-8.1f %-10s %5d  %s -> %s" $slack $clock $depth $start $end]
}
close $summary

# Full reports
report_checks -corner slow -path_delay max -path_group {core_clk axi_clk} -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > [file join $reports 3_place_timing.rpt]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > [file join $reports 3_place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 3_place_electrical.rpt]
check_setup -verbose > [file join $reports 3_place_check_setup.rpt]
puts "report: wrote [file join $reports 3_place_timing.rpt]"
