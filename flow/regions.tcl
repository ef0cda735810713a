set previous 3_macros
source flow/open.tcl

set core [$block getCoreArea]
set density [free_density]
set keepout [expr {round($sram_pin_keepout * $dbu)}]
set spine_reserve [expr {round($spine_min_width / 2 * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# tile regions
# tile k lies between its odd bank (south) and its even bank (north), inside both pin keep-outs. it is
# as wide as its column, or wider into the spine where its cells need more room at the mean density of
# the free core, while the spine keeps its least width. the two bank wrappers join the lanes, since their
# ties and buffers sit at the SRAM pins that face the tile.
foreach tile $tile_names even $even_bank_names odd $odd_bank_names index {0 1 2 3} {
    set south [[find_sram $odd] getBBox]
    set north [[find_sram $even] getBBox]
    set bottom [expr {[$south yMax] + $keepout}]
    set top [expr {[$north yMin] - $keepout}]
    set cells [area_under [list $tile $even $odd]]
    set width [expr {max([$south dx], round($cells / $density / (double($top - $bottom) / $dbu) * $dbu))}]
    if {[$south xMin] < $middle} {
        set left [$south xMin]
        set right [expr {min($left + $width, $middle - $spine_reserve)}]
    } else {
        set right [$south xMax]
        set left [expr {max($right - $width, $middle + $spine_reserve)}]
    }

    set region [odb::dbRegion_create $block tile_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region tile_$index]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        set name [plain_name $inst]
        if {[string first $tile. $name] == 0 || [string first $even. $name] == 0 || [string first $odd. $name] == 0} {
            $group addInst $inst
            incr members
        }
    }
    set box_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
    puts [format "regions: tile_%d holds %d cells, %.0f um2 in %.1f x %.1f um (%.1f%%)" $index $members $cells \
        [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}] [expr {100 * $cells / $box_area}]]
}

write_db $build_dir/4_regions.odb
