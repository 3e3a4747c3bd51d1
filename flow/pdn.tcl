# Sigatoka power grid
#
# Reads: the placed macros and taps in the database, nothing else

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid with block pins on the bump layer
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Add rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add straps on M5 to M7 beside the signals
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# Align the M8 and M9 straps to the bump array on a 10 um pitch per net.
# A VDD strap runs 2.5 um from each bump column or row centre, so every
# 20 um bump footprint covers two straps of each net. The pdngen offset
# is measured to the first strap's centre.
set die_center_x [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]
set die_center_y [expr { double([$die yMin] + [$die yMax]) / 2 / $dbu }]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set top_width 1.6
set top_pitch 10.0
set top_spacing [expr { $top_pitch / 2 - $top_width }]
set m9_first [expr { $die_center_x + 2.5 - $top_pitch * floor(($die_center_x + 2.5 - $core_left - $top_width / 2) / $top_pitch) }]
set m8_first [expr { $die_center_y + 2.5 - $top_pitch * floor(($die_center_y + 2.5 - $core_bottom - $top_width / 2) / $top_pitch) }]
set m9_offset [format %.3f [expr { $m9_first - $core_left }]]
set m8_offset [format %.3f [expr { $m8_first - $core_bottom }]]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset -starts_with POWER

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each macro with M5 straps that reach its M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

puts "pdn: M8 straps from y = [format %.3f $m8_first] um, M9 straps from x = [format %.3f $m9_first] um, pitch $top_pitch um, width $top_width um"
