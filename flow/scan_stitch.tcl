set previous 6_global_place
source flow/open.tcl

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# removes a cell that drives nothing, then the tie or buffer that fed only that cell
proc drop_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
            return
        }
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $sources {
        set driver [$net getFirstOutput]
        if {[llength [$net getBTerms]] > 0 || [$net getITermCount] > 1} {
            continue
        }
        if {$driver ne "NULL"} {
            drop_unloaded [$driver getInst]
        }
        if {[$net getITermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# clock domain of each flop
# followed back through buffers and clock gates to the clock port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}

# synchronizer pairs
# each pair is stitched as one unit, first stage ahead, so that no chain ends on a first stage and its
# output reaches nothing but the second stage
set by_name {}
foreach inst $flops {
    dict set by_name [regsub {\$.*$} [plain_name $inst] {}] $inst
}
set second_of {}
foreach synchronizer $synchronizers {
    lassign [lmap stage $synchronizer_stages {
        if {![dict exists $by_name $synchronizer.$stage]} {
            error "no flop $synchronizer.$stage"
        }
        dict get $by_name $synchronizer.$stage
    }] first second
    set loads [lmap iterm [[output_net $first Q] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $second} {
        error "$synchronizer.[lindex $synchronizer_stages 0] feeds more than its second stage"
    }
    dict set second_of [$first getName] $second
}
set seconds [lmap second [dict values $second_of] {$second getName}]

# order by location
# domain by domain, in bands across the core that run east and west by turns, so that a chain changes
# clock domain at most once and its links stay short
set core [$block getCoreArea]
set band_height [expr {2 * sqrt(double([$core dx]) * [$core dy] / [llength $flops])}]
set units {}
foreach inst $flops {
    if {[$inst getName] in $seconds} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $second_of [$inst getName]]} {
        lappend unit [dict get $second_of [$inst getName]]
    }
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    lappend units [list [clock_port $inst] $band [expr {$band % 2 ? -$x : $x}] $unit]
}
set order {}
foreach unit [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $units]]] {
    foreach inst [lindex $unit 3] {
        lappend order [list $inst [lindex $unit 0]]
    }
}

# chain boundaries
# equal lengths, moved by one flop where a cut would part a synchronizer pair
set ends {}
for {set chain 1} {$chain <= $scan_chains} {incr chain} {
    set end [expr {$chain * [llength $order] / $scan_chains}]
    if {$end < [llength $order] && [[lindex $order $end 0] getName] in $seconds} {
        incr end
    }
    lappend ends $end
}

# stitching
set report [open $build_dir/reports/scan_chains.txt w]
set start 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [lindex $ends $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set link [$scan_in getNet]
    set domain ""
    set position 0
    foreach entry [lrange $order $start [expr {$end - 1}]] {
        lassign $entry inst clock
        if {$domain ne "" && $clock ne $domain} {
            # lockup latch, open while the launching clock is low, so the next domain samples half a cycle later
            set latch [new_cell $lockup_cell "scan_lockup_$chain" $inst]
            set tie [new_cell [lindex $tie_high 0] "scan_lockup_tie_$chain" $inst]
            [$latch findITerm D] connect $link
            [$latch findITerm GATE_N] connect [[$block findBTerm $domain] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie [lindex $tie_high 1]]
            set link [output_net $latch Q]
            puts $report "$chain [incr position] [$latch getName] lockup"
            incr lockups
        }
        [$inst findITerm SCD] connect $link
        set link [output_net $inst Q]
        set domain $clock
        puts $report "$chain [incr position] [$inst getName] $clock"
    }

    # scan out through a buffer, in place of the tie and port buffer that held the port low
    set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            drop_unloaded [$iterm getInst]
        }
    }
    set buffer [new_cell sg13g2_buf_2 "scan_out_buffer_$chain" $inst]
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $scan_out_net
    puts "scan chain $chain: [expr {$end - $start}] flops"
    set start $end
}
close $report
puts "scan chains: [llength $flops] flops in $scan_chains chains, [dict size $second_of] synchronizer pairs, $lockups lockup latches"

write_db $build_dir/7_scan_stitch.odb
