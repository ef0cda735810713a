source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth/synth.v
link_design $top

set scan_en_free 1
read_sdc constraints/func.sdc
source $wire_rc
set_dont_use $layout_dont_use

# area that enters placement
# flops count at the area of their scan twins and every tied pin at one tie cell, since the scan swap
# and the tie repair both come before placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
        continue
    }
    if {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        set loads [expr {[[[$inst getFirstOutput] getNet] getITermCount] - 1}]
        set area [expr {$area * max(1, $loads)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
set core_area [expr {($cell_area + $sram_area) / $start_utilization}]
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(round($rows * $row_height * $aspect / $site_width))}]
# the outline is frozen with the RTL, so the computed one only reports how far the netlist has moved
if {[info exists frozen_rows]} {
    puts [format "floorplan: the netlist alone would give %d rows of %d sites" $rows $sites]
    set rows $frozen_rows
    set sites $frozen_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.0f um2, %d SRAMs %.0f um2, core %.2f x %.2f um at %.1f%% utilization" \
    $cell_area $sram_count $sram_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# the two SRAM columns and the spine must fit beside each other
if {$core_width < 2 * $sram_width + $spine_min_width} {
    error "core width $core_width leaves less than $spine_min_width um of spine between the SRAM columns"
}

# margins of whole sites and rows keep the core, the rows and the tracks on one grid
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks
# Metal1 to Metal5 follow the cells' own pin grid (0.48 um across, 0.42 um along the rows). the platform's
# default pitches miss that grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# tie cells
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

set report [open $build_dir/reports/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "sram_area_um2 [format %.1f $sram_area]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "start_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]"
close $report

write_db $build_dir/1_floorplan.odb
