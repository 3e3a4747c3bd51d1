# Sigatoka power layout summary

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Write the bump list of this database
source [file join [file dirname [info script]] bumps.tcl]

# Write the die and the macro outlines
set die [$block getDieArea]
set out [open [file join $reports macros.txt] w]
puts $out "odb $::env(POWER_ODB)"
puts $out "dbu $dbu"
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr { double([$die xMin]) / $dbu }] [expr { double([$die yMin]) / $dbu }] \
  [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  incr macros
}
close $out

# Collect the straps and vias of each supply net by layer
set out [open [file join $reports grid.txt] w]
foreach net_name {VDD VSS} {
  array unset centres
  array unset widths
  array unset vias
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if { ![info exists vias($pair)] } {
          set vias($pair) 0
        }
        incr vias($pair)
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr { [$box getDX] < [$box getDY] ? [$box getDX] : [$box getDY] }]
      if { [$box getDX] < [$box getDY] } {
        set direction vertical
        set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } else {
        set direction horizontal
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend widths($layer,$direction) $width
      lappend centres($layer,$direction) $centre
    }
  }
  foreach key [lsort [array names widths]] {
    lassign [split $key ,] layer direction
    set unique [lsort -integer -unique $centres($key)]
    puts $out [format "strap %s %s %s %s %s" $net_name $layer $direction \
      [join [lsort -integer -unique $widths($key)] ,] [join $unique ,]]
  }
  foreach pair [lsort [array names vias]] {
    puts $out "via $net_name $pair $vias($pair)"
  }
}
close $out
puts "power_layout: dbu $dbu, $macros macros, [llength $bump_sites] bumps, written to $reports"
