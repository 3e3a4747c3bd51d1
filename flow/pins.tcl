# Sigatoka pins
#
# Reads: the floorplan in the database and the footprint DEF (FOOTPRINT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

# Split the east and west edges
set west_split [format %.3f [expr { 0.30 * $die_height }]]
set east_split [format %.3f [expr { 0.40 * $die_height }]]
set top [format %.3f $die_height]

# Place every signal pin where the footprint has it. The footprint is the
# released layout's, so that the block keeps its pins whatever the netlist.
set tech [ord::get_db_tech]
set channel [open $::env(FOOTPRINT_DEF) r]
set text [read $channel]
close $channel
if { ![regexp {\nPINS (\d+) ;\n(.*)\nEND PINS\n} $text -> declared pins_text] } {
  error "pins: no PINS section in $::env(FOOTPRINT_DEF)"
}
set placed_pins 0
foreach statement [split [string map [list " ;\n" \x01] "$pins_text\n"] \x01] {
  set statement [string trim $statement]
  if { $statement == "" || [string match "*+ SPECIAL*" $statement] } {
    continue
  }
  if { ![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
          $statement -> name layer_name x1 y1 x2 y2 status x y] } {
    error "pins: unparsed footprint pin: [string range $statement 0 120]"
  }
  set name [string map {\\ ""} $name]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "pins: the footprint has $name, the netlist has no such port"
  }
  if { [llength [$bterm getBPins]] } {
    error "pins: $name is in the footprint twice"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
  $bpin setPlacementStatus [expr { $status == "FIXED" ? "FIRM" : "PLACED" }]
  incr placed_pins
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]] } {
    error "pins: [$bterm getName] has no pin in the footprint"
  }
}
puts "pins: $placed_pins signal pins placed from [file tail $::env(FOOTPRINT_DEF)]"

# Find clk, which stands on the M5 track nearest the middle of the south edge
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr { double([$clk_box xCenter]) / $dbu }]

# Count the pins of a segment against its tracks
proc count_segment_pins { name side low high patterns layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set placed 0
  set outside {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set ours 0
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        set ours 1
      }
    }
    if { !$ours || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr placed
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { double([$box xCenter]) / $dbu }]
    set y [expr { double([$box yCenter]) / $dbu }]
    switch $side {
      left   { set ok [expr { [$box xMin] == [$die xMin] && $y >= $low && $y <= $high }] }
      right  { set ok [expr { [$box xMax] == [$die xMax] && $y >= $low && $y <= $high }] }
      bottom { set ok [expr { [$box yMin] == [$die yMin] && $x >= $low && $x <= $high }] }
    }
    if { !$ok } {
      lappend outside $port
    }
  }
  set tracks 0
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set step [expr { $side == "bottom" ? [lindex [$grid getGridPatternX 0] 2] : [lindex [$grid getGridPatternY 0] 2] }]
    incr tracks [expr { int(($high - $low) * $dbu / $step) }]
  }
  puts [format "pins: %-22s %5d pins, %5d tracks on %s, %4.1f%%" \
    $name $placed $tracks [join $layers /] [expr { 100.0 * $placed / $tracks }]]
  if { [llength $outside] > 0 } {
    error "pins: [llength $outside] $name pins outside their segment, first [lindex $outside 0]"
  }
  return $placed
}

# Check every port against its segment
set counted 0
incr counted [count_segment_pins "west north link_rx" left $west_split $top {link_rx_* link_up} {M4 M6}]
incr counted [count_segment_pins "west south link_tx" left 0 $west_split {link_tx_*} {M4 M6}]
incr counted [count_segment_pins "east north mc_req" right $east_split $top {mc_req_*} {M4 M6}]
incr counted [count_segment_pins "east south mc_ndr/drs" right 0 $east_split {mc_ndr_* mc_drs_* mc_idle} {M4 M6}]
incr counted [count_segment_pins "south" bottom 0 $die_width {s_axi_* axi_phase rst_n axi_rst_n scan_* test_mode clk} {M5 M7}]
set ports [llength [$block getBTerms]]
if { $counted != $ports } {
  error "pins: $counted of $ports ports are in an edge segment"
}
puts "pins: clk at x = [format %.3f $clk_x] um on the south edge"
