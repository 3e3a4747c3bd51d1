# Design loading

proc read_corner_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
}

proc load_netlist {netlist} {
    read_corner_libraries
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $::env(DESIGN_NAME)
}

proc load_stage {name} {
    read_corner_libraries
    read_db [file join $::env(FLOW_DB) $name.odb]
}

proc load_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    set path [file join $::env(FLOW_DB) $name.odb]
    write_db $path.tmp
    file rename -force $path.tmp $path
    puts "flow: wrote $path"
}
