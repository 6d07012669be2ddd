# Floorplan and scan checks

source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source flow/setup.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/$top.def"}]
read_def $def_file
read_sdc $constraints_func
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc near {a b {tolerance 0.01}} {
    expr {abs($a - $b) <= $tolerance}
}

# Item groups, the first three unless CHECK_ITEMS names some
# A routed layout after an ECO needs only the scan group, because the floorplan items judge a placement.
# The compact variant adds the strap clearance of every lane column and the pin order of a reference layout.
set item_groups {
    floorplan {outline_ratio outline_size placed legal utilization macro_count macro_* halo_* queue_route_channel
               pin_sides signal_layers supply_pins}
    bitslice  {bitslice}
    scan      {scan_chain_count scan_chain_* scan_coverage scan_balance scan_en_tree}
    columns   {lane_columns}
    pin_order {pin_order_*}
}
set selected {floorplan bitslice scan}
if {[info exists ::env(CHECK_ITEMS)] && [string trim $::env(CHECK_ITEMS)] ne ""} {
    set selected $::env(CHECK_ITEMS)
}
foreach group $selected {
    if {![dict exists $item_groups $group]} {
        puts "FAIL check_items: CHECK_ITEMS names $group, the groups are [dict keys $item_groups]"
        exit 1
    }
}
set left_out {}
foreach group [dict keys $item_groups] {
    if {$group ni $selected} {
        lappend left_out $group
    }
}

