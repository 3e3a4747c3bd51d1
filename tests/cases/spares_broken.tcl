# Placed design with a broken spare cell

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)

# Use two spares of cluster 0 as a metal-only ECO would, and list them
proc use_spares {path} {
    set block [ord::get_db_block]
    set gate [$block findInst spare_0_nor2_0]
    set flop [$block findInst spare_0_sdfh_0]
    set source [[$block findBTerm test_mode] getNet]
    set output [odb::dbNet_create $block case_used_out]
    $gate setDoNotTouch 0
    foreach {iterm net} [list [$gate findITerm A] $source [$gate findITerm Y] $output [$flop findITerm D] $output] {
        set old [$iterm getNet]
        if {$old != "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
    }
    $gate setDoNotTouch 1
    set channel [open $path w]
    puts $channel "spare_0_nor2_0 [[$gate getMaster] getName] case Y=case_used_out A=[$source getName]"
    # The flops join their chains after placement, so QN may have no net yet
    set chain [[$flop findITerm QN] getNet]
    set scan_out [expr {$chain == "NULL" ? "" : "QN=[$chain getName] "}]
    puts $channel "spare_0_sdfh_0 [[$flop getMaster] getName] case ${scan_out}D=case_used_out"
    close $channel
}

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
} elseif {$fault == "used"} {
    use_spares $::env(CASE_LIST)
} elseif {$fault == "used_open"} {
    # Leave an input of an unused spare gate open beside the used ones
    use_spares $::env(CASE_LIST)
    set gate [$block findInst spare_0_nand2_0]
    $gate setDoNotTouch 0
    [$gate findITerm A] disconnect
} elseif {$fault == "used_enable"} {
    # Move the used spare flop's SE from scan_en to test_mode
    use_spares $::env(CASE_LIST)
    set enable [[$block findInst spare_0_sdfh_0] findITerm SE]
    $enable disconnect
    $enable connect [[$block findBTerm test_mode] getNet]
} else {
    error "spares_broken: no fault $fault"
}

set out $::env(CASE_OUT)
write_db $out
puts "spares_broken: $fault fault written to $out"
