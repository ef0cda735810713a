set previous 8_place
set both_corners 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers

proc new_buffer {master name input output x y} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# puts a buffer in front of the input pin of a cell, beside that cell. nets never take the name of a cell,
# because a netlist with both under one name cannot be read back
proc buffer_ahead {master name inst} {
    global block dbu
    set input [$inst findITerm A]
    set net [$input getNet]
    set between [odb::dbNet_create $block ${name}_net]
    $input disconnect
    $input connect $between
    $between setSigType CLOCK
    lassign [$inst getLocation] x y
    return [new_buffer $master $name $net $between [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc pad_ahead {name inst count} {
    global pad_cell
    for {set index 1} {$index <= $count} {incr index} {
        set inst [buffer_ahead $pad_cell ${name}_$index $inst]
    }
    return $inst
}

proc centre {iterms} {
    global dbu
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc sram_box {wrapper} {
    global dbu
    set box [[find_sram $wrapper] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# latest arrival of the rising edge, slow corner
proc arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    return [expr {[string is double -strict $value] ? $value : 0.0}]
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [arrival $name]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# gives a pad the size of pad_trim_cells that brings the mean arrival of the registers nearest to the aim,
# which takes the last part of a buffer's delay off the error
proc trim_pad {pad registers aim} {
    global db pad_trim_cells
    set best [[$pad getMaster] getName]
    set error [expr {abs([mean_arrival $registers] - $aim)}]
    foreach cell $pad_trim_cells {
        $pad swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set mean [mean_arrival $registers]
        puts [format "clock tree: %s as %s gives a mean arrival of %.3f ns" [$pad getName] $cell $mean]
        if {abs($mean - $aim) < $error} {
            set error [expr {abs($mean - $aim)}]
            set best $cell
        }
    }
    $pad swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    return [mean_arrival $registers]
}

# zones
# the window channel lies between the two window SRAMs of a column, the spine between the tile regions
lassign [sram_box [lindex $window_bank_names 1]] - - channel_west channel_bottom
lassign [sram_box [lindex $window_bank_names 0]] - channel_top - -
lassign [sram_box [lindex $window_bank_names 3]] channel_east - - -
set middle_y [expr {($channel_bottom + $channel_top) / 2}]
set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

proc zone_of {inst} {
    global channel_west channel_east channel_bottom channel_top middle_y dbu
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$y > $channel_bottom && $y < $channel_top} {
        if {$x < $channel_west} {
            return channel_west
        }
        if {$x > $channel_east} {
            return channel_east
        }
    }
    return [expr {$y < $middle_y ? "spine_south" : "spine_north"}]
}

# clk sinks by zone
# the SRAM clock pins come off the net here and are hung back on the finished tree, ahead of their flops.
# registers behind a clock gate count in the zone of their gate. the gates form a zone of their own unless
# clock_gates_in_zones is set, which hangs the gates of each zone on its own branch.
set gates_in_zones [expr {[info exists clock_gates_in_zones] && $clock_gates_in_zones}]
set hub_zones [expr {$gates_in_zones && [info exists hub_gate_zones] ? $hub_gate_zones : {}}]
set zone_gates [dict create]
set clk_net [$block findNet clk]
set sram_clocks {}
set zone_sinks [dict create]
set zone_registers [dict create]
set gated_nets {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
        lappend sram_clocks $iterm
        $iterm disconnect
        continue
    }
    set zone [zone_of $inst]
    set gate [expr {[[$inst getMaster] getName] eq $clock_gate_cell}]
    if {$gate && $gates_in_zones} {
        dict lappend zone_gates $zone $iterm
    } elseif {$gate} {
        set zone gates
    }
    dict lappend zone_sinks $zone $iterm
    if {$gate} {
        set group [expr {$zone in $hub_zones ? "${zone}_gates" : $zone}]
        set gated [[$inst findITerm GCLK] getNet]
        lappend gated_nets [$gated getName]
        foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
                dict lappend zone_registers $group [$load getName]
            }
        }
    } else {
        dict lappend zone_registers $zone [$iterm getName]
    }
}
dict for {zone sinks} $zone_sinks {
    set count [expr {[dict exists $zone_registers $zone] ? [llength [dict get $zone_registers $zone]] : 0}]
    puts "clock tree: $zone has [llength $sinks] clk sinks and $count registers"
}
foreach zone $hub_zones {
    if {[dict exists $zone_registers ${zone}_gates]} {
        puts "clock tree: ${zone}_gates has [llength [dict get $zone_registers ${zone}_gates]] registers"
    }
}

# the tile regions steered placement only. the tree builder keeps its cells out of region rows, so they
# are removed here, or the tiles would be clocked from outside.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# trunk
# clk enters at the south of the spine and runs up the spine to a hub level with the window channel,
# which feeds a south, a middle and a north junction. each junction drives the branches of its zones,
# one branch a tile, a channel half or a spine half, from a driver at the centre of the zone's sinks.
# the clock gates have a branch of their own, since their registers come a gate and a tree later.
set junction_zones {
    south {tile_1 tile_3 spine_south}
    middle {channel_west channel_east}
    north {tile_0 tile_2 spine_north}
    gated {gates}
}
lassign [[[$block findBTerm clk] getBBox] xCenter] pin_x
set root_y [expr {double([$core yMin]) / $dbu + 2 * $row_height}]
set trunk [odb::dbNet_create $block clock_trunk]
new_buffer $trunk_cell clock_root $clk_net $trunk [expr {double($pin_x) / $dbu}] $root_y
set hub_net [odb::dbNet_create $block clock_hub_net]
new_buffer $trunk_cell clock_hub $trunk $hub_net $spine_x $middle_y

set branch_nets {}
set junction_nets {}
set zone_junction {}
dict for {junction zones} $junction_zones {
    set present {}
    foreach zone $zones {
        if {[dict exists $zone_sinks $zone]} {
            lappend present $zone
        }
    }
    if {![llength $present]} {
        continue
    }
    set junction_net [odb::dbNet_create $block clock_${junction}_net]
    set heights {}
    foreach zone $present {
        set sinks [dict get $zone_sinks $zone]
        lassign [centre $sinks] x y
        set branch_net [odb::dbNet_create $block clock_${zone}_net]
        new_buffer $trunk_cell clock_$zone $junction_net $branch_net $x $y
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $branch_net
        }
        lappend heights $y
        lappend branch_nets clock_${zone}_net
        dict set zone_junction $zone $junction
    }
    set y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    new_buffer $trunk_cell clock_$junction $hub_net $junction_net $spine_x $y
    dict set junction_nets $junction $junction_net
}

# gates of a zone
# the tree builder would hang every gate of a zone right on the branch driver, since the registers behind
# a gate come a gate and a tree later, and many gates break the fanout limit there. the gates of a zone
# therefore share one driver at their centre, which the branch tree takes as a single sink. the zones of
# hub_gate_zones lie beside the hub and hold most gated registers, so their gates' driver hangs on the hub
# itself and their gated registers are balanced as a zone of their own.
set collector_nets {}
dict for {zone gates} $zone_gates {
    lassign [centre $gates] x y
    set collector_net [odb::dbNet_create $block clock_${zone}_gates_net]
    set source [expr {$zone in $hub_zones ? $hub_net : [$block findNet clock_${zone}_net]}]
    new_buffer $trunk_cell clock_${zone}_gates $source $collector_net $x $y
    foreach iterm $gates {
        $iterm disconnect
        $iterm connect $collector_net
    }
    lappend collector_nets clock_${zone}_gates_net
}

foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
detailed_placement
estimate_parasitics -placement

# leaf trees
# the gated trees come first, so that each branch tree then sees the delay behind its gates and
# balances them against its plain registers. the trees are not delayed for hold between each other,
# since the branches are evened out below.
set tree_options {}
if {[info exists clock_tree_cells]} {
    lappend tree_options -buf_list $clock_tree_cells
}
if {[info exists clock_sink_slew]} {
    lappend tree_options -max_slew $clock_sink_slew
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
    -no_tree_balance {*}$tree_options
# the trees to the gates are few and short, and larger cells there take delay off every gated register
if {[llength $collector_nets]} {
    set collector_options $tree_options
    if {[info exists clock_gate_tree_cells]} {
        set collector_options [list -buf_list $clock_gate_tree_cells -max_slew $clock_sink_slew]
    }
    clock_tree_synthesis -clk_nets $collector_nets -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
        -no_tree_balance {*}$collector_options
}
clock_tree_synthesis -clk_nets $branch_nets -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
    -no_tree_balance {*}$tree_options
clock_tree_synthesis -clk_nets axi_clk -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
    -no_tree_balance {*}$tree_options

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch balance
# a branch whose registers are reached earlier than the latest branch gets buffers ahead of its driver,
# as many as the gap holds, until all branches agree within half a buffer
if {[info exists balance_fixed_target] && $balance_fixed_target} {
    # the target is the latest zone of the first reading, and that zone gets nothing. the other zones take
    # one pad a round while half their next step fits below the target. the first pad drives the branch
    # driver's large input and takes about twice a chained pad's delay, so a zone's next step is taken from
    # what its pads gave. the pad beside each driver is then sized to land its zone nearest the target.
    set means {}
    dict for {zone registers} $zone_registers {
        dict set means $zone [mean_arrival $registers]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set heads [dict create]
    set pad_counts [dict create]
    set next_steps [dict create]
    dict for {zone mean} $means {
        dict set heads $zone [$block findInst clock_$zone]
        dict set pad_counts $zone 0
        dict set next_steps $zone [expr {2 * $balance_step}]
    }
    set first_pads [dict create]
    for {set round 1} {$round <= $balance_pad_limit} {incr round} {
        set padded {}
        dict for {zone mean} $means {
            puts [format "clock tree: round %d %s mean arrival %.3f ns against %.3f ns" $round $zone $mean $target]
            if {$target - $mean <= [dict get $next_steps $zone] / 2} {
                continue
            }
            set pad [buffer_ahead $pad_cell clock_${zone}_pad_$round [dict get $heads $zone]]
            dict set heads $zone $pad
            if {![dict exists $first_pads $zone]} {
                dict set first_pads $zone $pad
            }
            dict incr pad_counts $zone
            lappend padded $zone
        }
        if {![llength $padded]} {
            break
        }
        estimate_parasitics -placement
        foreach zone $padded {
            set mean [mean_arrival [dict get $zone_registers $zone]]
            set step [expr {$mean - [dict get $means $zone]}]
            if {[dict get $pad_counts $zone] == 1} {
                set step [expr {$step / 2}]
            }
            dict set next_steps $zone $step
            dict set means $zone $mean
        }
    }
    dict for {zone pad} $first_pads {
        set mean [trim_pad $pad [dict get $zone_registers $zone] $target]
        puts [format "clock tree: %s has %d pads and a mean arrival of %.3f ns against %.3f ns" \
            $zone [dict get $pad_counts $zone] $mean $target]
    }
} else {
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set means {}
        dict for {zone registers} $zone_registers {
            dict set means $zone [mean_arrival $registers]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set padded 0
        dict for {zone mean} $means {
            puts [format "clock tree: round %d %s mean arrival %.3f ns" $round $zone $mean]
            set count [expr {int(($latest - $mean) / $balance_step + 0.25)}]
            if {$count > 0} {
                pad_ahead clock_${zone}_pad_$round [$block findInst clock_$zone] $count
                incr padded
            }
        }
        if {!$padded} {
            break
        }
        estimate_parasitics -placement
    }
}
# drivers over the fanout limit
# the tree builder can hang more than clock_fanout subtrees on a branch driver. such a driver gets a twin
# on the same input that takes the half of its loads on its far side. this comes after the branch balance,
# so that the twin also sits behind the buffers that delay its branch.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] <= $clock_fanout} {
        continue
    }
    set inst [$driver getInst]
    set input {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    lassign [$inst getLocation] driver_x driver_y
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    if {[lindex [list $driver_x $driver_y] $axis] > [lindex $sorted $half $axis]} {
        lassign [list $far $near] near far
    }
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    lassign [centre [lmap load $far {lindex $load 2}]] x y
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $twin setPlacementStatus PLACED
    foreach load $far {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $twin_net
    }
    puts "clock tree: [[$driver getInst] getName] drove [llength $loads] loads, its twin takes [llength $far]"
}
detailed_placement
estimate_parasitics -placement
set clk_mean [mean_arrival [concat {*}[dict values $zone_registers]]]
puts [format "clock tree: clk registers mean arrival %.3f ns" $clk_mean]

# trunk delay
# with clock_mean_target set, buffers ahead of the hub delay every clk sink alike until the mean arrival of
# the registers lies within half a buffer of the target, and the pad next to the hub is then trimmed.
# clock_mean_offset is what the routed reading adds to this estimate.
if {[info exists clock_mean_target]} {
    set aim [expr {$clock_mean_target - $clock_mean_offset}]
    set clk_registers [concat {*}[dict values $zone_registers]]
    set step $balance_step
    set ahead [$block findInst clock_hub]
    set trunk_pads {}
    while {$aim - $clk_mean > $step / 2 && $step > 0} {
        set ahead [buffer_ahead $pad_cell clock_trunk_pad_[expr {[llength $trunk_pads] + 1}] $ahead]
        lappend trunk_pads $ahead
        estimate_parasitics -placement
        set mean [mean_arrival $clk_registers]
        set step [expr {$mean - $clk_mean}]
        set clk_mean $mean
    }
    puts [format "clock tree: %d trunk pads, clk registers mean arrival %.3f ns against %.3f ns" \
        [llength $trunk_pads] $clk_mean $aim]
    if {[llength $trunk_pads]} {
        set clk_mean [trim_pad [lindex $trunk_pads 0] $clk_registers $aim]
    }
    detailed_placement
    estimate_parasitics -placement
}

# SRAM clocks
# each SRAM is clocked from the junction of its zone through a driver at its clock pin, with buffers
# ahead of that driver until it leads the mean of its zone's registers by about sram_lead. the lead helps
# the 5.2 ns read path and the hold of the SRAM inputs.
foreach iterm $sram_clocks {
    set sram [$iterm getInst]
    if {[regexp {^u_core\.u_tile\[(\d)\]\.} [plain_name $sram] -> tile]} {
        set zone tile_$tile
    } else {
        lassign [$sram getLocation] x
        set zone [expr {$x < $spine_x * $dbu ? "channel_west" : "channel_east"}]
    }
    lassign [$iterm getAvgXY] found x y
    set name clock_sram_[$sram getId]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm connect $net
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set junction [dict get $junction_nets [dict get $zone_junction $zone]]
    set driver [new_buffer $sram_clock_cell $name $junction $net $x $y]
    dict set sram_drivers [$iterm getName] [list $driver $zone]
}
detailed_placement
estimate_parasitics -placement
set zone_means {}
dict for {zone registers} $zone_registers {
    dict set zone_means $zone [mean_arrival $registers]
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set padded 0
    dict for {pin entry} $sram_drivers {
        lassign $entry driver zone
        set lead [expr {[dict get $zone_means $zone] - [arrival $pin]}]
        puts [format "clock tree: round %d %s leads %s by %.3f ns" $round $pin $zone $lead]
        set count [expr {int(($lead - $sram_lead) / $balance_step + 0.5)}]
        if {$count > 0} {
            set driver [pad_ahead [$driver getName]_pad_$round $driver $count]
            dict set sram_drivers $pin [list $driver $zone]
            incr padded
        }
    }
    if {!$padded} {
        break
    }
    estimate_parasitics -placement
}

# axi_clk
# the axi_clk tree is far shallower than clk's. buffers at its root delay it until the two means agree
# within half a buffer, since the two clocks are timed as one synchronous pair.
set axi_registers {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
    lappend axi_registers [get_full_name $pin]
}
set axi_port_net [[$block findBTerm axi_clk] getNet]
set pin_box [[$block findBTerm axi_clk] getBBox]
set pad_x [expr {double([$pin_box xCenter]) / $dbu}]
set pad_y [expr {double([$core yMax]) / $dbu - 2 * $row_height}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set axi_mean [mean_arrival $axi_registers]
    puts [format "clock tree: round %d axi_clk mean arrival %.3f ns against clk %.3f ns" $round $axi_mean $clk_mean]
    set count [expr {int(($clk_mean - $axi_mean) / $balance_step + 0.5)}]
    if {$count <= 0} {
        break
    }
    for {set index 1} {$index <= $count} {incr index} {
        set pad_net [odb::dbNet_create $block axi_clock_pad_${round}_${index}_net]
        $pad_net setSigType CLOCK
        foreach iterm [$axi_port_net getITerms] {
            $iterm disconnect
            $iterm connect $pad_net
        }
        new_buffer $pad_cell axi_clock_pad_${round}_$index $axi_port_net $pad_net $pad_x $pad_y
    }
    estimate_parasitics -placement
}
# the first pad drives the tree
set axi_pad [$block findInst axi_clock_pad_1_1]
if {[info exists pad_trim_cells] && $axi_pad ne "NULL"} {
    set axi_mean [trim_pad $axi_pad $axi_registers $clk_mean]
    puts [format "clock tree: axi_clk mean arrival %.3f ns against clk %.3f ns" $axi_mean $clk_mean]
}

detailed_placement
set reports $build_dir/reports
report_cts -out_file $reports/clock_tree_cts.txt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# timing repair at both corners
# hold into the SRAM inputs is repaired with sram_hold_margin on top of the constraints' uncertainty,
# the rest with hold_margin. the extra uncertainty lives in this session only.
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == A_CLK"]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == A_CLK"]

# setup repair can leave a buffer over the fanout limit of 8
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count $report_paths -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/clock_tree_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count $report_paths -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/clock_tree_hold_$corner.txt
}
report_worst_slack -max -digits 3 > $reports/clock_tree_summary.txt
report_tns -max -digits 3 >> $reports/clock_tree_summary.txt
report_worst_slack -min -digits 3 >> $reports/clock_tree_summary.txt
report_tns -min -digits 3 >> $reports/clock_tree_summary.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3 >> $reports/clock_tree_summary.txt
}
report_design_area >> $reports/clock_tree_summary.txt
report_clock_skew -digits 3 > $reports/clock_tree_skew.txt
report_clock_skew -hold -digits 3 >> $reports/clock_tree_skew.txt
report_clock_latency -digits 3 >> $reports/clock_tree_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_electrical.txt

write_db $build_dir/9_clock_tree.odb