proc wanted {group} {
    global selected
    expr {$group in $selected}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set dx0 [microns [$die xMin]]
set dy0 [microns [$die yMin]]
set dx1 [microns [$die xMax]]
set dy1 [microns [$die yMax]]
set cx0 [microns [$core xMin]]
set cy0 [microns [$core yMin]]
set cx1 [microns [$core xMax]]
set cy1 [microns [$core yMax]]
puts [format "Floorplan: %s, die %.2f x %.2f um, core %.2f x %.2f um" $def_file \
    [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
foreach group [dict keys $item_groups] {
    puts [format "Floorplan items %s: %s (%s)" [expr {[wanted $group] ? "run" : "left out"}] $group \
        [join [dict get $item_groups $group] {, }]]
}

if {[wanted floorplan]} {
    # Outline
    set ratio [expr {($cx1 - $cx0) / ($cy1 - $cy0)}]
    result outline_ratio [expr {$ratio >= 1.55 && $ratio <= 1.65}] [format "core %.3f:1, long edges north and south" $ratio]
    result outline_size [expr {abs($cx1 - $cx0 - $core_width) <= $site_width && abs($cy1 - $cy0 - $core_height) <= $row_height}] \
        [format "core %.2f x %.2f um against %.2f x %.2f um in the settings" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $core_width $core_height]

    # Placement
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
    set legal [expr {![catch {check_placement} message]}]
    result legal $legal [expr {$legal ? "check_placement clean" : $message}]

    # Utilization at the start of placement, after the scan swap, with every flop at its scan cell's
    # area. Cells that placement and repair added later are left out, so the floorplan stage's
    # instances are listed from its DEF.
    set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/floorplan/$top.def"}]
    set floorplan_insts [dict create]
    set stream [open $floorplan_def]
    set in_components 0
    while {[gets $stream line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            dict set floorplan_insts [string map {\\ {}} $name] $master_name
        }
    }
    close $stream
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        if {![dict exists $floorplan_insts [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^sg13g2_s?df} [$master getName]]} {
            set area [expr {max($area, $scan_flop_area)}]
            incr flops
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {![info exists utilization_tolerance]} {
        result utilization [expr {$utilization <= $target_utilization}] \
            [format "%.1f%% after the scan swap (cells %.0f um2 with %d flops as scan flops, SRAMs %.0f um2, core %.0f um2), target %.1f%%" \
                $utilization $cell_area $flops $macro_area $core_area $target_utilization]
    } else {
        # Starting utilization of every cell of the floorplan stage, as it built them
        set start_area 0.0
        set db [ord::get_db]
        dict for {name master_name} $floorplan_insts {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name of $name in $floorplan_def"
            }
            set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {![$master isBlock] && [regexp {^sg13g2_s?df} $master_name]} {
                set area [expr {max($area, $scan_flop_area)}]
            }
            set start_area [expr {$start_area + $area}]
        }
        set start_utilization [expr {100.0 * $start_area / $core_area}]
        result utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
            [format "starting utilization %.2f%% (%d cells and SRAMs of the floorplan, %.0f um2, flops at the scan flop's area, core %.0f um2), target %.1f%% within %.1f; the cells of the floorplan that this layout still holds, at their present sizes, take %.1f%%" \
                $start_utilization [dict size $floorplan_insts] $start_area $core_area $target_utilization $utilization_tolerance $utilization]
    }

    # Macro place, orientation and pin edge
    lassign $sram_masters cluster_master track_master queue_master
    set cluster [instances_of $cluster_master]
    set track [instances_of $track_master]
    set queue [instances_of $queue_master]
    result macro_count [expr {[llength $cluster] == 2 && [llength $track] == 2 && [llength $queue] == 2}] \
        "[llength $cluster] cluster, [llength $track] track, [llength $queue] queue SRAMs"

    # Edge of the placed macro that holds its signal pins
    proc pin_edge {inst} {
        lassign [box_of $inst] x0 y0 x1 y1
        set counts [dict create south 0 north 0 west 0 east 0]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set edge [lindex [lsort -real -index 1 [list [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]] \
                [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]]]] 0 0]
            dict incr counts $edge
        }
        lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
    }

    proc check_macro {label inst orient edge placement} {
        global cx0 cy0 cx1 cy1
        if {$inst eq ""} {
            result macro_$label 0 "missing"
            return
        }
        lassign [box_of $inst] x0 y0 x1 y1
        set actual_orient [$inst getOrient]
        set actual_edge [pin_edge $inst]
        set ok [expr {$actual_orient eq $orient && $actual_edge eq $edge && [$inst getPlacementStatus] in {LOCKED FIRM}}]
        set ok [expr {$ok && [uplevel 1 [list expr $placement]]}]
        result macro_$label $ok [format "%s %s, pins facing %s, at %.2f %.2f to %.2f %.2f" \
            [plain_name $inst] $actual_orient $actual_edge $x0 $y0 $x1 $y1]
    }

    lassign $cluster half0 half1
    lassign $track arm0 arm1
    lassign $queue bank0 bank1
    lassign [box_of $half0] h0x0 h0y0 h0x1 h0y1
    lassign [box_of $half1] h1x0 h1y0 h1x1 h1y1
    lassign [box_of $arm0] a0x0 a0y0 a0x1 a0y1
    lassign [box_of $arm1] a1x0 a1y0 a1x1 a1y1
    lassign [box_of $bank0] b0x0 b0y0 b0x1 b0y1
    lassign [box_of $bank1] b1x0 b1y0 b1x1 b1y1
    check_macro cluster_half0 $half0 R0 south {[near $h0x0 $cx0] && $cy1 - $h0y1 < $row_height}
    check_macro cluster_half1 $half1 MX north {[near $h1x0 $cx0] && [near $h1y0 $cy0]}
    check_macro track_arm0 $arm0 R0 south {$a0x0 >= $h0x1 && $cy1 - $a0y1 < $row_height}
    check_macro track_arm1 $arm1 R0 south {$a1x0 >= $a0x1 && $cy1 - $a1y1 < $row_height}
    check_macro queue_bank0 $bank0 MX north {abs($cx1 - $b0x1 - $queue_route_channel) < $site_width && [near $b0y0 $cy0]}
    check_macro queue_bank1 $bank1 R0 south {abs($cx1 - $b1x1 - $queue_route_channel) < $site_width && abs($b1y0 - $b0y1 - $queue_channel) <= $row_height}

    # Hard keep-out over each SRAM and its halo, with no cell inside
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend cells [box_of $inst]
        }
    }
    foreach inst [concat $cluster $track $queue] {
        lassign [box_of $inst] x0 y0 x1 y1
        set hx0 [expr {max($cx0, $x0 - $macro_halo)}]
        set hy0 [expr {max($cy0, $y0 - $macro_halo)}]
        set hx1 [expr {min($cx1, $x1 + $macro_halo)}]
        set hy1 [expr {min($cy1, $y1 + $macro_halo)}]
        set covered 0
        foreach box $hard {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $hx0 + 0.01 && $by0 <= $hy0 + 0.01 && $bx1 >= $hx1 - 0.01 && $by1 >= $hy1 - 0.01} {
                set covered 1
            }
        }
        set inside 0
        foreach box $cells {
            lassign $box x0 y0 x1 y1
            if {$x0 < $hx1 - 0.01 && $x1 > $hx0 + 0.01 && $y0 < $hy1 - 0.01 && $y1 > $hy0 + 0.01} {
                incr inside
            }
        }
        result halo_[plain_name $inst] [expr {$covered && !$inside}] \
            [format "%.1f um keep-out %s, %d cells inside" $macro_halo [expr {$covered ? "present" : "missing"}] $inside]
    }

    # Routing strip east of bank 1, with no cell inside
    set strip_y0 [expr {$b1y0 - $macro_halo}]
    set strip_y1 [expr {$b1y1 + $macro_halo}]
    set inside 0
    foreach box $cells {
        lassign $box x0 y0 x1 y1
        if {$x1 > $b1x1 + 0.01 && $y0 < $strip_y1 - 0.01 && $y1 > $strip_y0 + 0.01} {
            incr inside
        }
    }
    result queue_route_channel [expr {!$inside}] [format "%.2f um east of bank 1, %d cells inside" [expr {$cx1 - $b1x1}] $inside]

    # Pin sides
    proc pin_place {bterm} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
            }
        }
        return {}
    }

    set pin_rules {
        west  {cluster0_* cluster1_*}
        north {track_*}
        east  {merger_*}
        south {ahb_* core_clk core_rst_n fabric_clk fabric_rst_n test_mode scan_en scan_in* scan_out*}
    }
    set misplaced {}
    set pin_layers {}
    set counts [dict create west 0 north 0 east 0 south 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        dict for {edge patterns} $pin_rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $edge
                }
            }
        }
        set place [pin_place $bterm]
        if {$side eq "" || $place eq ""} {
            lappend misplaced "$name (no rule or no pin)"
            continue
        }
        lassign $place x y layer
        dict set pin_layers $layer 1
        switch $side {
            west  { set ok [expr {[near $x $dx0 1.0] && $y > $h1y1 && $y < $h0y0}] }
            north { set ok [expr {[near $y $dy1 1.0] && $x > $a1x1}] }
            east  { set ok [expr {[near $x $dx1 1.0] && $y > $b0y1 && $y < $b1y0}] }
            south { set ok [expr {[near $y $dy0 1.0] && $x > $h1x1 && $x < $b0x0}] }
        }
        if {$ok} {
            dict incr counts $side
        } else {
            lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
        }
    }
    result pin_sides [expr {![llength $misplaced]}] \
        "[dict get $counts west] west, [dict get $counts north] north, [dict get $counts east] east, [dict get $counts south] south, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]"

    # Signals on Metal1 to Metal5, supply pins on TopMetal1
    set allowed $signal_layers
    set wrong_layers {}
    foreach layer [dict keys $pin_layers] {
        if {$layer ni $allowed} {
            lappend wrong_layers $layer
        }
    }
    set top_signal_layer [lindex $signal_layers end]
    set wired_above {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $allowed} {
                lappend wired_above [$net getName]
                break
            }
        }
    }
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    result signal_layers [expr {$max_signal_layer eq $top_signal_layer && ![llength $wrong_layers] && ![llength $wired_above]}] \
        "signals on [lindex $allowed 0] to $max_signal_layer, pin layers [lsort [dict keys $pin_layers]], nets wired above: [llength $wired_above]"
    result supply_pins [expr {[dict keys $supply_layers] eq {TopMetal1}}] "supply pins on [expr {[dict size $supply_layers] ? [dict keys $supply_layers] : "no layer"}]"
}

