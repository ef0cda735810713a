source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/place.def

# the whole die at 1200 pixels across; without an explicit area the offscreen view has no size
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1200}] $build_dir/place.png
