source flow/settings.tcl

set netlist $::env(RESET_REACH_NETLIST)
set report $::env(RESET_REACH_REPORT)
set reset_ports {rst_n axi_rst_n}
set clocks {clk axi_clk}
file mkdir [file dirname $report]
file delete $report

# a check that cannot run exits 2 and says so on its last line
proc cannot_run {reason} {
    set out [open $::report w]
    puts $out "FAIL: cannot run, $reason"
    close $out
    puts "reset_reach: $reason"
    exit 2
}

proc name_of {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc register_group {instance} {
    regsub {\$.*$} [name_of $instance] {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# the cells between the source pins and the target pin, found by stepping back from the target through pins
# that lie in both cones
proc cell_path {sources target} {
    set between [dict create]
    foreach pin [get_fanout -from $sources -flat] {
        dict set between $pin 1
    }
    set source_set [dict create]
    foreach pin $sources {
        dict set source_set $pin 1
    }
    set cells {}
    set pin $target
    while {![dict exists $source_set $pin]} {
        set step {}
        foreach previous [get_fanin -to $pin -flat -pin_levels 1] {
            if {$previous ne $pin && [dict exists $between $previous]} {
                set step $previous
                break
            }
        }
        if {$step eq ""} {
            error "no path back from [name_of $target]"
        }
        if {[get_property $step direction] eq "output" && ![dict exists $source_set $step]} {
            set cells [linsert $cells 0 [name_of [get_property $step instance]]]
        }
        set pin $step
    }
    return $cells
}

# design
if {![file exists $netlist]} {
    cannot_run "no netlist $netlist"
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
if {![link_design $top -no_black_boxes]} {
    cannot_run "a cell of $netlist is in no Liberty file"
}
foreach port $reset_ports {
    if {[get_ports -quiet $port] eq ""} {
        cannot_run "no port $port"
    }
}

# functional mode, with scan_en and scan_mode held at 0
# scan_mode = 0 holds the bypass input of every synchronizer, so a reset reaches the output of an asynchronous
# synchronizer only through the clear of its second stage, and that of a clocked one not at all
read_sdc constraints/func.sdc
set_thread_count $::env(THREADS)
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        cannot_run "no clock $clock"
    }
}

# registers, SRAMs and clock gates with their clocks
set clock_of [dict create]
set kind_of [dict create]
foreach clock $clocks {
    foreach instance [all_registers -clock $clock] {
        if {[dict exists $clock_of $instance]} {
            cannot_run "[name_of $instance] is clocked by both clocks"
        }
        dict set clock_of $instance $clock
        dict set kind_of $instance [expr {[get_property $instance is_memory] ? "SRAM" : "register"}]
    }
}
foreach instance [all_registers] {
    if {![dict exists $clock_of $instance]} {
        cannot_run "register [name_of $instance] has no clock"
    }
}

set pin_class [dict create]
foreach pin [all_registers -data_pins] {
    dict set pin_class $pin data
}
foreach pin [all_registers -async_pins] {
    dict set pin_class $pin async
}
foreach pin [all_registers -clock_pins] {
    dict set pin_class $pin clock
}

foreach gate [get_cells -filter "is_clock_gate" *] {
    set gate_clocks {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set pin_class $pin clock
            foreach clock [get_property $pin clocks] {
                lappend gate_clocks [get_name $clock]
            }
        } else {
            dict set pin_class $pin data
        }
    }
    set gate_clocks [lsort -unique $gate_clocks]
    if {[llength $gate_clocks] != 1 || [lsearch $clocks $gate_clocks] < 0} {
        cannot_run "clock gate [name_of $gate] has clocks {$gate_clocks}"
    }
    dict set clock_of $gate $gate_clocks
    dict set kind_of $gate gate
}

foreach instance [get_cells -filter "is_sequential" *] {
    if {![dict exists $kind_of $instance]} {
        cannot_run "unrecognised cell [name_of $instance] ([get_property $instance ref_name])"
    }
}

# reach from each reset port
# a walk stops at every pin with a check and at inputs that case analysis holds. it goes on only from an
# asynchronous clear or set, to the outputs of that register.
set reached [dict create]
set cleared [dict create]
set held [dict create]
set ports_reached [dict create]
set clock_pins_reached [dict create]
foreach port $reset_ports {
    set frontier [get_ports $port]
    set depth 0
    while {[llength $frontier]} {
        incr depth
        set next {}
        foreach pin [get_fanout -from $frontier -flat -endpoints_only] {
            if {[get_property $pin is_port]} {
                dict set ports_reached [name_of $pin] 1
                continue
            }
            if {![dict exists $pin_class $pin]} {
                set owner [get_property $pin instance]
                if {$owner eq "" || [get_property $owner is_sequential]} {
                    cannot_run "unrecognised pin [name_of $pin] reached from $port"
                }
                if {[get_property $pin direction] eq "input"} {
                    dict set held [name_of $pin] 1
                }
                continue
            }
            set owner [get_property $pin instance]
            switch [dict get $pin_class $pin] {
                async {
                    if {![dict exists $cleared $port $owner]} {
                        dict set cleared $port $owner [list $depth $pin]
                        lappend next {*}[get_pins -of_objects $owner -filter "direction == output"]
                    }
                }
                data {
                    dict set reached $owner $port $pin
                }
                clock {
                    dict set clock_pins_reached [name_of $pin] $port
                }
            }
        }
        set frontier $next
    }
}

if {![dict size $reached]} {
    cannot_run "no register is reached at a data input"
}

# registers that feed each clock domain from the other
# the fan-in of a domain's data, enable and SRAM input pins stops at the clock pins of the registers that
# launch into them
set feeds [dict create]
foreach clock $clocks {
    set captures {}
    dict for {pin class} $pin_class {
        if {$class eq "data" && [dict get $clock_of [get_property $pin instance]] eq $clock} {
            lappend captures $pin
        }
    }
    foreach pin [get_fanin -to $captures -flat -startpoints_only] {
        if {![dict exists $pin_class $pin] || [dict get $pin_class $pin] ne "clock"} {
            continue
        }
        set launcher [get_property $pin instance]
        if {[dict get $clock_of $launcher] ne $clock} {
            dict set feeds $launcher $clock
        }
    }
}

# a clock gate passes its disturbance on to the registers that it clocks
proc crossing {instance} {
    set carriers [list $instance]
    if {[dict get $::kind_of $instance] eq "gate"} {
        set carriers {}
        set outputs [get_pins -of_objects $instance -filter "direction == output"]
        foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
            if {[dict exists $::pin_class $pin] && [dict get $::pin_class $pin] eq "clock"} {
                lappend carriers [get_property $pin instance]
            }
        }
    }
    foreach carrier $carriers {
        if {[dict exists $::feeds $carrier]} {
            return $carrier
        }
    }
    return ""
}

