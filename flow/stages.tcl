# Procedures of the late stages

# Source the router's own hook of this name, if it has one
proc run_hook {name} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
    }
}

# Join the supply pins of every cell to VDD and VSS, those added since the floorplan too
# The rules of the floorplan stage are not saved with the layout, so each stage states them again.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# Hold the lane registers at their site and size, or release them to the router
proc hold_lane_registers {hold} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED} && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch $hold
            incr held
        }
    }
    return $held
}

# Timing, design rule and area reports of a stage, and one line for the log
proc report_stage {stage} {
    global report_dir
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -fields {slew capacitance fanout} \
        > $report_dir/${stage}_checks.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast > $report_dir/${stage}_hold.rpt
    report_worst_slack -max > $report_dir/${stage}_wns.rpt
    report_worst_slack -min >> $report_dir/${stage}_wns.rpt
    report_tns > $report_dir/${stage}_tns.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
    report_clock_skew > $report_dir/${stage}_skew.rpt
    report_design_area > $report_dir/${stage}_area.rpt

    set drv 0
    set handle [open $report_dir/${stage}_drv.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr drv
        }
    }
    close $handle
    set handle [open $report_dir/${stage}_area.rpt]
    set area [lindex [read $handle] 2]
    close $handle
    puts [format "Timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d limit violations, design area %s um2" \
        $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $drv $area]
}

# Constraints of the layout after the clock tree, with the SRAM hold margin of the flow
proc read_tree_constraints {} {
    global sram_masters sram_hold_uncertainty
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    set pins {}
    foreach master $sram_masters {
        foreach inst [instances_of $master] {
            lappend pins [get_pins [plain_name $inst]/A_CLK]
        }
    }
    set_clock_uncertainty -hold $sram_hold_uncertainty $pins
}

# Count the markers of a router violation report
proc count_markers {file} {
    set count 0
    if {[file exists $file]} {
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*violation type:} $line]} {
                incr count
            }
        }
        close $handle
    }
    return $count
}

# Extract the routed layout and read it for each corner
# The rules are nominal, so each corner's copy scales the capacitance unit by its own factor
proc read_extracted_parasitics {folder} {
    global corners rc_scale rcx_rules top
    file mkdir $folder
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $folder/$top.nominal.spef
    set handle [open $folder/$top.nominal.spef]
    set text [read $handle]
    close $handle
    foreach corner $corners {
        set scale [dict get $rc_scale $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $folder/$top.nominal.spef"
        }
        set handle [open $folder/$top.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $folder/$top.$corner.spef
    }
    file delete $folder/$top.nominal.spef
}
