set previous 14_metal_fill
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl
source flow/parasitics.tcl

# release 1.0's final database is read from its own build folder, and everything the ECO writes goes
# to the ECO's folder
set release_dir $build_dir
set build_dir $::env(ECO_DIR)
set reports $build_dir/reports
file mkdir $reports
set prefix $::env(ECO_PREFIX)
set filler_prefix ${prefix}fill_

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc corners {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc meets {box boxes} {
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return 1
        }
    }
    return 0
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# release timing
foreach corner {slow fast} {
    read_spef -corner $corner $release_dir/final_$corner.spef
}
read_sdc constraints/func.sdc
set slack [dict create]
foreach corner {slow fast} {
    foreach side {max min} {
        dict set slack release $corner $side [worst_slack -corner $corner -$side]
    }
}

# start state
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# patch
# the cones of the changed registers, as the cone copy wrote them from release 1.1's netlist
global_route -start_incremental

set patch [open $::env(ECO_PATCH)]
set records [split [string trim [read $patch]] \n]
close $patch

set wanted [dict create]
foreach record $records {
    lassign $record kind key type name
    if {$kind eq "cut" && $type eq "pin"} {
        dict set wanted $name 1
    } elseif {$kind eq "data"} {
        dict set wanted $key 1
    }
}
set found [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $wanted $name]} {
        dict set found $name $inst
    }
}
dict for {name unused} $wanted {
    if {![dict exists $found $name]} {
        error "eco: no instance $name in the release database"
    }
}

# an input port whose net feeds a single buffer is read behind that buffer, as release 1.0's own logic
# reads it: a new cell on the port net itself would meet the port with no buffer between
proc behind_port_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        return $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            puts "eco: port net [$net getName] is read behind its buffer [$inst getName], net [[$iterm getNet] getName]"
            return [$iterm getNet]
        }
    }
    return $net
}

set nets [dict create]
set added {}
set touched [dict create]
set old_data_nets {}
set data_pins {}
foreach record $records {
    switch [lindex $record 0] {
        cut {
            lassign $record kind key type name pin
            if {$type eq "port"} {
                set net [behind_port_buffer [[$block findBTerm $name] getNet]]
            } else {
                set iterm [[dict get $found $name] findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $prefix[plain $name]_$pin]
                    $iterm connect $net
                }
            }
            dict set nets $key $net
        }
        net {
            dict set nets [lindex $record 1] [odb::dbNet_create $block [lindex $record 1]]
        }
        cell {
            lassign $record kind name master
            lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        connect {
            lassign $record kind name pin key
            [[$block findInst $name] findITerm $pin] connect [dict get $nets $key]
        }
        data {
            lassign $record kind name pin key
            set iterm [[dict get $found $name] findITerm $pin]
            set old [$iterm getNet]
            lappend data_pins [[dict get $found $name] getName]/$pin
            $iterm disconnect
            $iterm connect [dict get $nets $key]
            if {$old ne "NULL"} {
                lappend old_data_nets $old
            }
        }
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
puts "eco: [llength $added] cells added, [llength $old_data_nets] register data pins moved"

# dead logic
# a cell whose outputs reach no cell input and no port is removed, and the cells that fed it are looked at
# again. registers, macros, clock network cells and antenna diodes are never taken as logic. a diode left
# on a net that the sweep destroys goes with it.
proc protected {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {$load ne $inst && [$other isInputSignal] && [[$load getMaster] getType] ne "CORE_ANTENNACELL"} {
                return 0
            }
        }
    }
    return 1
}

set removed_cells {}
set candidates {}
foreach net $old_data_nets {
    dict set touched [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend candidates [$iterm getInst]
        }
    }
}
set gone [dict create]
while {[llength $candidates] > 0} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[dict exists $gone $inst] || [protected $inst] || ![drives_nothing $inst]} {
        continue
    }
    set feeds {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend feeds $net
        }
    }
    foreach net $outputs {
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            if {$diode ne $inst} {
                lappend removed_cells [list [$diode getName] [[$diode getMaster] getName] [corners $diode]]
                dict set gone $diode 1
                odb::dbInst_destroy $diode
            }
        }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] [corners $inst]]
    dict set gone $inst 1
    odb::dbInst_destroy $inst
    foreach net $outputs {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach net $feeds {
        dict set touched [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [$iterm getInst]
            }
        }
    }
}
puts "eco: [llength $removed_cells] dead cells removed"