# one reset path to a pin: the registers whose clear arcs it passes, nearest the port first, then the cells
proc reset_path {port target} {
    set hops {}
    while 1 {
        set source ""
        set best ""
        foreach pin [get_fanin -to $target -flat -startpoints_only] {
            if {[get_property $pin is_port]} {
                if {[name_of $pin] eq $port} {
                    set source $pin
                    break
                }
                continue
            }
            set owner [get_property $pin instance]
            if {![dict exists $::cleared $port $owner]} {
                continue
            }
            set depth [lindex [dict get $::cleared $port $owner] 0]
            if {$best eq "" || $depth < $best_depth} {
                set best $owner
                set best_depth $depth
            }
        }
        if {$source ne ""} {
            set best ""
        } elseif {$best ne ""} {
            set source [get_pins -of_objects $best -filter "direction == output"]
        } else {
            error "no reset path from $port to [name_of $target]"
        }
        set hops [linsert $hops 0 [concat [cell_path $source $target] [list [name_of $target]]]]
        if {$best eq ""} {
            break
        }
        set target [lindex [dict get $::cleared $port $best] 1]
    }
    return [join [concat [list $port] {*}$hops] " > "]
}

proc capture_path {carrier} {
    set clock [dict get $::feeds $carrier]
    set outputs [get_pins -of_objects $carrier -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        if {[dict exists $::pin_class $pin] && [dict get $::pin_class $pin] eq "data"
            && [dict get $::clock_of [get_property $pin instance]] eq $clock} {
            return [join [concat [list [name_of $carrier]] [cell_path $outputs $pin] [list [name_of $pin]]] " > "]
        }
    }
    error "no capture on $clock from [name_of $carrier]"
}

