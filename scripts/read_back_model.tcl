set views $::env(READ_BACK_VIEWS)
set work $::env(READ_BACK_WORK)
set corner $::env(READ_BACK_CORNER)

# the timing model, instantiated once in a top with the block's own ports
read_liberty $views/dseq_$corner.lib
set netlist [open $views/dseq.v]
set header ""
while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\M} $line]} {
    append header $line \n
}
close $netlist
if {![regexp {module dseq \(([^)]*)\);} $header -> port_names]} {
    error "no module dseq header in $views/dseq.v"
}
set port_names [lmap name [split $port_names ,] {string trim $name}]
set top [open $work/model_top_$corner.v w]
puts $top "module dseq_top ([join $port_names {, }]);"
foreach line [split $header \n] {
    if {[regexp {^\s*(input|output)\M} $line]} {
        puts $top $line
    }
}
set connections [lmap name $port_names {format ".%s(%s)" $name $name}]
puts $top "  dseq u_dseq ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $work/model_top_$corner.v
link_design dseq_top

# every port keeps an arc or a check through the model
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name axi_clk -period 13.332 -waveform {0 6.666} [get_ports axi_clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
check_setup -verbose -unconstrained_endpoints
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
foreach port {smp_valid fec_ready s_axi_awvalid rst_n} {
    report_checks -from [get_ports $port] -format end -digits 3
}
foreach port {smp_ready fec_valid s_axi_bvalid} {
    report_checks -to [get_ports $port] -format end -digits 3
}
puts "read back: dseq_$corner.lib done"
