# Closure routing with the spare inputs kept reachable

# Route every change of the closure as the route stage routes the layout
# The closure's repair rounds routed their new nets over four spare inputs of the first 1.4 layout,
# which a later metal fix could then not reach. Each detailed routing here takes the spare inputs off
# their tie nets, keeps Metal2 and Metal3 over every spare cell free, and routes the ties after it.
rename detailed_route unguarded_detailed_route
proc detailed_route {args} {
    global spare_keepout_layers spare_keepout_margin
    set block [ord::get_db_block]
    set ties {}
    set tie_nets [dict create]
    set held {}
    set keepouts {}
    set margin [dbu $spare_keepout_margin]

    # Take the spare inputs off their ties and block the layers over the spares
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g[0-9]+_} [$inst getName]] || [regexp {_tielo_} [$inst getName]]} continue
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend ties $iterm [$iterm getNet]
                dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
                $iterm disconnect
            }
        }
        set box [$inst getBBox]
        foreach layer $spare_keepout_layers {
            lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
        }
    }
    dict for {name net} $tie_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [expr {[llength $ties] / 2}] spare inputs taken off their ties, [llength $keepouts] keep-outs"
    unguarded_detailed_route {*}$args

    # Route the ties again with the keep-outs gone
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
    global_route -start_incremental
    foreach {iterm net} $ties {
        $iterm connect $net
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    global_route -end_incremental
    unguarded_detailed_route {*}$args
}