# listing by register group
set groups [dict create]
dict for {instance by_port} $reached {
    set key [list [register_group $instance] [dict get $kind_of $instance] [dict get $clock_of $instance] \
        [lsort [dict keys $by_port]]]
    dict lappend groups $key $instance
}
set cleared_groups [dict create]
foreach port $reset_ports {
    if {![dict exists $cleared $port]} {
        continue
    }
    dict for {instance entry} [dict get $cleared $port] {
        dict set cleared_groups [list [register_group $instance] [dict get $clock_of $instance]] $instance $port
    }
}

set lines {}
set failures {}
set counts [dict create clk 0 axi_clk 0]
set failing_groups 0
set failing_cells 0
lappend lines [format "%-60s %-8s %-8s %-18s %5s  %s" group kind clock reset cells "other domain"]
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key group kind clock ports
    set members [dict get $groups $key]
    dict incr counts $clock [llength $members]
    set failing {}
    foreach instance $members {
        set carrier [crossing $instance]
        if {$carrier ne ""} {
            lappend failing [list $instance $carrier]
        }
    }
    set result "no"
    if {[llength $failing]} {
        set result "FAIL, [llength $failing] feed [dict get $feeds [lindex $failing 0 1]]"
        incr failing_groups
        incr failing_cells [llength $failing]
        lassign [lindex $failing 0] instance carrier
        set port [lindex $ports 0]
        lappend failures "$group ($kind, $clock, [llength $failing] of [llength $members]) reached from $ports" \
            "  reset: [reset_path $port [dict get $reached $instance $port]]" \
            "  capture: [capture_path $carrier]"
    }
    lappend lines [format "%-60s %-8s %-8s %-18s %5d  %s" $group $kind $clock [join $ports ,] \
        [llength $members] $result]
}

# registers cleared at once must not feed the other domain either
set cleared_lines {}
set cleared_total [dict create clk 0 axi_clk 0]
foreach key [lsort -index 0 [dict keys $cleared_groups]] {
    lassign $key group clock
    set members [dict get $cleared_groups $key]
    dict incr cleared_total $clock [dict size $members]
    set failing {}
    dict for {instance port} $members {
        if {[dict exists $feeds $instance]} {
            lappend failing $instance
        }
    }
    if {![llength $failing]} {
        continue
    }
    incr failing_groups
    incr failing_cells [llength $failing]
    set instance [lindex $failing 0]
    set port [dict get $members $instance]
    lappend cleared_lines [format "%-60s %-8s %5d of %5d feed %s" $group $clock [llength $failing] \
        [dict size $members] [dict get $feeds $instance]]
    lappend failures "$group (cleared at once, $clock, [llength $failing] of [dict size $members]) reached from $port" \
        "  reset: [reset_path $port [lindex [dict get $cleared $port $instance] 1]]" \
        "  capture: [capture_path $instance]"
}

dict for {pin port} $clock_pins_reached {
    incr failing_groups
    incr failing_cells
    lappend failures "$pin, a clock pin, reached from $port"
}

# report
set summary "[dict size $groups] groups of [dict size $reached] cells reached, [dict get $counts clk] on clk and\
    [dict get $counts axi_clk] on axi_clk, $failing_groups failing groups of $failing_cells cells"
set verdict [expr {$failing_groups ? "FAIL" : "PASS"}]
set out [open $report w]
puts $out "reset reach of [join $reset_ports " and "] in $netlist, functional mode"
puts $out ""
puts $out "registers cleared at once: [dict get $cleared_total clk] on clk, [dict get $cleared_total axi_clk] on axi_clk"
puts $out "inputs held by case analysis: [join [lsort [dict keys $held]] " "]"
puts $out "output ports reached: [join [lsort [dict keys $ports_reached]] " "]"
puts $out ""
puts $out "reached at a data, enable or SRAM input"
puts $out [join $lines \n]
puts $out ""
puts $out "cleared at once and feeding the other domain"
puts $out [expr {[llength $cleared_lines] ? [join $cleared_lines \n] : "none"}]
puts $out ""
if {[llength $failures]} {
    puts $out "failures, with one reset path and one capture each"
    puts $out [join $failures \n]
    puts $out ""
    puts [join $failures \n]
}
puts $out "$verdict: $summary"
close $out
puts "$verdict: $summary"
exit [expr {$failing_groups ? 1 : 0}]
