# Sigatoka floorplan
#
# Reads:
#   ::env(DIE_AREA), ::env(CORE_AREA)  optional fixed outline; otherwise
#                                      scripts/outline.py sizes it from the netlist
#   ::env(PLACE_SITE)                  row site (asap7sc7p5t)
#   ::env(MAKE_TRACKS)                 the platform's track script
#   ::env(PYTHON_EXE)                  optional Python for outline.py

set project_root [file normalize [file join [file dirname [info script]] ..]]

# Sum the standard-cell area of the netlist
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts "floorplan: standard-cell area [format %.1f $cell_area] um2"

# Size the outline unless it is given
if { [info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)] } {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
  puts "floorplan: outline from DIE_AREA and CORE_AREA"
} else {
  set python python3
  if { [info exists ::env(PYTHON_EXE)] } {
    set python $::env(PYTHON_EXE)
  }
  set outline [exec $python [file join $project_root scripts outline.py] $cell_area]
  puts $outline
  if { ![regexp -line {^DIE_AREA = (.*)$} $outline -> die_area] ||
       ![regexp -line {^CORE_AREA = (.*)$} $outline -> core_area] } {
    error "floorplan: outline.py printed no outline"
  }
}

# Make the rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set rows [llength [$block getRows]]
puts "floorplan: die {$die_area} core {$core_area}, $rows rows"
