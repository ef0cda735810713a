set previous 10_global_route
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers

set reports $build_dir/reports
detailed_route -output_drc $reports/detail_route_drc.rpt -or_seed $route_seed -verbose 1

check_antennas -report_file $reports/detail_route_antennas.txt

write_db $build_dir/11_detail_route.odb
