# Stage timing against the stage before
# Usage: tclsh timing_compare.tcl STAGE BEFORE AFTER ?CHECKS?
# CHECKS limits the gate to some checks (setup, hold); the others are
# printed as "shown" only. Default: both.
lassign $argv stage before_path after_path checks
if {$checks == ""} {
    set checks {setup hold}
}

proc read_figures {path} {
    if {![file exists $path]} {
        error "timing_compare: no $path"
    }
    set figures [dict create]
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 5} {
            error "timing_compare: unparsed line in $path: $line"
        }
        lassign $line mode corner check slack failing
        dict set figures "$mode $corner $check" [list $slack $failing]
    }
    close $channel
    return $figures
}

set before [read_figures $before_path]
set after [read_figures $after_path]
set regressed 0
dict for {key figures} $before {
    if {![dict exists $after $key]} {
        error "timing_compare: $stage has no figure for $key"
    }
    lassign $figures old_slack old_failing
    lassign [dict get $after $key] new_slack new_failing
    set verdict ok
    if {[lsearch -exact $checks [lindex $key 2]] < 0} {
        set verdict shown
    } elseif {$old_slack >= 0 && $new_slack < 0} {
        # A class that was met must stay met
        set verdict REGRESSED
        incr regressed
    }
    puts [format "timing_compare: %-10s %-18s %8.1f ps (%d) -> %8.1f ps (%d) %s" $stage $key \
        $old_slack $old_failing $new_slack $new_failing $verdict]
}
if {$regressed} {
    puts "timing_compare: FAIL $stage lost $regressed met classes"
    exit 1
}
puts "timing_compare: PASS $stage"
