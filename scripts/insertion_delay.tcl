source flow/settings.tcl

set design $::env(INSERTION_DESIGN)
set corner $::env(INSERTION_CORNER)
set limit 3.0
set balance 0.1

# liberty of one corner
# the SRAM has no -40 C view, so its -55 C view stands in at the fast corner
set corner_views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C ${sram}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]
foreach view [dict get $corner_views $corner] {
    read_liberty $platform_dir/lib/$view.lib
}

# layout
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
    read_spef $::env(INSERTION_SPEF)
    set parasitics "extracted"
} else {
    source $wire_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# clock sinks
# register and SRAM clock pins, and any other Liberty clock input, which on this design is an integrated
# clock gate
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
        dict set sinks [get_full_name $pin] [list $pin memory]
    } else {
        dict set sinks [get_full_name $pin] [list $pin register]
    }
}
foreach lib_cell [get_lib_cells */*] {
    set clock_inputs {}
    foreach port [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
            lappend clock_inputs [get_name $port]
        }
    }
    if {![llength $clock_inputs]} {
        continue
    }
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"] {
        foreach pin [get_pins -of_objects $instance] {
            set name [get_full_name $pin]
            if {[get_property $pin name] in $clock_inputs && ![dict exists $sinks $name]} {
                dict set sinks $name [list $pin "clock gate"]
            }
        }
    }
}

# latest arrival of each clock's rising source edge at each sink
# every clock path of this design is non-inverting, so that edge arrives as a rise at the sink
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach name {clk axi_clk} {
    if {$name ni $clocks} {
        error "clock $name is not defined"
    }
}
set source_rise {}
foreach clock [all_clocks] {
    dict set source_rise [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

set found {}
set unclocked {}
dict for {name entry} $sinks {
    lassign $entry pin kind
    set domains [get_property $pin clock_domains]
    if {[llength $domains] == 0} {
        # a clock input tied off, such as the SRAM's BIST clock, is no sink of the tree
        if {$kind eq "register" || $kind eq "memory"} {
            lappend unclocked $name
        }
        continue
    }
    if {[llength $domains] > 1} {
        error "$name is reached by more than one clock"
    }
    set clock [get_name [lindex $domains 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no arrival at $name: $arrival"
    }
    dict lappend found $clock [list [expr {$arrival - [dict get $source_rise $clock]}] $kind $name]
}

# summary by clock
puts "insertion delay at the $corner corner, parasitics $parasitics, limit $limit ns"
puts [format "%-8s %7s %9s %8s %11s %8s %8s %8s  %s" clock sinks registers memories "clock gates" \
    min_ns mean_ns max_ns "latest sink"]
set misses {}
set means {}
set register_means {}
foreach name {clk axi_clk} {
    if {![dict exists $found $name]} {
        lappend misses "$name reaches no sink"
        continue
    }
    set counts [dict create register 0 memory 0 "clock gate" 0]
    set total 0.0
    set register_total 0.0
    set earliest ""
    set latest ""
    foreach sink [dict get $found $name] {
        lassign $sink arrival kind pin
        dict incr counts $kind
        set total [expr {$total + $arrival}]
        if {$kind eq "register"} {
            set register_total [expr {$register_total + $arrival}]
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    set count [llength [dict get $found $name]]
    set mean [expr {$total / $count}]
    dict set means $name $mean
    if {[dict get $counts register]} {
        dict set register_means $name [expr {$register_total / [dict get $counts register]}]
    }
    puts [format "%-8s %7d %9d %8d %11d %8.3f %8.3f %8.3f  %s" $name $count [dict get $counts register] \
        [dict get $counts memory] [dict get $counts "clock gate"] $earliest $mean $latest $latest_pin]
    if {$latest > $limit} {
        lappend misses [format "%s arrives %.3f ns after its source at %s, above %.1f ns" $name $latest \
            $latest_pin $limit]
    }
}
# the mean over the registers alone, without the SRAMs and clock gates, which a release that adds clock
# gates would otherwise shift
foreach name [dict keys $register_means] {
    puts [format "register mean %s %.3f ns" $name [dict get $register_means $name]]
}
if {[dict size $means] == 2} {
    set difference [expr {abs([dict get $means clk] - [dict get $means axi_clk])}]
    puts [format "mean difference clk to axi_clk %.3f ns" $difference]
    if {$difference > $balance} {
        lappend misses [format "mean arrivals of clk and axi_clk differ by %.3f ns, above %.1f ns" $difference \
            $balance]
    }
}
# port registers
# the registers that an input port reaches and those that reach an output port, by port group, for the
# chip's tree to be balanced against. they must be among the sinks above.
set arrivals {}
dict for {clock entries} $found {
    foreach entry $entries {
        lassign $entry arrival kind pin
        dict set arrivals $pin $arrival
    }
}
puts "port registers at the $corner corner"
puts [format "%-8s %-8s %9s %8s %8s %8s" group clock registers min_ns mean_ns max_ns]
foreach {group patterns} {smp {smp_*} fec {fec_*} s_axi {s_axi_*}} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set registers {}
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    foreach cell $cells {
        if {[get_full_name $cell] ne ""} {
            dict set registers [get_full_name $cell] 1
        }
    }
    set by_clock {}
    foreach register [dict keys $registers] {
        set clock_pin ""
        foreach pin [get_pins -of_objects [get_cells $register]] {
            if {[dict exists $arrivals [get_full_name $pin]]} {
                set clock_pin [get_full_name $pin]
            }
        }
        if {$clock_pin eq ""} {
            continue
        }
        set domain [get_name [lindex [get_property [get_pins $clock_pin] clock_domains] 0]]
        dict lappend by_clock $domain [dict get $arrivals $clock_pin]
    }
    if {![dict size $by_clock]} {
        lappend misses "no clocked register at the $group ports"
        continue
    }
    dict for {clock values} $by_clock {
        puts [format "%-8s %-8s %9d %8.3f %8.3f %8.3f" $group $clock [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
}

foreach name [lrange $unclocked 0 9] {
    puts "no clock reaches $name"
}
if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] sinks reached by no clock"
}

foreach miss $misses {
    puts "miss: $miss"
}
if {[llength $misses]} {
    puts "insertion delay $corner: FAIL"
    exit 1
}
puts "insertion delay $corner: PASS"
exit 0
