# core reset distribution
# synthesis and repair buffer the core reset as one long net, and on the first routed layout that gave a
# chain of about 40 buffers that turned back on itself and missed recovery into tile 2. the tree is built
# here instead from the loads' places. loads are grouped by the band between two SRAM rows of a column
# that they stand in, or by the spine, so that no branch crosses an SRAM. each band's tree ends in a
# buffer at its spine edge, and the spine carries the trunk from the synchronizer to these.
proc split_by_place {points limit spread} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $spread)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $spread] \
        [split_by_place [lrange $sorted $half end] $limit $spread]]
}

# the synchronizer's last stage reaches its loads through the scan mode multiplexer
proc reset_driver {synchronizer} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match "$synchronizer.stages\\\[1\\\]*" [plain_name $inst]]} {
            continue
        }
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            set cell [$load getInst]
            if {[string match sg13g2_mux2_* [[$cell getMaster] getName]]} {
                return [$cell findITerm X]
            }
        }
    }
    error "no scan mode multiplexer behind $synchronizer"
}

# groups of at most limit points near each other, each with a buffer at its centre or at place_at, and
# with repeaters every reset_span on the way to buffers below
proc reset_tree_level {points limit spread master prefix repeat {place_at {}}} {
    set block [ord::get_db_block]
    set span [expr {round($::reset_span * $::dbu)}]
    set repeater_master [[ord::get_db] findMaster [lindex $::reset_tree_cells 1]]
    set next {}
    set index 0
    foreach group [split_by_place $points $limit $spread] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {[llength $place_at] == 2} {
            lassign $place_at x y
        } elseif {[llength $place_at] == 1} {
            set x $place_at
        }
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        lappend ::reset_tree_nets $net
        set child 0
        foreach point $group {
            lassign $point child_x child_y iterm
            incr child
            set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
            set feed $net
            set count [expr {$repeat ? int(ceil(double($length) / $span)) - 1 : 0}]
            for {set step 1} {$step <= $count} {incr step} {
                set share [expr {double($step) / ($count + 1)}]
                set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater_${child}_$step]
                $repeater setLocation [expr {round($x + $share * ($child_x - $x))}] \
                    [expr {round($y + $share * ($child_y - $y))}]
                $repeater setPlacementStatus PLACED
                [$repeater findITerm A] connect $feed
                set feed [odb::dbNet_create $block ${name}_repeater_${child}_${step}_net]
                [$repeater findITerm X] connect $feed
                lappend ::reset_tree_nets $feed
                incr ::reset_tree_repeaters
            }
            $iterm disconnect
            $iterm connect $feed
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr ::reset_tree_buffers
    }
    return $next
}

proc build_reset_tree {synchronizer} {
    set block [ord::get_db_block]
    set driver [reset_driver $synchronizer]
    set root [$driver getNet]

    # buffers of synthesis and of earlier repair go first
    set removed 0
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            set branch [$output getNet]
            foreach load [$branch getITerms] {
                if {$load ne $output} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $branch
            incr removed
            lappend pending $net
            break
        }
    }

    # SRAM columns and their rows
    set die_middle [expr {[[$block getDieArea] xCenter]}]
    set west_edge 0
    set east_edge [[$block getDieArea] xMax]
    set rows {west {} east {}}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xCenter] < $die_middle} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
            dict lappend rows west [$box yMin]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
            dict lappend rows east [$box yMin]
        }
    }

    # loads by band
    set bands [dict create]
    set loads 0
    foreach iterm [$root getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $west_edge} {
            set side west
        } elseif {$x >= $east_edge} {
            set side east
        } else {
            set side spine
        }
        set band $side
        if {$side ne "spine"} {
            set below 0
            foreach bottom [dict get $rows $side] {
                if {$bottom < $y} {
                    incr below
                }
            }
            append band _$below
        }
        dict lappend bands $band [list $x $y $iterm]
        incr loads
    }

    set db [ord::get_db]
    set leaf_master [$db findMaster [lindex $::reset_tree_cells 0]]
    set branch_master [$db findMaster [lindex $::reset_tree_cells 1]]
    set root_master [$db findMaster [lindex $::reset_tree_cells 2]]
    set spread [expr {round($::reset_leaf_spread * $::dbu)}]
    set far [expr {1 << 40}]
    set ::reset_tree_nets {}
    set ::reset_tree_buffers 0
    set ::reset_tree_repeaters 0

    # leaves of up to reset_fanout loads, then each band's branches of up to reset_branching buffers, the
    # last at the band's spine edge
    set trunk_points {}
    dict for {band points} $bands {
        set points [reset_tree_level $points $::reset_fanout $spread $leaf_master reset_tree_${band}_1 0]
        if {$band eq "spine"} {
            lappend trunk_points {*}$points
            continue
        }
        set edge [expr {[string match west* $band] ? $west_edge : $east_edge}]
        set level 1
        while {[llength $points] > $::reset_branching} {
            incr level
            set points [reset_tree_level $points $::reset_branching $far $branch_master reset_tree_${band}_$level 1]
        }
        lappend trunk_points {*}[reset_tree_level $points $::reset_branching $far $branch_master \
            reset_tree_${band}_edge 1 [list $edge]]
    }

    # trunk along the spine up to one root beside the synchronizer
    set level 0
    while {[llength $trunk_points] > $::reset_branching} {
        incr level
        set trunk_points [reset_tree_level $trunk_points $::reset_branching $far $branch_master \
            reset_tree_trunk_$level 1]
    }
    set trunk_points [reset_tree_level $trunk_points $::reset_branching $far $root_master reset_tree_root 1 \
        [[$driver getInst] getLocation]]
    [lindex $trunk_points 0 2] connect $root

    # the tree's wires keep double spacing, so that switching wires beside them can't pull a reset low,
    # and later repairs leave the tree as built, since their buffers for the same hazard strung chains of
    # up to 20 cells into it
    foreach net $::reset_tree_nets {
        assign_ndr -ndr reset_tree -net [$net getName]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    puts "reset tree: $synchronizer drives $loads loads in [dict size $bands] bands through\
        $::reset_tree_buffers buffers and $::reset_tree_repeaters repeaters, $removed buffers removed"
}

create_ndr -name reset_tree -spacing *2
foreach synchronizer $reset_tree_synchronizers {
    build_reset_tree $synchronizer
}
