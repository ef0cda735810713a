set previous 13_eco
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl
source flow/parasitics.tcl

# timing before the fill
read_routed_parasitics unfilled
read_sdc constraints/func.sdc
set reports $build_dir/reports
set timing_report [open $reports/metal_fill_timing.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        puts $timing_report [format "unfilled %s %s %.3f" $corner $side [worst_slack -corner $corner -$side]]
    }
}

# critical nets
# the extraction takes every fill shape as grounded metal, and fill beside the nets of the worst paths took
# 0.09 ns from the worst setup path. nets on paths within critical_margin of failing therefore keep the fill
# critical_clearance away on their own layer and the layers next to it.
set critical_margin 0.25
set critical_nets [dict create]
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $critical_margin] {
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set critical_nets [sta::sta_to_db_net $net] 1
            }
        }
    }
}

# metal fill, Metal1 to TopMetal1
# the rules' spacing keeps the fill off every wire, pin, strap and SRAM obstruction. the fill covers the die
# less a margin at its edge, since the core alone leaves Metal2 under the kit's global density. TopMetal2 is
# the chip's and gets none.
set edge_margin 2.0
set die [$block getDieArea]
set fill_area [list $edge_margin $edge_margin [expr {double([$die xMax]) / $dbu - $edge_margin}] \
    [expr {double([$die yMax]) / $dbu - $edge_margin}]]
density_fill -rules flow/fill_rules.json -area $fill_area

# pin access
# fill within pin_clearance of a signal pin is removed, so the chip's wire reaches the pin on any side
set pin_clearance [expr {round(5.0 * $dbu)}]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
                [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
        }
    }
}
set edge_band [expr {round(10.0 * $dbu)}]
set removed 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[$box xMin] > $edge_band && [$box yMin] > $edge_band && [$box xMax] < [$die xMax] - $edge_band &&
            [$box yMax] < [$die yMax] - $edge_band} {
        continue
    }
    foreach pin $pin_boxes {
        lassign $pin x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "metal fill: $removed shapes removed at the pins"

# fill beside critical nets
# each wire segment of a critical net, grown by critical_clearance, is entered in a grid of bins for its layer
# and the layers below and above, and a fill shape that meets one on its own layer is removed
set critical_clearance [expr {round(1.5 * $dbu)}]
set bin [expr {round(20.0 * $dbu)}]
set keepouts [dict create]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
dict for {net unused} $critical_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [lsearch -exact $fill_layers [[$shape getTechLayer] getName]]
        set x1 [expr {[$shape xMin] - $critical_clearance}]
        set y1 [expr {[$shape yMin] - $critical_clearance}]
        set x2 [expr {[$shape xMax] + $critical_clearance}]
        set y2 [expr {[$shape yMax] + $critical_clearance}]
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                foreach layer [lrange $fill_layers [expr {max(0, $level - 1)}] [expr {$level + 1}]] {
                    dict lappend keepouts $layer,$i,$j [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}
set cleared 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    set hit 0
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$hit} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin && !$hit} {incr j} {
            if {![dict exists $keepouts $layer,$i,$j]} {
                continue
            }
            foreach keepout [dict get $keepouts $layer,$i,$j] {
                lassign $keepout x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        odb::dbFill_destroy $fill
        incr cleared
    }
}
puts "metal fill: [dict size $critical_nets] critical nets, $cleared shapes removed beside them"

set fill_report [open $reports/metal_fill.txt w]
puts $fill_report [format "%-10s %8s %12s" layer shapes area_um2]
set shapes [dict create]
set area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr shapes $layer
    dict incr area $layer [expr {wide([$box dx]) * [$box dy]}]
}
foreach layer [dict keys $shapes] {
    puts $fill_report [format "%-10s %8d %12.0f" $layer [dict get $shapes $layer] \
        [expr {double([dict get $area $layer]) / $dbu / $dbu}]]
}
close $fill_report

write_db $build_dir/14_metal_fill.odb
write_def $build_dir/final.def

drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt

# routed timing
read_routed_parasitics final
read_sdc constraints/func.sdc
foreach corner {slow fast} {
    foreach side {max min} {
        puts $timing_report [format "filled %s %s %.3f" $corner $side [worst_slack -corner $corner -$side]]
    }
}
close $timing_report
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

# SRAM pins
set sram_inputs [get_pins -filter "direction == input" *u_macro/A_*]
set sram_outputs [get_pins -filter "direction == output" *u_macro/A_*]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to $sram_inputs -group_path_count 4 \
        -format full_clock_expanded -digits 3 > $reports/final_sram_setup_$corner.txt
    report_checks -path_delay min -corner $corner -to $sram_inputs -group_path_count 4 \
        -format full_clock_expanded -digits 3 > $reports/final_sram_hold_$corner.txt
    report_checks -path_delay min_max -corner $corner -from $sram_outputs -group_path_count 4 \
        -format full_clock_expanded -digits 3 > $reports/final_sram_read_$corner.txt
}
report_design_area >> $reports/final_summary.txt
report_wire_length -summary -detailed_route >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_clock_skew.txt
report_clock_latency -digits 3 >> $reports/final_clock_skew.txt
