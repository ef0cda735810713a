set previous 11_detail_route
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl

# filler cells only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/12_fill.odb
write_def $build_dir/final.def

set reports $build_dir/reports
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt

# routed timing
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $build_dir/final.spef
report_worst_slack -max -digits 3 > $reports/final_summary.txt
report_tns -max -digits 3 >> $reports/final_summary.txt
report_worst_slack -min -digits 3 >> $reports/final_summary.txt
report_tns -min -digits 3 >> $reports/final_summary.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3 >> $reports/final_summary.txt
    report_checks -path_delay max -corner $corner -group_path_count $report_paths -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count $report_paths -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_hold_$corner.txt
}
report_design_area >> $reports/final_summary.txt
report_wire_length -summary -detailed_route >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_clock_skew.txt
report_clock_latency -digits 3 >> $reports/final_clock_skew.txt
