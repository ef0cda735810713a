source flow/settings.tcl

set design $::env(FLOW_CHECK_DESIGN)
set work $::env(FLOW_CHECK_WORK)

proc result {key count detail} {
    puts [format "flow-check %-12s %s %s" $key $count $detail]
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# constraints that match nothing
# every object query that the SDC makes at its own level, outside the procs it sources, is counted when it
# comes back empty
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::original_COMMAND {*}$args]
        if {![llength $found] && [info level] == 1} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set ::clock_tree_built 1
set scan_en_free 1
read_sdc constraints/func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename ::original_$command $command
}
result unmatched [llength $unmatched] [join [lrange $unmatched 0 4] "; "]

# unconstrained endpoints
set text [with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}]
set listing [open $work/check_setup.txt w]
puts $listing $report
close $listing
# an input port that drives nothing (unused address and write data bits) is listed once its delay has a
# reference pin, although no path starts there, so it is left out
# a register pin whose only paths are bounded by set_max_delay (the reset ports' first synchronizer stages)
# is listed too, and is counted as constrained where every path to it has that bound
set endpoints {}
set unloaded 0
set bounded 0
foreach line [split $report \n] {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
        incr unloaded
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set ends [find_timing_paths -to $pin -path_delay max]
        set delay_bound [expr {[llength $ends] > 0}]
        foreach path_end $ends {
            if {![$path_end is_path_delay] || [$path_end is_unconstrained]} {
                set delay_bound 0
            }
        }
        if {$delay_bound} {
            incr bounded
            continue
        }
    }
    lappend endpoints $name
}
result unconstrained [llength $endpoints] "[join [lrange $endpoints 0 4] { }] ($unloaded unloaded inputs left out,\
    $bounded pins bounded by set_max_delay alone)"

# macros
# each SRAM is placed and fixed, on the manufacturing grid, inside the core and clear of the others
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -report_file_name $work/placement.txt} message]} {
    lappend faults "placement check: $message"
}
result macros [llength $faults] [join [lrange $faults 0 4] "; "]

# supplies
set faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $work/grid_$net.txt} message]} {
        lappend faults "$net: $message"
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 5} {
                lappend faults "[$iterm getName] is not connected"
            }
        }
    }
}
result supply [expr {[llength $faults] + max(0, $open_pins - 5)}] [join [lrange $faults 0 4] "; "]

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set wiring_faults [check_wiring]
result unrouted [expr {[llength $unrouted] + $wiring_faults}] \
    "[llength $unrouted] nets without wire, $wiring_faults wiring faults: [join [lrange $unrouted 0 4] { }]"

# router design rules
drt::check_drc -output_file $work/drc.rpt
set violations 0
set report [open $work/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
result drc $violations "markers in $work/drc.rpt"

# slack with extracted parasitics, read as sign-off reads them
set build_dir $work
set both_corners 1
source flow/parasitics.tcl
read_routed_parasitics routed
read_sdc constraints/func.sdc
foreach {key side} {setup max hold min} {
    set text [with_output_to_variable report [list report_worst_slack -$side -digits 3]]
    set slack [lindex $report end]
    result $key [expr {$slack < 0 ? 1 : 0}] "worst slack $slack ns"
}