# placement targets
# each new cell goes to the median of the pins it connects to, placed cells and ports fixed and new
# cells moved in turn, so that a chain of new cells lies along its path
set is_new [dict create]
foreach inst $added {
    dict set is_new $inst 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $added {
    set fixed {}
    set free {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $is_new $peer]} {
                lappend free $peer
            } elseif {[$peer isPlaced]} {
                lappend fixed [center $peer]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set anchors $inst $fixed
    dict set neighbours $inst $free
}
set target [dict create]
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        set points [dict get $anchors $inst]
        foreach peer [dict get $neighbours $inst] {
            if {[dict exists $target $peer]} {
                lappend points [dict get $target $peer]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set xs {}
        set ys {}
        foreach point $points {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        dict set target $inst [list [median $xs] [median $ys]]
    }
}

# free sites
# each row holds its filler cells and the gaps of the removed cells as segments; a new cell takes the
# nearest run of touching segments that is wide enough, and only the fillers under it are removed
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [$row getOrient] [[$row getSite] getWidth]]
}
set segments [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
foreach cell $removed_cells {
    lassign [lindex $cell 2] x1 y1 x2 y2
    if {[dict exists $rows $y1]} {
        dict lappend segments $y1 [list $x1 $x2 free]
    }
}
dict for {y list} $segments {
    dict set segments $y [lsort -integer -index 0 $list]
}

set removed_fillers {}
set search [expr {round(60.0 * $dbu)}]
set order {}
foreach inst $added {
    lappend order [list $inst [[$inst getMaster] getWidth]]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
    lassign $entry inst width
    lassign [dict get $target $inst] tx ty
    set height [[$inst getMaster] getHeight]
    set tx [expr {$tx - $width / 2}]
    set ty [expr {$ty - $height / 2}]
    set best {}
    set best_cost {}
    dict for {y list} $segments {
        set dy [expr {abs($y - $ty)}]
        if {$dy > $search} {
            continue
        }
        set site [lindex [dict get $rows $y] 2]
        set run_start {}
        set run_end {}
        foreach segment [concat $list [list {-1 -1 end}]] {
            lassign $segment x1 x2
            if {$run_end ne {} && $x1 == $run_end} {
                set run_end $x2
                continue
            }
            if {$run_end ne {} && $run_end - $run_start >= $width} {
                set x [expr {min(max($tx, $run_start), $run_end - $width)}]
                set x [expr {$run_start + (($x - $run_start) / $site) * $site}]
                set cost [expr {abs($x - $tx) + $dy}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $y $x]
                }
            }
            set run_start $x1
            set run_end $x2
        }
    }
    if {$best eq {}} {
        error "eco: no free sites within [expr {$search / $dbu}] um of [$inst getName]"
    }
    lassign $best y x
    set kept {}
    foreach segment [dict get $segments $y] {
        lassign $segment x1 x2 filler
        if {$x2 <= $x || $x1 >= $x + $width} {
            lappend kept $segment
            continue
        }
        if {$filler ne "free"} {
            lappend removed_fillers [list [$filler getName] [[$filler getMaster] getName] [corners $filler]]
            odb::dbInst_destroy $filler
        }
        if {$x1 < $x} {
            lappend kept [list $x1 $x free]
        }
        if {$x2 > $x + $width} {
            lappend kept [list [expr {$x + $width}] $x2 free]
        }
    }
    dict set segments $y [lsort -integer -index 0 $kept]
    $inst setOrient [lindex [dict get $rows $y] 1]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $removed_fillers] filler cells removed for the new cells"

# legal placement, with every cell of the release locked
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix $filler_prefix $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/eco_placement.txt

# figures of the placement
set added_fillers 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        if {[string first $filler_prefix $name] == 0} {
            incr added_fillers
        }
        continue
    }
    lassign [dict get $start $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}

# routing
# every net whose pins changed or moved loses its wires and is routed again
set rerouted {}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental

# metal fill is taken off wherever the new routes may run: the guides of the rerouted nets, grown by
# window_margin, on Metal1 to Metal5. TopMetal1 carries no signal and keeps its fill.
set window_margin [expr {round(2.0 * $dbu)}]
set bin [expr {round(20.0 * $dbu)}]
set windows {}
set window_bins [dict create]
foreach net $rerouted {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set window [list [expr {[$box xMin] - $window_margin}] [expr {[$box yMin] - $window_margin}] \
            [expr {[$box xMax] + $window_margin}] [expr {[$box yMax] + $window_margin}]]
        lappend windows $window
        lassign $window x1 y1 x2 y2
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                dict lappend window_bins $i,$j $window
            }
        }
    }
}

