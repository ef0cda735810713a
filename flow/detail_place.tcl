set previous 7_scan_stitch
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
source flow/reset_tree.tcl

# a buffer at every port that switches, then buffer trees for scan_en, the stitched chains and long nets
# before legalizing
buffer_ports
repair_design

# region members
# repair buffers and scan cells join no group by themselves. one that stands over a tile, its banks or
# their keep-outs joins that tile, or legalizing pushes it out into the spine.
set reach [expr {round(($sram_pin_keepout + $sram_height) * $dbu)}]
set spans {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend spans [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]] \
        [lindex [$region getGroups] 0]
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach {box group} $spans {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "regions: $joined added cells joined a tile"

detailed_placement
improve_placement
check_placement -verbose

# timing at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/place_ends.txt
report_worst_slack -max -digits 3 > $reports/place_summary.txt
report_tns -max -digits 3 >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area >> $reports/place_summary.txt

write_db $build_dir/8_place.odb
write_def $build_dir/place.def
