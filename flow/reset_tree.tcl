# core reset distribution
# synthesis and repair buffer the core reset as one long net, and on the first routed layout that gave a
# chain of about 40 buffers that turned back on itself and missed recovery into tile 2. the tree is built
# here instead from the loads' places: groups of at most reset_fanout loads are split off by halving the
# longer side, each group gets a buffer at its centre, and the buffers are grouped again in the same way
# up to one root buffer beside the synchronizer.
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

proc build_reset_tree {synchronizer} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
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

    # loads by place
    set points {}
    foreach iterm [$root getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set loads [llength $points]

    # leaves take up to reset_fanout loads, the branches above them up to reset_branching buffers, and a
    # branch longer than reset_span gets repeaters along it
    set db [ord::get_db]
    set leaf_master [$db findMaster [lindex $::reset_tree_cells 0]]
    set branch_master [$db findMaster [lindex $::reset_tree_cells 1]]
    set root_master [$db findMaster [lindex $::reset_tree_cells 2]]
    set span [expr {round($::reset_span * $dbu)}]
    set level 0
    set added 0
    set repeaters 0
    set tree_nets {}
    while {$level == 0 || [llength $points] > 1} {
        incr level
        set limit [expr {$level == 1 ? $::reset_fanout : $::reset_branching}]
        set spread [expr {$level == 1 ? round($::reset_leaf_spread * $dbu) : 1 << 40}]
        set groups [split_by_place $points $limit $spread]
        set next {}
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach point $group {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set master [expr {$level == 1 ? $leaf_master : $branch_master}]
            if {[llength $groups] == 1} {
                lassign [[$driver getInst] getLocation] x y
                set master $root_master
            }
            set name reset_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            lappend tree_nets $net
            foreach point $group {
                lassign $point child_x child_y iterm
                set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
                set feed $net
                if {$level > 1 && $length > $span} {
                    set count [expr {int(ceil(double($length) / $span)) - 1}]
                    for {set step 1} {$step <= $count} {incr step} {
                        set share [expr {double($step) / ($count + 1)}]
                        set repeater_name ${name}_repeater_${child_x}_${child_y}_$step
                        set repeater [odb::dbInst_create $block $branch_master $repeater_name]
                        $repeater setLocation [expr {round($x + $share * ($child_x - $x))}] \
                            [expr {round($y + $share * ($child_y - $y))}]
                        $repeater setPlacementStatus PLACED
                        [$repeater findITerm A] connect $feed
                        set feed [odb::dbNet_create $block ${repeater_name}_net]
                        [$repeater findITerm X] connect $feed
                        lappend tree_nets $feed
                        incr repeaters
                    }
                }
                $iterm disconnect
                $iterm connect $feed
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr added
        }
        set points $next
    }
    [lindex $points 0 2] connect $root

    # the tree's wires keep double spacing, so that switching wires beside them can't pull a reset low,
    # and later repairs leave the tree as built, since their buffers for the same hazard strung chains of
    # up to 20 cells into it
    foreach net $tree_nets {
        assign_ndr -ndr reset_tree -net [$net getName]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    puts "reset tree: $synchronizer drives $loads loads through $added buffers in $level levels and\
        $repeaters repeaters, $removed buffers removed"
}

create_ndr -name reset_tree -spacing *2
foreach synchronizer $reset_tree_synchronizers {
    build_reset_tree $synchronizer
}
