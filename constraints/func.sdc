# clocks
create_clock -name clk -period 6.666 [get_ports clk]
# axi_clk is divided from the source of clk outside the block and arrives edge aligned, so the two are
# timed as one synchronous pair
create_clock -name axi_clk -period 13.332 -waveform {0 6.666} [get_ports axi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# the reset synchronizers stay in the reset paths in functional operation
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::scan_en_free]} {
    # the layout flow leaves scan_en free so that shift paths get hold repair. scan_en changes only at the
    # shift rate, so its setup paths get four clk cycles (two axi_clk cycles), still well inside the shift
    # budget.
    set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
    # the hold check of those paths stays at the launching edge. it is counted in cycles of the capturing
    # clock, since the default for hold counts in clk cycles and sets an axi_clk register 20 ns of hold.
    set_multicycle_path 3 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
} else {
    # scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# sample input, west edge
set_input_delay {*}$clk_edge -max 3.0 [get_ports {smp_valid smp_chan* smp_data*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {smp_valid smp_chan* smp_data*}]
set_output_delay {*}$clk_edge -max 3.0 [get_ports smp_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports smp_ready]

# symbol output to the FEC, east edge
set_input_delay {*}$clk_edge -max 4.33 [get_ports fec_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports fec_ready]
set_output_delay {*}$clk_edge -max 4.33 [get_ports {fec_valid fec_soft_i* fec_soft_q* fec_decision* fec_chan*}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {fec_valid fec_soft_i* fec_soft_q* fec_decision* fec_chan*}]

# test ports, south edge
set_input_delay {*}$clk_edge -max 3.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$clk_edge -max 3.0 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
    s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
    s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_edge -max 6.7 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 6.7 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous and reach only the first stages of their synchronizers. one clk
# period bounds their nets in place of a port budget.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# reset release is taken up by the synchronizers, so the asynchronous inputs have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
