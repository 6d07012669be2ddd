# Picture of the placed layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/place/$top.def

# Hide the rails and straps, which would cover the cells
save_image -resolution 1.5 -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
    $build_dir/place/$top.png
puts "Saved $build_dir/place/$top.png"
