# kit
# views from the flow scripts' platform, the same files that sign-off reads
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/$sram.lef]
# the SRAM Liberty is read from the build's corrected copy, made by the Makefile
set sram_lib_dir $::env(BUILD_DIR)/kit
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram}_fast_1p32V_m55C.lib]
set wire_rc $platform_dir/setRC.tcl

# cells
set latch_cells {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set scan_cells {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set physical_cells {sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
set other_barred {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
    sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8}
set layout_dont_use [concat $latch_cells $scan_cells $physical_cells $other_barred]
set synth_dont_use [concat $layout_dont_use $delay_cells]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# synthesis
set top dseq
set separator .

# instance names
# tile k holds lanes 2k and 2k+1 with their even and odd tap banks. tiles 0 and 1 and window banks 0 and
# 1 stand in the west column, the others in the east column.
set tile_names {u_core.u_tile[0] u_core.u_tile[1] u_core.u_tile[2] u_core.u_tile[3]}
set even_bank_names {u_core.u_tile[0].u_tap_mem_even u_core.u_tile[1].u_tap_mem_even
    u_core.u_tile[2].u_tap_mem_even u_core.u_tile[3].u_tap_mem_even}
set odd_bank_names {u_core.u_tile[0].u_tap_mem_odd u_core.u_tile[1].u_tap_mem_odd
    u_core.u_tile[2].u_tap_mem_odd u_core.u_tile[3].u_tap_mem_odd}
set window_bank_names {u_core.u_win_mem_0 u_core.u_win_mem_1 u_core.u_win_mem_2 u_core.u_win_mem_3}
set synchronizers {u_rst_core u_rst_axi u_rst_core_clocked u_rst_axi_clocked u_rst_core_to_axi u_rst_axi_to_core}
set synchronizer_stages {stages[0] stages[1]}

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set aspect 1.4
set start_utilization 0.62
# outline frozen at RTL freeze: core 2497.92 x 1784.16 um, 62.01% starting utilization
set frozen_rows 472
set frozen_sites 5204
set core_margin_x 10.08
set core_margin_y 11.34
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set track_pitch_x 0.48
set track_pitch_y 0.42

# macros
set sram_width 784.48
set sram_height 64.36
set sram_back_gap 4.0
set sram_pin_keepout 10.0
set sram_side_keepout 2.0
set channel_min_height 100.0
set spine_min_width 500.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_edge_margin 5.0

# power grid
set rail_width 0.44
set strap_width 6.0
set strap_pitch 75.6
set strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set sram_strap_offset 2.0

# placement
set signal_layers Metal2-Metal5
set place_density 0.70
set reset_tree_synchronizers {u_rst_core}
set reset_fanout 8
set reset_branching 4
set reset_span 250
set reset_leaf_spread 200
set reset_tree_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set scan_chains 8
set lockup_cell sg13g2_dllrq_1
set report_paths 20

# clock tree
set clock_gate_cell sg13g2_slgcp_1
set clock_fanout 8
set clock_max_skew 0.15
set trunk_cell sg13g2_buf_16
set sram_clock_cell sg13g2_buf_4
set pad_cell sg13g2_buf_2
set balance_step 0.1
set balance_rounds 4
set sram_lead 0.4
set setup_margin 0.1
set hold_margin 0.1
set sram_hold_margin 0.1
set hold_uncertainty 0.05

# routing
set design_margin 10
set route_hold_margin 0.15
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_seed 1

# eco
set eco_margin 0.1
set eco_hold_margin 0.05
set eco_cap_margin 20

# fill and extraction
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/rcx_patterns.rules
