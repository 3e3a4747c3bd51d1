# Nets of release 1.0's near-critical paths
source $::env(FLOW_DIR)/load.tcl

# Time release 1.0's final database at SS on its own parasitics, with the
# parasitics ahead of the SDC as sign-off reads them
load_stage 6_final
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Write the nets of every setup path within the slack bound
set report $::env(ECO_CRITICAL_NETS).rpt
report_checks -path_delay max -corner slow -slack_max $::env(ECO_CRITICAL_SLACK) -group_path_count 5000 \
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
    error "critical_nets: no path within $::env(ECO_CRITICAL_SLACK) ps in $report"
}
set channel [open $::env(ECO_CRITICAL_NETS) w]
puts $channel "# Nets of the $paths setup paths within $::env(ECO_CRITICAL_SLACK) ps at SS of release 1.0, written by eco/critical_nets.tcl"
foreach name [lsort [dict keys $names]] {
    puts $channel $name
}
close $channel
puts "critical_nets: [dict size $names] nets on $paths paths within $::env(ECO_CRITICAL_SLACK) ps"