proc in_windows {box} {
    global bin window_bins
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            if {![dict exists $window_bins $i,$j]} {
                continue
            }
            foreach window [dict get $window_bins $i,$j] {
                lassign $window x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set routed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $routed_layers && [in_windows [$fill getRect]]} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
puts "eco: $fill_removed fill shapes removed along the new routes"

# the rest of the fill leaves the design for the route and is put back unchanged after it. the metal fill
# stage keeps only the default spacing to the clock nets, whose rule asks for more, and the router rewires
# every clock net that it finds so, whether or not the ECO touched it.
set kept_fill {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend kept_fill [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    odb::dbFill_destroy $fill
}

# wires held in place
# the router also moves wires of other nets to make way for the new ones. a net whose guides cross no new
# cell is made special for the route, which keeps its wires fixed. the nets over the new cells stay free,
# because holding those too leaves some new pins with no access point.
set access_margin [expr {round(1.0 * $dbu)}]
set cell_boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend cell_boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
        [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
}
set held {}
set free 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set over 0
    foreach guide [$net getGuides] {
        if {[meets [$guide getBox] $cell_boxes]} {
            set over 1
            break
        }
    }
    if {$over} {
        incr free
    } else {
        $net setSpecial
        lappend held $net
    }
}
puts "eco: [llength $held] nets held for the route, $free nets over the new cells free"

detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $route_seed -verbose 1
foreach net $held {
    $net clearSpecial
}
check_antennas -report_file $reports/eco_route_antennas.txt

# fill put back, less any shape within fill_spacing of a new wire
set fill_spacing [expr {round(1.0 * $dbu)}]
set wire_bins [dict create]
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
        set x1 [expr {[$shape xMin] - $fill_spacing}]
        set y1 [expr {[$shape yMin] - $fill_spacing}]
        set x2 [expr {[$shape xMax] + $fill_spacing}]
        set y2 [expr {[$shape yMax] + $fill_spacing}]
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                dict lappend wire_bins $i,$j [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
set fill_restored 0
set fill_left_out 0
foreach entry $kept_fill {
    lassign $entry layer opc mask x1 y1 x2 y2
    set near 0
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$near} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$near} {incr j} {
            if {![dict exists $wire_bins $i,$j]} {
                continue
            }
            foreach other [dict get $wire_bins $i,$j] {
                lassign $other a1 b1 a2 b2
                if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
                    set near 1
                    break
                }
            }
        }
    }
    if {$near} {
        incr fill_left_out
    } else {
        odb::dbFill_create $block $opc $mask $layer $x1 $y1 $x2 $y2
        incr fill_restored
    }
}
puts "eco: $fill_restored fill shapes put back, $fill_left_out left out beside new wires"

# critical nets, as the metal fill stage finds them
read_routed_parasitics unfilled
read_sdc constraints/func.sdc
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

# metal fill again
# each call of the fill costs about a second whatever its area, so it is drawn once in each tile of
# fill_tile that a window meets, over the windows' extent in that tile. the fill keeps its spacing to the
# fill already there and so lands only in gaps. new shapes outside the windows are taken off again, as
# are new shapes near a signal pin of the block or beside a critical net, which the metal fill stage keeps
# clear.
set fill_tile [expr {round(200.0 * $dbu)}]
set die [$block getDieArea]
set edge_margin [expr {round(2.0 * $dbu)}]
set tile_areas [dict create]
foreach window $windows {
    lassign $window x1 y1 x2 y2
    set x1 [expr {max($x1, [$die xMin] + $edge_margin)}]
    set y1 [expr {max($y1, [$die yMin] + $edge_margin)}]
    set x2 [expr {min($x2, [$die xMax] - $edge_margin)}]
    set y2 [expr {min($y2, [$die yMax] - $edge_margin)}]
    for {set i [expr {$x1 / $fill_tile}]} {$i <= $x2 / $fill_tile} {incr i} {
        for {set j [expr {$y1 / $fill_tile}]} {$j <= $y2 / $fill_tile} {incr j} {
            set area [list [expr {max($x1, $i * $fill_tile)}] [expr {max($y1, $j * $fill_tile)}] \
                [expr {min($x2, ($i + 1) * $fill_tile)}] [expr {min($y2, ($j + 1) * $fill_tile)}]]
            if {[dict exists $tile_areas $i,$j]} {
                lassign [dict get $tile_areas $i,$j] a1 b1 a2 b2
                set area [list [expr {min($a1, [lindex $area 0])}] [expr {min($b1, [lindex $area 1])}] \
                    [expr {max($a2, [lindex $area 2])}] [expr {max($b2, [lindex $area 3])}]]
            }
            dict set tile_areas $i,$j $area
        }
    }
}

