set previous 9_clock_tree
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers

# capacity
# Metal2 carries the cells' pin access and Metal3 most short wires, so the global router leaves more of
# them free for the detailed router. that halves the detailed routing time at this size.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# antenna diodes at the inputs
# the block's abstract view carries no antenna values, so a top's router can't see the gates behind the
# input pins. a diode beside each input's first gate protects them from any wire that the top joins to the
# pin. it stands in that gate's tile, if it has one.
set diode_master [$db findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    set sink [[lindex $iterms 0] getInst]
    set name port_diode_[string map {[ _ ] _} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master $name]
    lassign [$sink getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set group [$sink getGroup]
    if {$group ne "NULL"} {
        $group addInst $diode
    }
    odb::dbITerm_connect [$diode findITerm A] $net
    incr diodes
}
puts "antenna: $diodes diodes at the inputs"
global_connect
detailed_placement
check_placement -verbose

set reports $build_dir/reports
global_route -congestion_report_file $reports/congestion.rpt

# repair on routed wire estimates
# hold gets route_hold_margin over the clock tree stage's margin, because the routed reading at the fast
# corner, with its least wire capacitance, is lower than these estimates. on run 14's layout, of the
# ends that sign-off read under 0.2 ns, 95% stood at most 0.06 ns below the estimate here. a margin of
# 0.2 ns padded 9,846 ends with 7,916 buffers, and the routed design then missed setup by 0.11 ns before
# the ECO. 0.15 ns padded 2,757 ends with 2,383 buffers and left setup met before the ECO.
# only the nets that the repair touches are routed again, because a second full route took over ten
# minutes and led long nets round the spine.
estimate_parasitics -global_routing
# port budgets follow the clock arrivals on the routed estimates
read_sdc constraints/func.sdc
global_route -start_incremental
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_route_summary.txt
report_tns -max -digits 3 >> $reports/global_route_summary.txt
report_worst_slack -min -digits 3 >> $reports/global_route_summary.txt
report_tns -min -digits 3 >> $reports/global_route_summary.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3 >> $reports/global_route_summary.txt
    report_checks -path_delay max -corner $corner -group_path_count $report_paths -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/global_route_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count $report_paths -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/global_route_hold_$corner.txt
}
report_design_area >> $reports/global_route_summary.txt
report_wire_length -summary -global_route >> $reports/global_route_summary.txt

write_db $build_dir/10_global_route.odb
