# Threshold-voltage swap on the routed database (BACKEND_ECO_INPUT): cells
# on paths under the setup margin at the slow corner take the SLVT twin of
# their master. ASAP7's LVT, RVT and SLVT cells of one name share their
# outline and every pin and obstruction shape on the metal layers (they
# differ only in the threshold implant layers of their obstruction), so the
# swap keeps every wire and needs neither legalization nor a new route.
# In run 20 the third ECO round repaired setup at SS to +29.2 ps and its
# route took seven clock-gate enables of u_ld_scheduler.u_head_gate back to
# -7.8 ps (runs/20-read-enable.rst); a probe of this swap on that database
# swapped three buffers and read +2.2 ps (runs/21-vt-swap.rst).
#
# The session loads both corners: the slow one for the setup paths, the
# fast one for the hold guard. A cell is swapped only where its worst hold
# path at the fast corner keeps BACKEND_ECO_VT_HOLD_GUARD ps. With both
# corners loaded the divided AXI clock takes the slow latency at the fast
# corner (runs/17-closure.rst), which can only make the guard stricter there.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_procs.tcl

set input $::env(BACKEND_ECO_INPUT)
set output $::env(BACKEND_ECO_OUTPUT)
set margin $::env(BACKEND_ECO_VT_SETUP_MARGIN)
set hold_guard $::env(BACKEND_ECO_VT_HOLD_GUARD)
set reports $::env(BACKEND_REPORTS)

load_stage $input
set db [ord::get_db]
# The routed parasitics come from a session of their own
# (flow/extract_spef.tcl): this session saves its database, and extraction
# would drop the router's patches from it.
# The parasitics ahead of the SDC, so that the port budgets take the
# register nearest the routed mean arrival, as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND_ECO_VT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc worst_slack {corner delay} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        error "eco_vt: no $delay path at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst hold slack at the fast corner through any output of a cell
proc cell_hold_slack {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} {
        return 1e6
    }
    set paths [find_timing_paths -corner fast -path_delay min -through $outputs -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
puts [format "eco_vt: before, setup at slow %.1f ps, hold at fast %.1f ps" $setup_before $hold_before]

set record [open [file join $reports ${output}_swaps.txt] w]
puts $record "# instance old_master new_master hold_slack_at_fast_ps (written by flow/stage_eco_vt.tcl)"
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -corner slow -path_delay max -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    # Collect the cells first: a swap frees the path objects
    set candidates {}
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] != "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[lsearch -exact $candidates $inst] < 0} {
                lappend candidates $inst
            }
        }
    }
    set count 0
    foreach inst $candidates {
        set old [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $old -> base flavour]} {
            continue
        }
        set twin [get_lib_cells ${base}_ASAP7_75t_SL]
        if {![llength $twin] || [$db findMaster ${base}_ASAP7_75t_SL] == "NULL"} {
            continue
        }
        set cell [get_cells [$inst getName]]
        set hold [cell_hold_slack $cell]
        if {$hold < $hold_guard} {
            puts [format "eco_vt: %s (%s) left, hold at fast %.1f ps" [$inst getName] $old $hold]
            continue
        }
        replace_cell $cell [lindex $twin 0]
        puts $record [format "%s %s %s %.1f" [$inst getName] $old ${base}_ASAP7_75t_SL $hold]
        incr count
    }
    incr swapped $count
    puts [format "eco_vt: round %d, %d endpoints under %s ps, %d cells swapped, setup at slow %.1f ps" \
        $round [llength $ends] $margin $count [worst_slack slow max]]
    if {!$count} {
        break
    }
}
close $record

set setup_after [worst_slack slow max]
set hold_after [worst_slack fast min]
puts [format "eco_vt: after, %d cells swapped, setup at slow %.1f ps (was %.1f), hold at fast %.1f ps (was %.1f)" \
    $swapped $setup_after $setup_before $hold_after $hold_before]
if {$hold_before >= 0 && $hold_after < 0} {
    error "eco_vt: the swap broke hold at the fast corner"
}
if {$setup_after < $setup_before} {
    error "eco_vt: the swap lost setup at the slow corner"
}
save_stage $output
