# Spare cell stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the nets that the spare flops join
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [$block findNet core_clk]
if {$scan_enable == "NULL" || $core_clock == "NULL" || [$core_clock getFirstOutput] == "NULL"} {
    error "spares: no scan_en net or no driven core_clk net"
}

# Look up the masters of one cluster, widest first
set tie_master [$db findMaster $::env(SPARE_TIE)_ASAP7_75t_$::env(SPARE_FLAVOUR)]
if {$tie_master == "NULL"} {
    error "spares: no tie cell $::env(SPARE_TIE)"
}
set cluster_masters {}
foreach name [concat $::env(SPARE_TIE) $::env(SPARE_CELLS)] {
    set master [$db findMaster ${name}_ASAP7_75t_$::env(SPARE_FLAVOUR)]
    if {$master == "NULL"} {
        error "spares: no master ${name}_ASAP7_75t_$::env(SPARE_FLAVOUR)"
    }
    lappend cluster_masters [list [$master getWidth] $master [string tolower [regsub {x[0-9p]+$} $name {}]]]
}
set cluster_masters [lsort -integer -decreasing -index 0 $cluster_masters]

# Split the cluster into rows of about equal width
set row_count $::env(SPARE_CLUSTER_ROWS)
set cluster_rows [lrepeat $row_count {}]
set row_widths [lrepeat $row_count 0]
foreach entry $cluster_masters {
    set narrowest 0
    for {set index 1} {$index < $row_count} {incr index} {
        if {[lindex $row_widths $index] < [lindex $row_widths $narrowest]} {
            set narrowest $index
        }
    }
    lset cluster_rows $narrowest [concat [lindex $cluster_rows $narrowest] [list $entry]]
    lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $entry 0]}]
}

# Collect the keep-outs: macros with their halos, and the channel fences
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc hits_keep_out {x0 y0 x1 y1} {
    foreach box $::keep_outs {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 1
        }
    }
    return 0
}

# Sample the free logic area on a grid
set step [expr {round($::env(SPARE_SAMPLE_UM) * $dbu)}]
set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2}]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {$x - $half_width >= [$core xMin] && $x + $half_width <= [$core xMax]
                && ![hits_keep_out [expr {$x - $half_width}] [expr {$y - $step / 2}] [expr {$x + $half_width}] [expr {$y + $step / 2}]]} {
            lappend samples [list $x $y]
        }
    }
}