if {[wanted bitslice]} {
    # Bit-sliced lane registers at their scripted sites
    set sites_file $build_dir/bitslice_sites.txt
    set far {}
    set sites 0
    if {[file exists $sites_file]} {
        set handle [open $sites_file]
        while {[gets $handle line] >= 0} {
            lassign $line name x y orient
            incr sites
            set inst [db_inst $name]
            if {$inst eq "NULL"} {
                lappend far "$name missing"
                continue
            }
            lassign [box_of $inst] px py
            if {hypot($px - $x, $py - $y) > $bitslice_tolerance || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend far [format "%s at %.2f %.2f" $name $px $py]
            }
        }
        close $handle
    }
    result bitslice [expr {$sites > 0 && ![llength $far]}] \
        "$sites lane registers, [llength $far] beyond $bitslice_tolerance um or not fixed[expr {[llength $far] ? ": [lrange $far 0 4]" : ""}]"
}

if {[wanted scan]} {
    # Scan chain count, clock, stitching and ends
    set chain_file $build_dir/scan_chains.txt
    set chains [dict create]
    if {[file exists $chain_file]} {
        set handle [open $chain_file]
        while {[gets $handle line] >= 0} {
            if {[lindex $line 0] eq "chain"} {
                dict set chains [lindex $line 1] clock [lindex $line 2]
                dict set chains [lindex $line 1] flops {}
            } else {
                dict with chains [lindex $line 0] { lappend flops [lindex $line 2] }
            }
        }
        close $handle
    }
    result scan_chain_count [expr {[dict size $chains] == $scan_chains}] "[dict size $chains] chains"

    set flop_clock [dict create]
    foreach clock {core_clk fabric_clk} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [db_inst [get_full_name $cell]]
            if {$inst ne "NULL"} {
                dict set flop_clock $inst $clock
            }
        }
    }
    # A scan connection may pass buffers, delay cells and inverter pairs that repair added
    proc reaches_net {net target} {
        set front [list [list $net 0]]
        for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
            set next {}
            foreach entry $front {
                lassign $entry net inverted
                if {$net eq "NULL"} continue
                if {$net eq $target && !$inverted} {
                    return 1
                }
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {![$iterm isInputSignal]} continue
                    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                        lappend next [list [[$inst findITerm X] getNet] $inverted]
                    } elseif {[regexp {^sg13g2_inv_} $master]} {
                        lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                    }
                }
            }
            set front $next
        }
        return 0
    }

    set in_chains [dict create]
    set lengths {}
    dict for {chain entry} $chains {
        set expected [expr {$chain < $core_scan_chains ? "core_clk" : "fabric_clk"}]
        set clocks {}
        set breaks 0
        set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops [dict get $entry flops]
        set bad_end 0
        set previous_name ""
        foreach name $flops {
            set inst [db_inst $name]
            if {$inst eq "NULL"} {
                incr breaks
                continue
            }
            dict set in_chains [$inst getName] 1
            dict set clocks [expr {[dict exists $flop_clock $inst] ? [dict get $flop_clock $inst] : "none"}] 1
            # A flop without scan pins on a chain is a break too
            set scan_data [$inst findITerm SCD]
            set scan_enable [$inst findITerm SCE]
            if {$scan_data eq "NULL" || $scan_enable eq "NULL"
                || ![reaches_net $previous_net [$scan_data getNet]] || [$scan_enable getNet] eq "NULL"} {
                incr breaks
            }
            # A first synchronizer stage feeds its second stage and nothing else
            if {[regexp {^(.*)\.stage1(\$.*)?$} $previous_name -> prefix] && ![regexp "^[string map {[ \\[ ] \\] . \\. $ \\$} $prefix]\\.stage2" $name]} {
                set bad_end 1
            }
            set previous_net [[$inst findITerm Q] getNet]
            set previous_name $name
        }
        if {[regexp {^(.*)\.stage1(\$.*)?$} $previous_name]} {
            set bad_end 1
        }
        set reaches [reaches_net $previous_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        set ok [expr {[dict keys $clocks] eq [list $expected] && [dict get $entry clock] eq $expected && !$breaks && !$bad_end && $reaches}]
        lappend lengths [llength $flops]
        result scan_chain_$chain $ok [format "%d flops on %s (expected %s), %d breaks, %s, %s" [llength $flops] \
            [join [dict keys $clocks] {, }] $expected $breaks [expr {$bad_end ? "a first synchronizer stage is misplaced" : "synchronizer stages in order"}] \
            [expr {$reaches ? "reaches scan_out" : "does not reach scan_out"}]]
    }

    # Every scan flop is in exactly one chain, and the core chains are balanced
    # Spare flops of an ECO are left out by name, and none of them may be on a chain
    set missing {}
    set plain {}
    set spares {}
    set stitched_spares {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [plain_name $inst]
        if {$master ni $scan_flop_masters && ![regexp {^sg13g2_df} $master]} continue
        if {[string match spare_* $name]} {
            lappend spares $name
            if {[dict exists $in_chains [$inst getName]]} {
                lappend stitched_spares $name
            }
        } elseif {[regexp {^sg13g2_df} $master]} {
            lappend plain $name
        } elseif {![dict exists $in_chains [$inst getName]]} {
            lappend missing $name
        }
    }
    set detail "[llength $missing] scan flops outside the chains, [llength $plain] flops without scan"
    foreach {label names} [list "outside the chains" $missing "without scan" $plain "spares on a chain" $stitched_spares] {
        if {[llength $names]} {
            append detail ", $label: [join [lrange [lsort $names] 0 4]]"
        }
    }
    if {[llength $spares]} {
        append detail ", [llength $spares] spare flops excluded, kept off the scan chains so that a later metal-only fix\
            can use them: [join [lsort $spares]]"
    }
    result scan_coverage [expr {![llength $missing] && ![llength $plain] && ![llength $stitched_spares]}] $detail
    set core_lengths [lrange $lengths 0 [expr {$core_scan_chains - 1}]]
    if {[llength $core_lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    } else {
        set spread -1
    }
    result scan_balance [expr {$spread >= 0 && $spread <= 2}] "core chain lengths $core_lengths"

    # Scan enable buffer tree
    set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
    result scan_en_tree [expr {$scan_en_loads <= 8}] "scan_en port drives $scan_en_loads pins"
}

if {[wanted columns]} {
    # Every lane register clear of the TopMetal1 straps, in every column of every stage
    set strap_spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                lappend strap_spans [list [microns [$wire xMin]] [microns [$wire xMax]]]
            }
        }
    }
    set sites_file $build_dir/bitslice_sites.txt
    set columns [dict create]
    set close {}
    set sites 0
    if {[file exists $sites_file]} {
        set handle [open $sites_file]
        while {[gets $handle line] >= 0} {
            lassign $line name x y orient
            incr sites
            set inst [db_inst $name]
            set width [expr {$inst eq "NULL" ? 0.0 : [microns [[$inst getMaster] getWidth]]}]
            regexp $stage_pattern $name -> stage
            dict set columns "$stage $x" 1
            foreach span $strap_spans {
                lassign $span left right
                if {$x < $right + $strap_clearance - 0.001 && $left - $strap_clearance + 0.001 < $x + $width} {
                    lappend close [format "%s at %.2f" $name $x]
                    break
                }
            }
        }
        close $handle
    }
    result lane_columns [expr {$sites > 0 && [llength $strap_spans] > 0 && ![llength $close]}] \
        [format "%d lane registers in %d columns, %d TopMetal1 straps, %d registers closer than %.1f um to a strap%s" \
            $sites [dict size $columns] [llength $strap_spans] [llength $close] $strap_clearance \
            [expr {[llength $close] ? ": [lrange $close 0 4]" : ""}]]
}

