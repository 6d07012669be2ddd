# Libraries and common steps

# Timing corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Technology and cells
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Wire estimates per micron of routed wire
proc set_wire_estimates {} {
    global wire_rc_signal wire_rc_clock
    set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
    set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
}

# Functional constraints as the flow uses them
# scan_en and test_mode stay free here, so that the scan enable gets a buffer tree and shift paths are timed
proc read_flow_constraints {} {
    global constraints_func
    read_sdc $constraints_func
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Load the layout of an earlier stage
proc load_stage {name} {
    global build_dir top
    read_def $build_dir/$name/$top.def
    read_flow_constraints
    set_wire_estimates
}

# Save layout, database and netlist of a stage
proc save_stage {name} {
    global build_dir top
    file mkdir $build_dir/$name
    write_def $build_dir/$name/$top.def
    write_db $build_dir/$name/$top.odb
    write_verilog $build_dir/$name/$top.v
    puts "Saved $name"
}

# Instances of a master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Plain instance name, without the escapes that DEF and Verilog add
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Database instance of a name as timing commands or files give it, with or without escapes
proc db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
