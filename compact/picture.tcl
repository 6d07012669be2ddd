# Pictures of the compact variant before routing
# PICTURE_STAGE floorplan: SRAMs, keep-outs, pins and the grid of the floorplan
# PICTURE_STAGE spares: cells of the placed layout with its spares, without rails and straps (the congestion
# map marks the spare groups)
# PICTURE_STAGE corner: the routed layout at the west end of the queue channel and the north-west corner
# of queue bank 1, at a finer scale
# PICTURE_STAGE congestion: the routing congestion map of a global route of the clock tree layout, with the
# flow's layer adjustments, as numbers per routing cell; this picture tool routes on its own, so its map
# shows where the routes crowd, and the flow's own router gives the overflow figures.

source compact/settings.tcl
set stage floorplan
# Microns per pixel
set resolution 2.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
if {$stage ni {floorplan spares congestion corner}} {
    error "PICTURE_STAGE must be floorplan, spares, congestion or corner, not '$stage'"
}
set out [file normalize $build_dir/pictures/$stage.png]
if {[info exists ::env(PICTURE_FILE)]} {
    set out [file normalize $::env(PICTURE_FILE)]
}
file mkdir [file dirname $out]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set def_stage [dict get {floorplan floorplan spares spares congestion cts corner final} $stage]
read_def $build_dir/$def_stage/$top.def

switch $stage {
    floorplan {
        save_image -resolution $resolution -display_option {Layers/Metal1 false} $out
    }
    spares {
        save_image -resolution $resolution -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
            -display_option {Layers/TopMetal1 false} $out
    }
    corner {
        save_image -resolution 0.25 -area {880 120 1120 420} -display_option {Layers/TopMetal1 false} $out
    }
    congestion {
        # The heat map fills only in a session with the graphical interface, and that session's image
        # writer gives no picture offscreen, so the map goes out as numbers and compact/congestion_map.py
        # draws it
        if {![gui::enabled]} {
            error "the congestion map needs a session with the graphical interface (openroad -gui)"
        }
        set_routing_layers -signal $min_signal_layer-$max_signal_layer
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        gui::set_heatmap Routing rebuild
        set out [file rootname $out].csv
        gui::dump_heatmap Routing $out
    }
}
puts "Saved $out"
exit
