source flow/settings.tcl
set corner $::env(INTEGRATION_CORNER)
set views $::env(INTEGRATION_VIEWS)
set work $::env(INTEGRATION_WORK)
set neighbour_clock $::env(INTEGRATION_CLOCK)
set flat_figures $::env(INTEGRATION_FLAT)
set bound 0.1

# port groups: clock, side, direction and the neighbour's budget
set groups {
    smp_in     {clk     west  input  3.0  {smp_valid smp_chan* smp_data*}}
    smp_ready  {clk     west  output 3.0  {smp_ready}}
    fec_ready  {clk     east  input  4.33 {fec_ready}}
    fec_out    {clk     east  output 4.33 {fec_valid fec_soft_i* fec_soft_q* fec_decision* fec_chan*}}
    axi_in     {axi_clk north input  6.7  {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}}
    axi_out    {axi_clk north output 6.7  {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                                           s_axi_rvalid s_axi_rdata* s_axi_rresp*}}
}
set untimed {rst_n axi_rst_n scan_en scan_mode scan_in* scan_out*}

# views
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $views/dseq.lef
read_liberty [lindex [set ${corner}_libs] 0]
set macro_lib $views/dseq_$corner.lib
read_liberty $macro_lib

# macro pins from the abstract
set master [[ord::get_db] findMaster dseq]
if {$master eq "NULL"} {
    error "the LEF has no macro dseq"
}
set width [$master getWidth]
set height [$master getHeight]
set pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [$term getBBox]
    set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] south [$box yMin] \
        north [expr {$height - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict set pins $name [list [string tolower [$term getIoType]] $side]
}

# every pin in one group or among the untimed ones, on its group's side and in its direction
set failures {}
set members {}
dict for {name pin} $pins {
    if {$name in {clk axi_clk}} continue
    lassign $pin direction side
    set found {}
    dict for {group spec} $groups {
        foreach pattern [concat [lindex $spec 4]] {
            if {[string match $pattern $name]} {
                lappend found $group
            }
        }
    }
    foreach pattern $untimed {
        if {[string match $pattern $name]} {
            lappend found untimed
        }
    }
    if {[llength $found] != 1} {
        lappend failures "pin $name is in [llength $found] port groups"
        continue
    }
    if {$found eq "untimed"} continue
    set group [lindex $found 0]
    lassign [dict get $groups $group] clock group_side group_direction
    if {$side ne $group_side} {
        lappend failures "pin $name of $group lies on the $side edge of the LEF, not the $group_side"
    }
    if {$direction ne $group_direction} {
        lappend failures "pin $name of $group is an $direction in the LEF"
    }
    dict lappend members $group $name
}
foreach name {clk axi_clk} {
    if {![dict exists $pins $name]} {
        lappend failures "the LEF has no pin $name"
    }
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "integration %s: LEF abstract %.2f x %.2f um with %d signal pins, %d of them timed against a neighbour" \
    $corner [expr {double($width) / $microns}] [expr {double($height) / $microns}] [dict size $pins] \
    [llength [concat {*}[dict values $members]]]]

# top netlist
proc flat_name {name} {
    string map {[ _ ] {}} $name
}
set top $work/dseq_integration_$corner.v
set file [open $top w]
puts $file "module dseq_integration (clock, stand_in, test_low);"
puts $file "input clock;"
puts $file "input stand_in;"
puts $file "input test_low;"
puts $file "wire axi_clock;"
puts $file "wire neighbour_clock;"
puts $file "wire neighbour_axi_clock;"
puts $file "sg13g2_dfrbpq_1 axi_divider (.CLK(clock), .D(stand_in), .RESET_B(stand_in), .Q(axi_clock));"
puts $file "sg13g2_buf_16 neighbour_clock_tree (.A(clock), .X(neighbour_clock));"
puts $file "sg13g2_buf_16 neighbour_axi_clock_tree (.A(axi_clock), .X(neighbour_axi_clock));"
set connections {clk clock axi_clk axi_clock}
dict for {group names} $members {
    set clock [dict get {clk neighbour_clock axi_clk neighbour_axi_clock} [lindex [dict get $groups $group] 0]]
    set direction [lindex [dict get $groups $group] 2]
    foreach name $names {
        set net [flat_name $name]
        puts $file "wire $net, ${net}_launch, ${net}_capture;"
        if {$direction eq "input"} {
            puts $file "sg13g2_dfrbpq_1 launch_$net (.CLK($clock), .D(stand_in), .RESET_B(stand_in), .Q(${net}_launch));"
            puts $file "sg13g2_buf_4 neighbour_$net (.A(${net}_launch), .X($net));"
        } else {
            puts $file "sg13g2_buf_1 neighbour_$net (.A($net), .X(${net}_capture));"
            puts $file "sg13g2_dfrbpq_1 capture_$net (.CLK($clock), .D(${net}_capture), .RESET_B(stand_in), .Q());"
        }
        lappend connections $name $net
    }
}
foreach name [dict keys $pins] {
    if {[lsearch -exact [concat {clk axi_clk} {*}[dict values $members]] $name] >= 0} continue
    set net [flat_name $name]
    if {[lindex [dict get $pins $name] 0] eq "output"} {
        puts $file "wire ${net}_open;"
        lappend connections $name ${net}_open
    } elseif {$name in {scan_en scan_mode}} {
        lappend connections $name test_low
    } else {
        lappend connections $name stand_in
    }
}

# bus bits join in descending order, as the model declares its buses
set buses {}
foreach {name net} $connections {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict set buses $base $bit $net
    } else {
        dict set buses $name {} $net
    }
}
set ports {}
dict for {base bits} $buses {
    if {[dict exists $bits {}]} {
        lappend ports ".$base\([dict get $bits {}]\)"
    } else {
        set nets [lmap bit [lsort -integer -decreasing [dict keys $bits]] { dict get $bits $bit }]
        lappend ports ".$base\(\{[join $nets {, }]\}\)"
    }
}
puts $file "dseq u_dseq ([join $ports {, }]);"
puts $file "endmodule"
close $file

