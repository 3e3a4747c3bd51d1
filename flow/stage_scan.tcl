# Scan flop stage
source $::env(FLOW_DIR)/load.tcl

load_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
    error "scan: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable == "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Swap every DFFHQN but the reset synchronizers' for the SDFH of its size and
# flavour. SDFH has two more pins than DFFHQN, so swapMaster can't be used:
# each flop is rebuilt under its own name and keeps its fence group.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> size flavour]} {
        continue
    }
    set name [$inst getName]
    set synchronizer 0
    foreach pattern $::env(SYNC_REGISTER_PATTERNS) {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master == "NULL"} {
        error "scan: no SDFHx${size}_ASAP7_75t_$flavour for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net != "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }

    # Shift through the flop's own D until the chains are stitched
    [$scan_inst findITerm SI] connect [dict get $nets D]
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group != "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

# Every flop must now be a scan flop or a synchronizer stage
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        set synchronizer 0
        foreach pattern $::env(SYNC_REGISTER_PATTERNS) {
            if {[string match $pattern [$inst getName]]} {
                set synchronizer 1
            }
        }
        if {!$synchronizer && ![string match ICG* [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, first [lindex $plain 0]"
}

global_connect
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
save_stage 2_scan
