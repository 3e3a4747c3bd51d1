# SDC views in a fixed order

# Write the SDC of the loaded design to path, with each macro derate once and
# in sorted order. write_sdc gives one derate line for each loaded copy of a
# macro's library, in an order that changes from session to session, and the
# sign-off compares the committed views word for word.
proc write_view_sdc {path} {
    write_sdc $path.raw
    set channel [open $path.raw r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel

    set derates {}
    set first -1
    set kept {}
    foreach line $lines {
        if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
            if {$first < 0} {
                set first [llength $kept]
            }
            lappend derates $line
        } else {
            lappend kept $line
        }
    }
    if {$first >= 0} {
        set kept [linsert $kept $first {*}[lsort -unique $derates]]
    }

    set channel [open $path w]
    puts $channel [join $kept "\n"]
    close $channel
    file delete $path.raw
    puts "views: [llength $derates] macro derate lines written as [llength [lsort -unique $derates]]"
}
