set previous 11_detail_route
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl

# filler cells only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/12_fill.odb
