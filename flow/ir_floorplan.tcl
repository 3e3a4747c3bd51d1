# Sigatoka IR estimate at the floorplan
#
# Reads:
#   ::env(REPORTS_DIR)    folder for the bump files and the voltage reports
#   ::env(SET_RC_TCL)     the platform's layer resistances, else
#                         ::env(PLATFORM_DIR)/setRC.tcl
#   ::env(TAP_CELL_NAME)  optional probe master (TAPCELL_ASAP7_75t_R)
#   ::env(IR_BLOCK_MW)    optional block power in mW (default 78, 1.25 times
#                         the 62.4 mW that sign-off read on the routed design)
#   the grid, macros and rows in the database
# Leaves the database as it found it: the probe cells are removed again.

set project_root [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Find the bump feed points on the M9 straps
source [file join $project_root scripts bumps.tcl]

# Take resistances from the platform, and M8 and M9 from the extraction rules
if { [info exists ::env(SET_RC_TCL)] } {
  source $::env(SET_RC_TCL)
} else {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
}
set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1e-10

# Zero the Liberty activity, so that only the figures below draw current
set_power_activity -global -density 0.0 -duty 0.5
set_power_activity -input -density 0.0 -duty 0.5

# Give each macro its specified power, less the leakage that STA adds
set block_mw 78.0
if { [info exists ::env(IR_BLOCK_MW)] } {
  set block_mw $::env(IR_BLOCK_MW)
}
set macro_mw_by_master {fakeregfile_128x64 2.0 fakeregfile_64x64 1.2}
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $macro_mw_by_master $master] } {
    continue
  }
  set watts [expr { [dict get $macro_mw_by_master $master] * 1e-3 }]
  set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 2]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $watts - $leakage }]
  set macro_mw [expr { $macro_mw + $watts * 1e3 }]
}
set cell_mw [expr { $block_mw - $macro_mw }]
puts [format "ir_floorplan: block %.1f mW, macros %.1f mW, standard cells %.1f mW" $block_mw $macro_mw $cell_mw]

# Unplace loose cells for the analysis and restore them after it.
# Tie cells placed at the floorplan sit off the rows, and PSM rejects a
# placed cell that no rail reaches.
set loose {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus UNPLACED
    lappend loose $inst
  }
}
puts "ir_floorplan: [llength $loose] placed cells left out until legalized"

# Spread the standard-cell power over the rows with probe cells every 5 um on every fourth row
set probe_name TAPCELL_ASAP7_75t_R
if { [info exists ::env(TAP_CELL_NAME)] } {
  set probe_name $::env(TAP_CELL_NAME)
}
set probe_master [[ord::get_db] findMaster $probe_name]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set probe_step 5.0
set probe_places {}
set row_length 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ([$box yMin] - [[$block getCoreArea] yMin]) % (4 * [$box dy]) != 0 } {
    continue
  }
  set length [expr { double([$box dx]) / $dbu }]
  set count [expr { max(1, int($length / $probe_step)) }]
  for { set i 0 } { $i < $count } { incr i } {
    set x [expr { [$box xMin] + round(($i + 0.5) * $length / $count * $dbu) }]
    lappend probe_places [list $x [$box yMin] [$row getOrient] [expr { $length / $count }]]
  }
  set row_length [expr { $row_length + $length }]
}
set probes {}
foreach place $probe_places {
  lassign $place x y orient share
  set probe [odb::dbInst_create $block $probe_master "ir_probe_[llength $probes]"]
  $probe setOrient $orient
  $probe setLocation [expr { $x - [$probe_master getWidth] / 2 }] $y
  $probe setPlacementStatus PLACED
  [$probe findITerm VDD] connect $vdd
  [$probe findITerm VSS] connect $vss
  set_pdnsim_inst_power -inst [$probe getName] -power [expr { $cell_mw * 1e-3 * $share / $row_length }]
  lappend probes $probe
}
puts "ir_floorplan: [llength $probes] probe cells over [format %.0f $row_length] um of rows"

# Solve each rail with the bumps as sources, cleaning up on any failure.
# The drop scales with the current, so the figure at the workload power is
# the solved one over 1.25.
set limit_mv [expr { 0.03 * 700.0 }]
set worst_mv 0.0
set failed [catch {
  foreach {net_name supply} {VDD 0.70 VSS 0.0} {
    set_pdnsim_net_voltage -net $net_name -voltage $supply
    set voltage_file [file join $reports ir_floorplan_$net_name.csv]
    analyze_power_grid -net $net_name -vsrc [file join $reports $net_name.vsrc] -voltage_file $voltage_file

    # Read the worst terminal voltage back from the report
    set stream [open $voltage_file]
    gets $stream
    set drop_mv -1.0
    set terminals 0
    while { [gets $stream line] >= 0 } {
      set voltage [lindex [split $line ,] end]
      set drop_mv [expr { max($drop_mv, 1e3 * abs($supply - $voltage)) }]
      incr terminals
    }
    close $stream
    if { $terminals == 0 } {
      error "ir_floorplan: $voltage_file holds no terminal voltages"
    }
    puts [format "ir_floorplan: %s worst drop %.2f mV (%.2f%% of 0.70 V) over %d terminals, %.2f%% at %.1f mW" \
      $net_name $drop_mv [expr { $drop_mv / 7.0 }] $terminals [expr { $drop_mv / 7.0 / 1.25 }] [expr { $block_mw / 1.25 }]]
    set worst_mv [expr { max($worst_mv, $drop_mv) }]
  }
} message]

# Remove the probes and restore activity and placement
foreach probe $probes {
  odb::dbInst_destroy $probe
}
foreach inst $loose {
  $inst setPlacementStatus PLACED
}
unset_power_activity -global
unset_power_activity -input
if { $failed } {
  error $message
}

if { $worst_mv > $limit_mv } {
  error [format "ir_floorplan: FAIL worst drop %.2f mV is over the %.1f mV limit" $worst_mv $limit_mv]
}
puts [format "ir_floorplan: PASS worst drop %.2f mV, limit %.1f mV" $worst_mv $limit_mv]
