# Placed design with a broken spare cell

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)

if {$fault == "enable"} {
    # Move one spare flop's SE from scan_en to test_mode
    set enable [[$block findInst spare_0_sdfh_0] findITerm SE]
    $enable disconnect
    $enable connect [[$block findBTerm test_mode] getNet]
} elseif {$fault == "fence"} {
    # Move one spare flop into the middle of the first read channel. A
    # fixed cell can't be moved, so it is freed for the move.
    set flop [$block findInst spare_0_sdfh_1]
    set fence [lindex [[$block findRegion read_channel_0] getBoundaries] 0]
    $flop setPlacementStatus PLACED
    $flop setLocation [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]
    $flop setPlacementStatus FIRM
} else {
    error "spares_broken: no fault $fault"
}

set out $::env(CASE_OUT)
write_db $out
puts "spares_broken: $fault fault written to $out"
