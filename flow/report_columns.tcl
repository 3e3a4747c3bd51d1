# M6 use over the macro columns
source $::env(FLOW_DIR)/load.tcl

load_stage 5_grt
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pitch [[[$block getTech] findLayer M6] getPitch]

# Find the columns of register files
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] west south east north
        dict set columns $key [list $west [expr {min($south, [$box yMin])}] $east [expr {max($north, [$box yMax])}]]
    } else {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Count a net as crossing a column when its M6 guides within the column's
# height reach from the west edge to the east edge. Guides are one box a
# gcell, so the extent of all of them is taken.
set crossings [dict create]
set checked 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set extents [dict create]
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] != "M6"} {
            continue
        }
        set box [$guide getBox]
        set guide_west [$box xMin]
        set guide_east [$box xMax]
        set guide_south [$box yMin]
        set guide_north [$box yMax]
        dict for {key column} $columns {
            lassign $column west south east north
            if {$guide_north > $south && $guide_south < $north} {
                if {[dict exists $extents $key]} {
                    lassign [dict get $extents $key] low high
                    dict set extents $key [list [expr {min($low, $guide_west)}] [expr {max($high, $guide_east)}]]
                } else {
                    dict set extents $key [list $guide_west $guide_east]
                }
            }
        }
    }
    dict for {key extent} $extents {
        lassign [dict get $columns $key] west south east north
        lassign $extent low high
        if {$low <= $west && $high >= $east} {
            dict incr crossings $key
        }
    }
    incr checked
    if {$checked % 10000 == 0} {
        puts "columns: $checked nets read"
    }
}

# Write the table
set channel [open [file join $::env(BACKEND_REPORTS) 5_grt_m6_columns.txt] w]
puts $channel [format "%-10s %-10s %10s %10s %8s" "x (um)" "height" crossings tracks use]
foreach key [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $key] west south east north
    set count [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
    set tracks [expr {($north - $south) / $pitch}]
    set line [format "%-10.3f %-10.3f %10d %10d %7.1f%%" [expr {$west / $units}] [expr {($north - $south) / $units}] \
        $count $tracks [expr {100.0 * $count / $tracks}]]
    puts $channel $line
    puts "columns: $line"
}
close $channel
