# Pictures of the compact variant before routing
# PICTURE_STAGE floorplan: SRAMs, keep-outs, pins and the grid of the floorplan
# PICTURE_STAGE spares: cells of the placed layout with the spare groups, without rails and straps
# PICTURE_STAGE congestion: the routing congestion map of a global route of the clock tree layout, with the
# flow's layer adjustments; this picture tool routes on its own, so its map shows where
# the routes crowd, and the flow's own router gives the overflow figures.

source compact/settings.tcl
set stage floorplan
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
if {$stage ni {floorplan spares congestion}} {
    error "PICTURE_STAGE must be floorplan, spares or congestion, not '$stage'"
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
set def_stage [dict get {floorplan floorplan spares spares congestion cts} $stage]
read_def $build_dir/$def_stage/$top.def

switch $stage {
    floorplan {
        save_image -resolution 1.5 -display_option {Layers/Metal1 false} $out
    }
    spares {
        # Spare cells in their own colour
        set spares [get_cells -quiet spare_*]
        if {![llength $spares]} {
            error "no spare cells in $build_dir/spares/$top.def"
        }
        gui::highlight_objects $spares 1
        save_image -resolution 1.5 -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
            -display_option {Layers/TopMetal1 false} $out
    }
    congestion {
        set_routing_layers -signal $min_signal_layer-$max_signal_layer
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        gui::set_heatmap Routing rebuild
        gui::dump_heatmap Routing [file rootname $out].csv
        save_image -resolution 1.5 -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
            -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
            -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
            -display_option {{Heat Maps/Routing Congestion} true} $out
    }
}
puts "Saved $out"
