source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final.def

# cells, SRAMs and supply straps, without the wiring that would cover the floorplan
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4} {
    gui::set_display_controls "Layers/$layer" visible false
}

# the whole die at 800 pixels across; without an explicit area the offscreen view has no size
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 800}] $build_dir/final.png
