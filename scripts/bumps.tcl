# Sigatoka bump map and feed points
#
# Reads:
#   ::env(REPORTS_DIR)  folder for bumps.txt, power_sources.toml and the
#                       PSM source files VDD.vsrc and VSS.vsrc
#   the M9 straps of VDD and VSS in the database
# Sets bump_sites (name net x y) and bump_sources(NET) (x y) for the caller.
#
# Run alone: openroad -exit with "read_db FLOORPLAN.odb; source scripts/bumps.tcl"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { double([$die xMin]) / $dbu }]
set die_bottom [expr { double([$die yMin]) / $dbu }]
set die_right [expr { double([$die xMax]) / $dbu }]
set die_top [expr { double([$die yMax]) / $dbu }]
set die_center_x [expr { ($die_left + $die_right) / 2 }]
set die_center_y [expr { ($die_bottom + $die_top) / 2 }]
set bump_pitch 50.0
set footprint 20.0
set half [expr { $footprint / 2 }]
set feed_step 2.0

# List site centres whose footprint lies wholly on the die, one site at
# the given phase from the die centre
proc bump_axis { center phase low high pitch half } {
  set sites {}
  set first [expr { $center + $phase - $pitch * floor(($center + $phase - $low) / $pitch) }]
  for { set site $first } { $site <= $high } { set site [expr { $site + $pitch }] } {
    if { $site - $half >= $low - 1e-6 && $site + $half <= $high + 1e-6 } {
      lappend sites $site
    }
  }
  return $sites
}
# Centre a column on the die, so that three columns fit across its 127 um
# and no point lies more than about 67 um from a bump of each net (80 um
# with two columns). Rows stand half a pitch off the centre, which gives
# four on its 190 um.
set columns [bump_axis $die_center_x 0.0 $die_left $die_right $bump_pitch $half]
set rows [bump_axis $die_center_y [expr { -$bump_pitch / 2 }] $die_bottom $die_top $bump_pitch $half]
if { [llength $columns] == 0 || [llength $rows] == 0 } {
  error "bumps: no bump footprint fits on the die"
}

# Collect the M9 straps of each supply net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps($net_name) [list \
        [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
  set bump_sources($net_name) {}
}

# Alternate the nets as a checkerboard, VDD at the south-west site
set bump_sites {}
set row_letters {A B C D E F G H}
for { set row 0 } { $row < [llength $rows] } { incr row } {
  for { set column 0 } { $column < [llength $columns] } { incr column } {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    set net_name [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
    set name "[lindex $row_letters $row][expr { $column + 1 }]"

    # Feed the bump's own straps that lie inside its footprint
    set points 0
    foreach strap $straps($net_name) {
      lassign $strap x0 y0 x1 y1
      if { $x0 < $x - $half || $x1 > $x + $half } {
        continue
      }
      set strap_x [expr { ($x0 + $x1) / 2 }]
      for { set feed_y [expr { $y - $half + $feed_step / 2 }] } { $feed_y < $y + $half } { set feed_y [expr { $feed_y + $feed_step }] } {
        if { $feed_y >= $y0 && $feed_y <= $y1 } {
          lappend bump_sources($net_name) [list $strap_x $feed_y [expr { $x1 - $x0 }]]
          incr points
        }
      }
    }
    if { $points == 0 } {
      error "bumps: bump $name ($net_name) covers no $net_name strap on M9"
    }
    lappend bump_sites [list $name $net_name $x $y $points]
  }
}

# Write the bump list, the TOML sources and the PSM source files
set reports $::env(REPORTS_DIR)
file mkdir $reports
set list_file [open [file join $reports bumps.txt] w]
puts $list_file [format "%-5s %-4s %9s %9s %7s" bump net x_um y_um points]
foreach site $bump_sites {
  puts $list_file [format "%-5s %-4s %9.3f %9.3f %7d" {*}$site]
}
close $list_file

set toml [open [file join $reports power_sources.toml] w]
puts $toml "# Written by scripts/bumps.tcl from the floorplan grid"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set voltage [expr { $net_name == "VDD" ? 0.70 : 0.0 }]
  set vsrc [open [file join $reports $net_name.vsrc] w]
  set entries {}
  foreach point $bump_sources($net_name) {
    lassign $point x y width
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    puts $vsrc [format "%.3f,%.3f,%.3f,%.2f" $x $y $width $voltage]
  }
  close $vsrc
  puts $toml "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $toml

puts "bumps: [llength $bump_sites] bumps on a [llength $columns] x [llength $rows] array, die centre ([format %.3f $die_center_x], [format %.3f $die_center_y])"
foreach site $bump_sites {
  puts [format "bumps: %-3s %-3s at (%8.3f, %8.3f), %d feed points" {*}$site]
}
