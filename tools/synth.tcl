lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl
set_thread_count $threads

# libraries
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
read_lef $cell_lefs

# design
read_rtl -top $top {*}$rtl_files
set_flatten_separator $separator
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules are kept only so that every cell carries its instance path, by which the floorplan finds the
# tile regions. logic is still optimized across the borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# constraints
set scan_en_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

# the clock gates are instantiated in the RTL and must survive even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/synth.v
