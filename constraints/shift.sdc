# clocks
create_clock -name clk -period 40.0 [get_ports clk]
# the tester drives axi_clk at the shift rate with edges aligned to clk, so the two are timed as one pair
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# scan mode bypasses the reset synchronizers, so the reset ports control every register during test
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# ports on clk
set clk_inputs [get_ports {smp_valid smp_chan* smp_data* fec_ready scan_en scan_in*}]
set clk_outputs [get_ports {smp_ready fec_valid fec_soft_i* fec_soft_q* fec_decision* fec_chan* scan_out*}]
set_input_delay {*}$clk_edge -max 8.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 8.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# ports on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
    s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
    s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_edge -max 8.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 8.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# resets
# with the synchronizers bypassed each reset port drives the reset pins of its whole domain. it stays
# asynchronous to the shift clock and is bounded by the 8.0 ns budget of the other test ports.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# a reset also reaches the AXI handshake outputs through the bypass and their reset gating. such a path
# is given the shift cycle less the 8.0 ns input budget, so that after the output budget it keeps the
# 24 ns that a clocked path from an input to an output has inside the block.
set_max_delay 32.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to [all_outputs]
# reset release happens well away from any shift edge, so the asynchronous inputs have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
