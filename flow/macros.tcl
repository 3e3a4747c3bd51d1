# Sigatoka macro placement
#
# Reads: the floorplan in the database (core box, macro instances, read
# registers), nothing else

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_right - $core_left }]
set core_height [expr { $core_top - $core_bottom }]

# Sites are 0.054 um and M4 tracks 0.048 um, so x steps by 0.432 and y by 2.16
proc snap_up { value step } {
  return [expr { ceil(round($value / $step * 1e6) / 1e6) * $step }]
}

# Find the macros by master and name
set header {}
set line {}
set ndr {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == "fakeregfile_128x64" } {
    if { [regexp {u_header_queue.*u_bank([01])_(low|high)} $name -> bank half] } {
      lappend header [list [expr { 2 * $bank + ($half == "high") }] $inst]
    } elseif { [regexp {u_line_buffer.*g_word\\?\[?([0-7])\\?\]?} $name -> word] } {
      lappend line [list $word $inst]
    } else {
      error "macros: $name is neither a header nor a line macro"
    }
  } elseif { $master == "fakeregfile_64x64" } {
    if { [regexp {u_response_merger.*u_ndr_(even|odd)} $name -> parity] } {
      lappend ndr [list [expr { $parity == "odd" }] $inst]
    } else {
      error "macros: $name is not an NDR macro"
    }
  }
}
if { [llength $header] != 4 || [llength $line] != 8 || [llength $ndr] != 2 } {
  error "macros: found [llength $header] header, [llength $line] line and [llength $ndr] NDR macros, expected 4, 8 and 2"
}

# Order header banks, then line words
set columns_order {}
foreach entry [concat [lsort -integer -index 0 $header] [lsort -integer -index 0 $line]] {
  lappend columns_order [lindex $entry 1]
}

# Use columns of four unless the core is too short
set macro_height 33.6
set macro_width 8.36
set pitch [snap_up $macro_height 2.16]
set halo 2.0
set channel 12.0
set depth 0
foreach n {4 3 2} {
  if { $n * $pitch + $halo + 40.0 <= $core_height } {
    set depth $n
    break
  }
}
if { $depth == 0 } {
  error "macros: core of [format %.2f $core_height] um is too short for a column"
}
set columns [expr { (12 + $depth - 1) / $depth }]

# Place the columns against the north edge, header banks westmost
set column_x [expr { $core_left + [snap_up [expr { 0.30 * $core_width }] 0.432] + [snap_up $channel 0.432] }]
set column_boxes {}
for { set column 0 } { $column < $columns } { incr column } {
  set column_bottom $core_top
  for { set row 0 } { $row < $depth } { incr row } {
    set index [expr { $column * $depth + $row }]
    if { $index >= 12 } {
      break
    }
    set inst [lindex $columns_order $index]
    set y [expr { $core_top - ($row + 1) * $pitch }]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0 -exact
    set column_bottom $y
  }
  lappend column_boxes [list $column_x $column_bottom [expr { $column_x + $macro_width }] $core_top]
  set column_x [expr { $column_x + [snap_up [expr { $macro_width + $channel }] 0.432] }]
}
set east_band [expr { $core_right - [lindex $column_boxes end 2] }]
if { $east_band < $channel } {
  error "macros: east band of [format %.2f $east_band] um is narrower than a channel"
}

# Place the NDR pair on the south edge, west of the columns
set ndr_x [expr { $core_left + [snap_up $channel 0.432] }]
foreach entry [lsort -integer -index 0 $ndr] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $ndr_x $core_bottom] -orientation R0 -exact
  set ndr_right [expr { $ndr_x + $macro_width }]
  set ndr_x [expr { $ndr_x + [snap_up [expr { $macro_width + $channel }] 0.432] }]
}
if { $ndr_right > [lindex $column_boxes 0 0] - $halo } {
  error "macros: NDR pair reaches into the columns' x span"
}

# Fix the macros and give them halos
foreach inst [concat $columns_order [lmap entry $ndr { lindex $entry 1 }]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-45s %8.3f %8.3f %s" [$inst getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] [$inst getOrient]]
  if { [$inst getHalo] == "NULL" } {
    set margin [expr { round($halo * $dbu) }]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# Fence the read registers and block other logic in each channel
set region_groups {}
for { set column 0 } { $column < $columns } { incr column } {
  lassign [lindex $column_boxes $column] x0 y0 x1 y1
  set left [expr { round(($x0 - $channel) * $dbu) }]
  set bottom [expr { round(($y0 - $halo) * $dbu) }]
  set right [expr { round($x0 * $dbu) }]
  set top [expr { round($y1 * $dbu) }]

  set region [odb::dbRegion_create $block "read_channel_$column"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "read_channel_$column"]
  lappend region_groups $group

  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# Assign each read register to the channel of its macro
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {u_header_queue[./].*read_entry[^\[]*\\?\[([0-9]+)\\?\]} $name -> bit] } {
    set position 0
  } elseif { [regexp {u_line_buffer[./].*read_line[^\[]*\\?\[([0-9]+)\\?\]} $name -> bit] } {
    set position [expr { 4 + $bit / 64 }]
  } else {
    continue
  }
  set column [expr { $position / $depth }]
  [lindex $region_groups $column] addInst $inst
  incr fenced
}
foreach group $region_groups {
  puts "macros: [$group getName] holds [llength [$group getInsts]] read registers"
}
if { $fenced == 0 } {
  error "macros: no read_entry or read_line registers found to fence"
}
puts "macros: $columns columns of $depth, east band [format %.2f $east_band] um"
