# Scan stitching by location

set scan_en_net [[$block findBTerm scan_en] getNet]

# Clock of each scan flop
set flop_clock [dict create]
foreach clock {core_clk fabric_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [db_inst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni $scan_flop_masters} continue
        if {[dict exists $flop_clock $inst]} {
            error "[plain_name $inst] is clocked by [dict get $flop_clock $inst] and $clock"
        }
        dict set flop_clock $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flop_masters && ![dict exists $flop_clock $inst]} {
        error "[plain_name $inst] has no clock"
    }
}

# A synchronizer's first stage goes straight before its second stage, so that it feeds nothing else
set first_stage [dict create]
set second_stage [dict create]
dict for {inst clock} $flop_clock {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [plain_name $inst] -> prefix]} {
        dict set first_stage $prefix $inst
    }
    if {[regexp {^(.*)\.stage2(\$.*)?$} [plain_name $inst] -> prefix]} {
        dict set second_stage $prefix $inst
    }
}

# Chain elements, each a flop or a synchronizer pair, placed at the centre of its first flop
set elements(core_clk) {}
set elements(fabric_clk) {}
set pairs 0
dict for {inst clock} $flop_clock {
    set name [plain_name $inst]
    if {[regexp {^(.*)\.stage2(\$.*)?$} $name -> prefix] && [dict exists $first_stage $prefix]} continue
    set members [list $inst]
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix]} {
        if {![dict exists $second_stage $prefix]} {
            error "synchronizer $prefix has no second stage"
        }
        lappend members [dict get $second_stage $prefix]
        incr pairs
    }
    set box [$inst getBBox]
    lappend elements($clock) [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $members]
}

# Order elements up the west half of their area and down the east half, in bands that alternate
# in direction, so that a chain starts and ends near the scan pins on the south edge
proc snake {elements upward} {
    global scan_band_height
    set keyed {}
    foreach element $elements {
        lassign $element x y
        set band [expr {int(floor($y / $scan_band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $band : -$band}] $along $element]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}
proc chain_order {elements} {
    set by_x [lsort -real -index 0 $elements]
    set half [expr {[llength $by_x] / 2}]
    concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]
}

# Split the core flops into balanced chains side by side from west to east
proc element_size {element} { llength [lindex $element 2] }
set total 0
foreach element $elements(core_clk) { incr total [element_size $element] }
set chains {}
set group {}
set filled 0
set chain 0
foreach element [lsort -real -index 0 $elements(core_clk)] {
    lappend group $element
    incr filled [element_size $element]
    if {$chain < $core_scan_chains - 1 && $filled >= round(double($total) * ($chain + 1) / $core_scan_chains)} {
        lappend chains [chain_order $group]
        set group {}
        incr chain
    }
}
lappend chains [chain_order $group]
lappend chains [chain_order $elements(fabric_clk)]
if {[llength $chains] != $scan_chains} {
    error "built [llength $chains] chains instead of $scan_chains"
}

# Net of an output pin, made if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain_file [open $build_dir/scan_chains.txt w]
set chain 0
foreach order $chains {
    set clock [expr {$chain < $core_scan_chains ? "core_clk" : "fabric_clk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops [concat {*}[lmap element $order { lindex $element 2 }]]
    puts $chain_file "chain $chain $clock [llength $flops]"
    set index 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_en_net
        set previous [output_net $inst Q]
        puts $chain_file "$chain $index [plain_name $inst]"
        incr index
    }

    # Drop the tie that the RTL puts on scan_out and buffer the last flop onto the port
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set last [lindex $flops end]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts [format "Scan chain %d on %s: %d flops" $chain $clock [llength $flops]]
    incr chain
}
close $chain_file

# Remove the tie cells and buffers that drove the scan outputs and now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                incr loaded
            }
        }
        if {$outputs && !$loaded && [regexp {^sg13g2_(tie|buf_)} [$master getName]]} {
            odb::dbInst_destroy $inst
            incr removed
            set changed 1
        }
    }
}
puts "Scan: $pairs synchronizer pairs kept together, $removed unloaded tie and buffer cells removed"
