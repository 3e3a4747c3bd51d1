# Nets of release 2.0's near-critical paths, in one mode at one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

set corner $::env(CORNERS)
set check $::env(ECO_CRITICAL_CHECK)
set mode $::env(ECO_CRITICAL_MODE)
if {[llength $corner] != 1} {
    error "critical_nets: load exactly one corner, not $corner"
}

# Time release 2.0's final database on its own parasitics, with the
# parasitics ahead of the SDC as sign-off reads them
load_stage 6_final
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_CRITICAL_SDC)
if {$mode == "shift"} {
    open_clock_gates_for_shift
}

# Write the nets of every path within the slack bound
set delay [expr {$check == "setup" ? "max" : "min"}]
set report $::env(ECO_CRITICAL_NETS).rpt
report_checks -path_delay $delay -corner $corner -slack_max $::env(ECO_CRITICAL_SLACK) -group_path_count 100000 \
    -endpoint_path_count 1 -fields {net} -digits 1 > $report
set channel [open $report r]
set names [dict create]
set paths 0
while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint:} $line]} {
        incr paths
    } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
        dict set names [string map {\\ {}} $name] 1
    }
}
close $channel
if {!$paths} {
    error "critical_nets: no $check path within $::env(ECO_CRITICAL_SLACK) ps in $report"
}
set channel [open $::env(ECO_CRITICAL_NETS) w]
puts $channel "# Nets of the $paths $check paths of $mode mode within $::env(ECO_CRITICAL_SLACK) ps at $corner of release 2.0, written by eco/critical_nets.tcl"
foreach name [lsort [dict keys $names]] {
    puts $channel $name
}
close $channel
puts "critical_nets: [dict size $names] nets on $paths $check paths of $mode mode within $::env(ECO_CRITICAL_SLACK) ps at $corner"