# Spread the cluster centres over the samples by k-means, starting from
# samples evenly spaced in row order, so that the result is repeatable
set cluster_count $::env(SPARE_CLUSTERS)
set centres {}
for {set index 0} {$index < $cluster_count} {incr index} {
    lappend centres [lindex $samples [expr {int(($index + 0.5) * [llength $samples] / $cluster_count)}]]
}
for {set iteration 0} {$iteration < 40} {incr iteration} {
    set sums [lrepeat $cluster_count {0 0 0}]
    foreach sample $samples {
        lassign $sample x y
        set nearest 0
        set best Inf
        set index 0
        foreach centre $centres {
            set distance [expr {double($x - [lindex $centre 0]) ** 2 + double($y - [lindex $centre 1]) ** 2}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        lassign [lindex $sums $nearest] sum_x sum_y count
        lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
        lassign $sum sum_x sum_y count
        if {$count} {
            set centre [list [expr {round(double($sum_x) / $count)}] [expr {round(double($sum_y) / $count)}]]
        }
        lappend moved $centre
    }
    if {$moved == $centres} {
        break
    }
    set centres $moved
}
puts "spares: [llength $samples] samples of the logic area, centres settled after $iteration iterations"

# Index the rows by their bottom edge and the fixed cells by row
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_levels 1] - [lindex $row_levels 0]}]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
    for {set y $y0} {$y < $y1} {incr y $::row_height} {
        dict lappend ::occupied $y [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Return the site-aligned x nearest to want where width fits on the row
# level, or "" if none does
proc nearest_free_x {level want width} {
    set best ""
    set top [expr {$level + $::row_height}]
    foreach segment [dict get $::rows $level] {
        lassign $segment left right site orient
        set x [expr {$left + max(0, min(($want - $left) / $site, ($right - $width - $left) / $site)) * $site}]
        for {set try 0} {$try < 2 * ($right - $left) / $site} {incr try} {
            set offset [expr {($try + 1) / 2 * ($try % 2 ? -1 : 1) * $site}]
            if {abs($offset) > $::search} {
                break
            }
            set start [expr {$x + $offset}]
            if {$start < $left || $start + $width > $right} {
                continue
            }
            if {$best != "" && abs($start - $want) >= abs([lindex $best 0] - $want)} {
                break
            }
            set clear [expr {![hits_keep_out $start $level [expr {$start + $width}] $top]}]
            if {$clear && [dict exists $::occupied $level]} {
                foreach span [dict get $::occupied $level] {
                    if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                set best [list $start $orient]
                break
            }
        }
    }
    return $best
}

# Place the clusters at the free rows nearest their centres
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] == "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
set search [expr {round($::env(SPARE_SEARCH_UM) * $dbu)}]
set report [open [file join $::env(FLOW_REPORTS) 2_spares.txt] w]
puts $report "# cluster x y (um, centre of the cluster) cells"
set cell_count 0
set area 0
set kinds [dict create]
set cluster 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
    lassign $centre centre_x centre_y

    # Find the band of rows nearest the centre in which every row fits
    set best ""
    foreach level $row_levels {
        if {abs($level - $centre_y) > $search} {
            continue
        }
        set band {}
        set cost [expr {abs($level + $row_count * $row_height / 2 - $centre_y)}]
        for {set index 0} {$index < $row_count} {incr index} {
            set band_level [expr {$level + $index * $row_height}]
            set width [lindex $row_widths $index]
            if {![dict exists $rows $band_level]} {
                set band ""
                break
            }
            set place [nearest_free_x $band_level [expr {$centre_x - $width / 2}] $width]
            if {$place == ""} {
                set band ""
                break
            }
            set cost [expr {$cost + abs([lindex $place 0] + $width / 2 - $centre_x)}]
            lappend band [list $band_level {*}$place]
        }
        if {$band != "" && ($best == "" || $cost < [lindex $best 0])} {
            set best [list $cost $band]
        }
    }
    if {$best == ""} {
        error "spares: no free rows within $::env(SPARE_SEARCH_UM) um of cluster $cluster"
    }

    # Create the tie cell and the cells, tie every input, leave outputs open
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    set numbers [dict create]
    set cluster_cells 0
    set left Inf
    set right -Inf
    foreach row_cells $cluster_rows place [lindex $best 1] {
        lassign $place level x orient
        foreach entry $row_cells {
            lassign $entry width master kind
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
            $inst setOrient $orient
            $inst setLocation $x $level
            $inst setPlacementStatus FIRM
            if {$master == $tie_master} {
                [$inst findITerm $tie_pin] connect $tie_net
            } elseif {[$master isSequential]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SI] connect $tie_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect $core_clock
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            occupy $x $level [expr {$x + $width}] [expr {$level + $row_height}]
            set left [expr {min($left, $x)}]
            set right [expr {max($right, $x + $width)}]
            set x [expr {$x + $width}]
            dict incr kinds $kind
            incr cell_count
            incr cluster_cells
            set area [expr {$area + double($width) * $row_height / $dbu / $dbu}]
        }
    }
    set first_level [lindex $best 1 0 0]
    puts $report [format "%d %.3f %.3f %d" $cluster [expr {($left + $right) / 2.0 / $dbu}] \
        [expr {($first_level + $row_count * $row_height / 2.0) / $dbu}] $cluster_cells]
    incr cluster
}
close $report

# Connect the supplies of the new cells
global_connect

# Keep the resizer off the gates and ties. A dont-touch cell takes no new
# connection, global_connect's included, so this comes last. The flops and
# the tie nets stay free, because the chain and clock tree stages move the
# flops' SI and CLK pins.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Report the spares against the standard-cell area
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set summary {}
dict for {kind count} $kinds {
    lappend summary "$count $kind"
}
puts "spares: [join $summary {, }]"
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $cluster $cell_count $area [expr {100.0 * $area / $cell_area}] $cell_area]
save_stage 2_spares