proc tile_of {box} {
    global fill_tile
    return [expr {[$box xMin] / $fill_tile}],[expr {[$box yMin] / $fill_tile}]
}

set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set old_fill [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[dict exists $tile_areas [tile_of $box]]} {
        dict set old_fill [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
}
dict for {tile area} $tile_areas {
    lassign $area x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
        density_fill -rules flow/fill_rules.json \
            -area [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] \
                [expr {double($y2) / $dbu}]]
    }
}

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
set critical_clearance [expr {round(1.5 * $dbu)}]
set keepouts [dict create]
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

# new fill also keeps the spacing of the clock and reset trees' rules (0.56 um at most) on their own
# layer. the metal fill stage gives those nets only the default spacing, and a redrawn tile would add to it.
set rule_clearance [expr {round(0.6 * $dbu)}]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
        continue
    }
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set x1 [expr {[$shape xMin] - $rule_clearance}]
        set y1 [expr {[$shape yMin] - $rule_clearance}]
        set x2 [expr {[$shape xMax] + $rule_clearance}]
        set y2 [expr {[$shape yMax] + $rule_clearance}]
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                dict lappend keepouts $layer,$i,$j [list $x1 $y1 $x2 $y2]
            }
        }
    }
}

set fill_added 0
set fill_dropped 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {![dict exists $tile_areas [tile_of $box]]} {
        continue
    }
    set layer [[$fill getTechLayer] getName]
    if {[dict exists $old_fill [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        continue
    }
    set drop [expr {$layer ni $routed_layers || ![in_windows $box] || [meets $box $pin_boxes]}]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$drop} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin && !$drop} {incr j} {
            if {[dict exists $keepouts $layer,$i,$j] && [meets $box [dict get $keepouts $layer,$i,$j]]} {
                set drop 1
            }
        }
    }
    if {$drop} {
        odb::dbFill_destroy $fill
        incr fill_dropped
    } else {
        incr fill_added
    }
}
puts "eco: [dict size $tile_areas] tiles filled, $fill_added fill shapes drawn again, $fill_dropped drawn outside the windows or too near a pin, a critical net or a tree"

write_db $build_dir/eco.odb
write_def $build_dir/final.def

drt::check_drc -output_file $reports/final_drc.rpt
set antenna_violations [check_antennas -report_file $reports/final_antennas.txt]

# routed timing
read_routed_parasitics final
read_sdc constraints/func.sdc
foreach corner {slow fast} {
    foreach side {max min} {
        dict set slack eco $corner $side [worst_slack -corner $corner -$side]
    }
}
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
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -to [get_pins $data_pins] -group_path_count 8 \
        -format full_clock_expanded -digits 3 > $reports/eco_registers_$corner.txt
}
report_design_area >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# record
proc lines_of {path} {
    if {![file exists $path]} {
        return 0
    }
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    return [expr {$text eq {} ? 0 : [llength [split $text \n]]}]
}

set record [open $reports/eco.txt w]
puts $record "cells added           [llength $added] logic, $added_fillers filler ($filler_prefix*)"
puts $record "cells removed         [llength $removed_cells] dead, [llength $removed_fillers] filler"
puts $record "cells resized         [llength $resized]"
puts $record "cells moved           [llength $moved]"
puts $record "nets rerouted         [llength $rerouted]"
puts $record "nets held             [llength $held], $free free over the new cells"
puts $record "fill shapes           $fill_removed removed along the new routes, $fill_added drawn again, $fill_left_out left out beside new wires"
puts $record "placement report      [lines_of $reports/eco_placement.txt] lines"
puts $record "route check report    [lines_of $reports/final_drc.rpt] lines"
puts $record "antenna violations    $antenna_violations"
puts $record ""
puts $record [format "%-8s %-6s %10s %10s" corner check release eco]
foreach corner {slow fast} {
    foreach side {max min} {
        puts $record [format "%-8s %-6s %10.3f %10.3f" $corner [dict get {max setup min hold} $side] \
            [dict get $slack release $corner $side] [dict get $slack eco $corner $side]]
    }
}
puts $record ""
foreach {title list} [list "removed cells" $removed_cells "removed fillers" $removed_fillers] {
    puts $record "$title:"
    foreach cell $list {
        puts $record "  [lindex $cell 0] [lindex $cell 1]"
    }
}
puts $record "moved cells: $moved"
puts $record "resized cells: $resized"
puts $record "rerouted nets:"
foreach net $rerouted {
    puts $record "  [$net getName]"
}
close $record