read_verilog $top
link_design dseq_integration

# flat figures
set flat [dict create]
set file [open $flat_figures]
while {[gets $file line] >= 0} {
    dict set flat {*}$line
}
close $file
foreach clock {clk axi_clk} {
    if {![dict exists $flat $clock slew_max] || ![dict exists $flat $clock slew_min]} {
        error "the flat figures give no transition of $clock at its port"
    }
}

# clocks
# one source, with axi_clk divided by two and edge aligned with clk at the macro pins. the clocks are
# propagated, because with ideal clocks the timer takes the model's clock tree path out of its arcs and
# times the macro as if its registers sat at the pins. the divider adds no delay, and the top's wires are
# ideal. each clock reaches the macro with the transition that the flat reading gives it at its port, since
# the model's clock-to-output grows with it (by 0.034 ns at smp_ready, slow corner).
create_clock -name clk -period 6.666 [get_ports clock]
create_generated_clock -name axi_clk -source [get_ports clock] -divide_by 2 [get_pins axi_divider/Q]
set_propagated_clock [all_clocks]
set_assigned_delay -cell -from axi_divider/CLK -to axi_divider/Q 0.0
foreach side {max min} {
    set_input_transition -$side [dict get $flat clk slew_$side] [get_ports clock]
    set_assigned_transition -$side [dict get $flat axi_clk slew_$side] [get_pins axi_divider/Q]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# neighbour registers
# at the pins, the neighbours' registers see the edge that the macro's clock pins see. at the mean, they see
# it when the macro's registers do on average, the arrival that the port budgets count from, given for each
# clock and corner by the macro's clock insertion delay (dseq integration notes, section Clocks)
set latency {clk 0.0 axi_clk 0.0}
if {$neighbour_clock eq "mean"} {
    foreach {clock value} $::env(INTEGRATION_LATENCY) {
        if {$clock ni {clk axi_clk} || ![string is double -strict $value]} {
            error "INTEGRATION_LATENCY holds '$::env(INTEGRATION_LATENCY)', not clk and axi_clk arrivals"
        }
        dict set latency $clock $value
    }
    if {[llength $::env(INTEGRATION_LATENCY)] != 4} {
        error "INTEGRATION_LATENCY holds '$::env(INTEGRATION_LATENCY)', not clk and axi_clk arrivals"
    }
} elseif {$neighbour_clock ne "pins"} {
    error "INTEGRATION_CLOCK is pins or mean, not $neighbour_clock"
}
puts "integration $corner: neighbour registers clocked at the $neighbour_clock, clk [dict get $latency clk] ns and axi_clk [dict get $latency axi_clk] ns after the macro pins"
set_assigned_delay -cell -from neighbour_clock_tree/A -to neighbour_clock_tree/X [dict get $latency clk]
set_assigned_delay -cell -from neighbour_axi_clock_tree/A -to neighbour_axi_clock_tree/X [dict get $latency axi_clk]

# neighbours
# a launch register with no clock-to-output delay drives its pin through sg13g2_buf_4, the driver of the
# specification, whose delay is set to the budget, so the data arrive exactly the budget after the edge.
# the fastest launch changes the data at the edge, the minimum input delay of the constraints. a capture
# register with no setup or hold takes the data through a buffer set to the budget, with no delay for hold.
# the stand-ins are not derated, so the budgets stay exact.
dict for {group names} $members {
    lassign [dict get $groups $group] clock side direction budget
    foreach name $names {
        set net [flat_name $name]
        if {$direction eq "input"} {
            set_assigned_delay -cell -from launch_$net/CLK -to launch_$net/Q 0.0
            set_assigned_delay -cell -max -from neighbour_$net/A -to neighbour_$net/X $budget
            set_assigned_delay -cell -min -from neighbour_$net/A -to neighbour_$net/X 0.0
        } else {
            set_assigned_delay -cell -max -from neighbour_$net/A -to neighbour_$net/X $budget
            set_assigned_delay -cell -min -from neighbour_$net/A -to neighbour_$net/X 0.0
            set_assigned_check -setup -from capture_$net/CLK -to capture_$net/D 0.0
            set_assigned_check -hold -from capture_$net/CLK -to capture_$net/D 0.0
            set_load -subtract_pin_load 0.020 [get_nets $net]
        }
    }
}

# functional mode
set_case_analysis 0 [get_ports test_low]

# on-chip variation
# the macro's model carries the derates in its setup and hold arcs but not in its clock-to-output arcs, as a
# flat reading shows, so the delay derates below reach the macro and the check derates stay at 1.0
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set stand_ins [get_cells {axi_divider launch_* neighbour_* capture_*}]
set_timing_derate -early 1.0 -cell_delay $stand_ins
set_timing_derate -late 1.0 -cell_delay $stand_ins

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

# slack and pin figures
# figures at a macro pin count from the edge at the macro's clock pins, as the flat figures count from the
# clock at its port
set check [dict get {slow max fast min} $corner]
set passed 1
dict for {group names} $members {
    lassign [dict get $groups $group] clock side direction budget
    foreach side {max min} {
        set worst {}
        set differences {}
        foreach name $names {
            set pin [get_pins u_dseq/$name]
            set ends [find_timing_paths -through $pin -path_delay $side -sort_by_slack]
            set figure [dict get {input,max setup_required input,min hold_required
                output,max max_arrival output,min min_arrival} $direction,$side]
            set has_flat [expr {[dict exists $flat $name] && [dict exists [dict get $flat $name] $figure]}]
            if {![llength $ends]} {
                if {$has_flat} {
                    lappend failures "$name has a $side path in the flat reading and none in the model"
                }
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $name]
            }
            set arrival {}
            foreach point [get_property $end points] {
                if {[get_full_name [get_property $point pin]] eq "u_dseq/$name"} {
                    set arrival [get_property $point arrival]
                }
            }
            set value $arrival
            if {$direction eq "input"} {
                set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            }
            if {!$has_flat} {
                lappend failures "$name has a $side path in the model and none in the flat reading"
                continue
            }
            # positive where the model is more optimistic than the flat reading
            set reading [dict get $flat $name $figure]
            set sign [dict get {setup_required 1 hold_required -1 max_arrival -1 min_arrival 1} $figure]
            lappend differences [list [expr {$sign * ($value - $reading)}] $name]
        }
        if {![llength $worst]} continue
        set kind [dict get {max setup min hold} $side]
        set verdict [expr {$side ne $check ? "not checked" : [lindex $worst 0] >= 0 ? "met" : "VIOLATED"}]
        puts [format "integration %s: %-9s %-5s worst slack %7.3f ns at %s (%s)" $corner $group $kind \
            {*}$worst $verdict]
        if {$verdict eq "VIOLATED"} {
            set passed 0
        }
        if {![llength $differences]} continue
        set ranked [lsort -real -index 0 -decreasing [lmap item $differences { list [expr {abs([lindex $item 0])}] {*}$item }]]
        lassign [lindex $ranked 0] size difference name
        set within [expr {$size <= $bound ? "within" : "BEYOND"}]
        puts [format "integration %s: %-9s %-5s model optimism over flat %+7.3f ns at %s, over %d pins (%s %.2f ns)" \
            $corner $group $kind $difference $name [llength $differences] $within $bound]
        if {$within eq "BEYOND"} {
            set passed 0
        }
    }
}
foreach failure $failures {
    puts "integration $corner: $failure"
}
if {[llength $failures]} {
    set passed 0
}
puts "integration $corner: [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
