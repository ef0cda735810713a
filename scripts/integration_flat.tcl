source flow/settings.tcl
set corner $::env(INTEGRATION_CORNER)
set figures $::env(INTEGRATION_FLAT)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INTEGRATION_DEF)
read_spef $::env(INTEGRATION_SPEF)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# clock at the clock ports
# the port drivers of the constraints delay the clocks at the pins, and the macro's model counts from the
# pins, so every figure below is taken from the clock's arrival at its own port. the timer counts the
# driver on the port's own line of a report.
set clock_ports {}
set clock_slews {}
foreach {clock port} {clk fec_valid axi_clk s_axi_rvalid} {
    foreach side {max min} {
        with_output_to_variable text [list report_checks -to $port -path_delay $side \
            -format full_clock_expanded -fields {slew} -digits 6]
        if {![regexp -line "^\\s.*\\s(\\S+)\\s+\\S+\\s+(\\S+) \\^ $clock \\(in\\)\$" $text -> slew time]} {
            error "no rising $clock at its port on the $side path to $port"
        }
        dict set clock_ports $clock $side $time
        dict set clock_slews $clock slew_$side $slew
    }
    puts "flat $corner: $clock at its port [dict get $clock_ports $clock max] ns late,\
        [dict get $clock_ports $clock min] ns early, register mean [mean_clock_arrival $clock] ns"
}

# port figures
# an input gives the required time of its worst path at the port, an output the arrival at the port. an
# input that reaches no register gets no figure
set file [open $figures w]
dict for {clock slews} $clock_slews {
    puts $file [list $clock $slews]
}
foreach port [get_ports {smp_* fec_* s_axi_*}] {
    set name [get_full_name $port]
    set clock [expr {[string match s_axi_* $name] ? "axi_clk" : "clk"}]
    set values {}
    foreach side {max min} {
        set base [dict get $clock_ports $clock $side]
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set arrival [get_property [lindex [get_property $end points] 0] arrival]
            set slack [get_property $end slack]
            set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            dict set values [dict get {max setup_required min hold_required} $side] [expr {$required - $base}]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack]
            if {![llength $ends]} {
                continue
            }
            set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            dict set values [dict get {max max_arrival min min_arrival} $side] [expr {$arrival - $base}]
        }
    }
    puts $file [list $name $values]
}
close $file
puts "flat $corner: [llength [get_ports {smp_* fec_* s_axi_*}]] ports written to $figures"