if {[wanted pin_order]} {
    # Each edge's pins in the order of the reference layout
    proc edge_orders {pins die_x1 die_y1} {
        set edges [dict create west {} north {} east {} south {}]
        foreach pin $pins {
            lassign $pin name x y
            if {$x < 1.0} {
                dict lappend edges west [list $name $y]
            } elseif {$x > $die_x1 - 1.0} {
                dict lappend edges east [list $name $y]
            } elseif {$y < 1.0} {
                dict lappend edges south [list $name $x]
            } elseif {$y > $die_y1 - 1.0} {
                dict lappend edges north [list $name $x]
            } else {
                dict lappend edges none [list $name 0]
            }
        }
        dict map {edge pins} $edges { lmap pin [lsort -real -index 1 $pins] { lindex $pin 0 } }
    }
    set reference_pins {}
    set reference ""
    if {[info exists ::env(PIN_ORDER_DEF)] && [file exists $::env(PIN_ORDER_DEF)]} {
        set reference $::env(PIN_ORDER_DEF)
        set handle [open $reference]
        set in_pins 0
        set special 0
        set units 1000.0
        while {[gets $handle line] >= 0} {
            if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
                set units [expr {double($value)}]
            } elseif {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> x1 y1]} {
                set reference_die [list [expr {$x1 / $units}] [expr {$y1 / $units}]]
            } elseif {[regexp {^PINS [0-9]+} $line]} {
                set in_pins 1
            } elseif {[regexp {^END PINS} $line]} {
                break
            } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
                set pin_name $name
                set special [string match "*SPECIAL*" $line]
            } elseif {$in_pins && !$special && [regexp {(PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> status x y]} {
                lappend reference_pins [list $pin_name [expr {$x / $units}] [expr {$y / $units}]]
            }
        }
        close $handle
    }
    set own_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend own_pins [list [$bterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            break
        }
    }
    if {![llength $reference_pins] || ![info exists reference_die]} {
        result pin_order_reference 0 "no reference layout with pins (PIN_ORDER_DEF is [expr {[info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : "unset"}])"
    } else {
        set expected [edge_orders $reference_pins {*}$reference_die]
        set actual [edge_orders $own_pins $dx1 $dy1]
        foreach edge {west north east south none} {
            set want [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]
            set have [expr {[dict exists $actual $edge] ? [dict get $actual $edge] : {}}]
            if {$edge eq "none"} {
                result pin_order_edges [expr {![llength $want] && ![llength $have]}] \
                    "[llength $have] pins on no edge here, [llength $want] in the reference"
                continue
            }
            set first_difference ""
            for {set index 0} {$index < max([llength $want], [llength $have])} {incr index} {
                if {[lindex $want $index] ne [lindex $have $index]} {
                    set first_difference [format ", first difference at %d: %s here, %s in the reference" \
                        $index [lindex $have $index] [lindex $want $index]]
                    break
                }
            }
            result pin_order_$edge [expr {$first_difference eq ""}] \
                "[llength $have] pins here, [llength $want] in the order of $reference$first_difference"
        }
    }
}

set summary [expr {[llength $left_out] ? ", left out: [join $left_out {, }]" : ""}]
if {$failures} {
    puts "Floorplan checks: $failures failed$summary"
    exit 1
}
puts "Floorplan checks: all passed$summary"
