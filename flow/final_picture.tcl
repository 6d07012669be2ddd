# Picture of the routed layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final/$top.def

# Hide the supply rails, which would cover the cells
save_image -resolution 2.0 -display_option {Layers/Metal1 false} \
    $build_dir/final/$top.png
puts "Saved $build_dir/final/$top.png"
