module dseq_core #(
    parameter LANES = 8,
    parameter OUT_CREDITS = 18
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire [LANES-1:0]      fifo_valid,
    input  wire [48*LANES-1:0]   fifo_data,
    output wire [LANES-1:0]      fifo_pop,

    output reg                   out_valid,
    output wire [15:0]           out_soft_i,
    output wire [15:0]           out_soft_q,
    output wire [7:0]            out_decision,
    output reg  [2:0]            out_chan,
    input  wire                  credit_return,

    input  wire [LANES-1:0]      enable,
    input  wire [29*LANES-1:0]   cfg,
    output wire                  core_busy,
    output wire [LANES-1:0]      restart_pending
);

    generate
        if (LANES != 4 && LANES != 8) begin : g_illegal_lanes
            dseq_lanes_must_be_4_or_8 u_stop ();
        end
    endgenerate

    localparam GROUPS = 24 / LANES;
    localparam TILES = LANES / 2;

    // stage numbers count cycles from the issue cycle of a slot, and the lane sums of a slot are complete in LAST_SUM
    localparam LAST_SUM = 12 + GROUPS;
    localparam LOOKUP_STAGE = LAST_SUM + 2;
    localparam SLICE_STAGE = LAST_SUM + 6;
    localparam STORE_STAGE = LAST_SUM + 8;
    localparam UPDATE_STAGE = LAST_SUM + 9;
    localparam CHAIN_DEPTH = (UPDATE_STAGE - 1) / GROUPS + 1;

    localparam LOOKUP_ENTRY = (LOOKUP_STAGE - 1) / GROUPS;
    localparam SLICE_ENTRY = (SLICE_STAGE - 1) / GROUPS;
    localparam STORE_ENTRY = (STORE_STAGE - 1) / GROUPS;
    localparam UPDATE_ENTRY = (UPDATE_STAGE - 1) / GROUPS;
    localparam [31:0] SLICE_OFFSET = SLICE_STAGE % GROUPS;
    localparam [31:0] STORE_OFFSET = STORE_STAGE % GROUPS;
    localparam [31:0] UPDATE_OFFSET = UPDATE_STAGE % GROUPS;
    localparam [2:0]  SLICE_PHASE = SLICE_OFFSET[2:0];
    localparam [2:0]  STORE_PHASE = STORE_OFFSET[2:0];
    localparam [2:0]  UPDATE_PHASE = UPDATE_OFFSET[2:0];

    // issue control
    wire [2:0]               phase;
    wire                     issue_symbol;
    wire                     issue_restart;
    wire [2:0]               issue_channel;
    wire [47:0]              issue_pair;
    wire                     stream_symbol;
    wire                     stream_restart;
    wire [2:0]               stream_channel;
    wire                     stream_mode;
    wire [2:0]               stream_group;
    wire [25*CHAIN_DEPTH-1:0] chain;

    dseq_issue #(
        .LANES       (LANES),
        .GROUPS      (GROUPS),
        .OUT_CREDITS (OUT_CREDITS),
        .CHAIN_DEPTH (CHAIN_DEPTH)
    ) u_issue (
        .clk             (clk),
        .rst_n           (rst_n),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .fifo_pop        (fifo_pop),
        .enable          (enable),
        .cfg             (cfg),
        .credit_return   (credit_return),
        .restart_pending (restart_pending),
        .core_busy       (core_busy),
        .phase           (phase),
        .issue_symbol    (issue_symbol),
        .issue_restart   (issue_restart),
        .issue_channel   (issue_channel),
        .issue_pair      (issue_pair),
        .stream_symbol   (stream_symbol),
        .stream_restart  (stream_restart),
        .stream_channel  (stream_channel),
        .stream_mode     (stream_mode),
        .stream_group    (stream_group),
        .chain           (chain)
    );

    // slot fields at the back-end stages
    wire [24:0] lookup_slot = chain[25*LOOKUP_ENTRY +: 25];
    wire [24:0] slice_slot = chain[25*SLICE_ENTRY +: 25];
    wire [24:0] store_slot = chain[25*STORE_ENTRY +: 25];
    wire [24:0] update_slot = chain[25*UPDATE_ENTRY +: 25];

    wire        store_symbol = phase == STORE_PHASE && store_slot[0];
    wire        store_restart = phase == STORE_PHASE && store_slot[1];
    wire        update_symbol = phase == UPDATE_PHASE && update_slot[0];
    wire        update_restart = phase == UPDATE_PHASE && update_slot[1];

    // group stream delayed to the error store read and the operand select
    reg  [1:0] stream_flags [1:4];
    reg  [6:0] stream_fields [1:4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_flags[1] <= 2'b00;
        end else begin
            stream_flags[1] <= {stream_restart, stream_symbol};
        end
    end

    always @(posedge clk) begin
        stream_fields[1] <= {stream_group, stream_mode, stream_channel};
    end

    genvar delay;
    generate
        for (delay = 2; delay <= 4; delay = delay + 1) begin : g_stream
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stream_flags[delay] <= 2'b00;
                end else begin
                    stream_flags[delay] <= stream_flags[delay-1];
                end
            end

            always @(posedge clk) begin
                stream_fields[delay] <= stream_fields[delay-1];
            end
        end
    endgenerate

    wire [1:0] broadcast_flags = stream_flags[3];
    wire [6:0] broadcast_fields = stream_fields[3];
    wire [6:0] select_fields = stream_fields[4];

    // window memory
    wire [3:0]   window_enable;
    wire [3:0]   window_write_enable;
    wire [3:0]   window_read_enable;
    wire [15:0]  window_address;
    wire [191:0] window_write_data;
    wire [191:0] window_read_data;
    wire [431:0] window;

    dseq_window #(
        .LANES  (LANES),
        .GROUPS (GROUPS)
    ) u_window (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .phase               (phase),
        .issue_symbol        (issue_symbol),
        .issue_restart       (issue_restart),
        .issue_channel       (issue_channel),
        .issue_pair          (issue_pair),
        .memory_enable       (window_enable),
        .memory_write_enable (window_write_enable),
        .memory_read_enable  (window_read_enable),
        .memory_address      (window_address),
        .memory_write_data   (window_write_data),
        .memory_read_data    (window_read_data),
        .window              (window)
    );

    wire [63:0] win_mem_0_read_data;
    wire [63:0] win_mem_1_read_data;
    wire [63:0] win_mem_2_read_data;
    wire [63:0] win_mem_3_read_data;

    dseq_sram_64x64 u_win_mem_0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (window_enable[0]),
        .write_enable (window_write_enable[0]),
        .read_enable  (window_read_enable[0]),
        .address      ({2'b00, window_address[3:0]}),
        .write_data   ({16'd0, window_write_data[47:0]}),
        .write_mask   ({64{1'b1}}),
        .read_data    (win_mem_0_read_data)
    );

    dseq_sram_64x64 u_win_mem_1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (window_enable[1]),
        .write_enable (window_write_enable[1]),
        .read_enable  (window_read_enable[1]),
        .address      ({2'b00, window_address[7:4]}),
        .write_data   ({16'd0, window_write_data[95:48]}),
        .write_mask   ({64{1'b1}}),
        .read_data    (win_mem_1_read_data)
    );

    dseq_sram_64x64 u_win_mem_2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (window_enable[2]),
        .write_enable (window_write_enable[2]),
        .read_enable  (window_read_enable[2]),
        .address      ({2'b00, window_address[11:8]}),
        .write_data   ({16'd0, window_write_data[143:96]}),
        .write_mask   ({64{1'b1}}),
        .read_data    (win_mem_2_read_data)
    );

    dseq_sram_64x64 u_win_mem_3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (window_enable[3]),
        .write_enable (window_write_enable[3]),
        .read_enable  (window_read_enable[3]),
        .address      ({2'b00, window_address[15:12]}),
        .write_data   ({16'd0, window_write_data[191:144]}),
        .write_mask   ({64{1'b1}}),
        .read_data    (win_mem_3_read_data)
    );

    assign window_read_data = {win_mem_3_read_data[47:0], win_mem_2_read_data[47:0], win_mem_1_read_data[47:0], win_mem_0_read_data[47:0]};

    // decision history and lane operands
    wire [23:0]         rotated_point;
    wire [215:0]        history;
    wire [24*LANES-1:0] current;
    wire [24*LANES-1:0] previous;

    dseq_history #(
        .LANES (LANES)
    ) u_history (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_symbol  (store_symbol),
        .write_restart (store_restart),
        .write_channel (store_slot[4:2]),
        .decision      (rotated_point),
        .read_channel  (select_fields[2:0]),
        .history       (history)
    );

    dseq_operands #(
        .LANES (LANES)
    ) u_operands (
        .window   (window),
        .history  (history),
        .group    (select_fields[6:4]),
        .current  (current),
        .previous (previous)
    );

    // error store and broadcast
    wire [31:0] stored_error;
    wire [31:0] rotated_error;
    wire [31:0] cm_error;
    wire [31:0] broadcast_error;
    wire [3:0]  broadcast_step;
    wire        broadcast_term_enable;
    wire        broadcast_restart;
    wire        broadcast_center_group;
    wire        broadcast_zero_feedback;
    wire        broadcast_first;
    wire        broadcast_read_valid;
    wire        broadcast_write_valid;
    wire        broadcast_parity;
    wire [3:0]  broadcast_address;

    assign stored_error = store_slot[5] ? rotated_error : cm_error;

    dseq_error_store #(
        .LANES  (LANES),
        .GROUPS (GROUPS)
    ) u_error_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_symbol  (store_symbol),
        .write_restart (store_restart),
        .write_channel (store_slot[4:2]),
        .write_error   (stored_error),
        .write_mode    (store_slot[5]),
        .write_mu_ff   (store_slot[10:7]),
        .write_mu_fb   (store_slot[14:11]),
        .read_symbol   (broadcast_flags[0]),
        .read_restart  (broadcast_flags[1]),
        .read_channel  (broadcast_fields[2:0]),
        .read_mode     (broadcast_fields[3]),
        .read_group    (broadcast_fields[6:4]),
        .error         (broadcast_error),
        .step          (broadcast_step),
        .term_enable   (broadcast_term_enable),
        .restart       (broadcast_restart),
        .center_group  (broadcast_center_group),
        .zero_feedback (broadcast_zero_feedback),
        .first         (broadcast_first),
        .read_valid    (broadcast_read_valid),
        .write_valid   (broadcast_write_valid),
        .parity        (broadcast_parity),
        .address       (broadcast_address)
    );

    // tiles: two lanes between their two tap memories
    wire [64*TILES-1:0] tile_sum;

    genvar tile;
    generate
        for (tile = 0; tile < TILES; tile = tile + 1) begin : u_tile
            wire [31:0] lane_error;
            wire [3:0]  lane_step;
            wire        lane_term_enable;
            wire        lane_restart;
            wire        lane_center_group;
            wire        lane_zero_feedback;
            wire        lane_first;
            wire        lane_parity;
            wire [47:0] lane_previous;
            wire [47:0] lane_current;
            wire [63:0] lane_tap_even;
            wire [63:0] lane_tap_odd;
            wire [63:0] lane_tap_next;
            wire [63:0] lane_accumulator_0;
            wire [63:0] lane_accumulator_1;
            wire        even_enable;
            wire        even_write_enable;
            wire        even_read_enable;
            wire [3:0]  even_address;
            wire [63:0] even_read_data;
            wire        odd_enable;
            wire        odd_write_enable;
            wire        odd_read_enable;
            wire [3:0]  odd_address;
            wire [63:0] odd_read_data;
            wire [63:0] write_data;

            dseq_tile #(
                .GROUPS (GROUPS)
            ) u_edge (
                .clk                (clk),
                .rst_n              (rst_n),
                .error              (broadcast_error),
                .step               (broadcast_step),
                .term_enable        (broadcast_term_enable),
                .restart            (broadcast_restart),
                .center_group       (broadcast_center_group),
                .zero_feedback      (broadcast_zero_feedback),
                .first              (broadcast_first),
                .read_valid         (broadcast_read_valid),
                .write_valid        (broadcast_write_valid),
                .parity             (broadcast_parity),
                .address            (broadcast_address),
                .previous           (previous[48*tile +: 48]),
                .current            (current[48*tile +: 48]),
                .lane_error         (lane_error),
                .lane_step          (lane_step),
                .lane_term_enable   (lane_term_enable),
                .lane_restart       (lane_restart),
                .lane_center_group  (lane_center_group),
                .lane_zero_feedback (lane_zero_feedback),
                .lane_first         (lane_first),
                .lane_parity        (lane_parity),
                .lane_previous      (lane_previous),
                .lane_current       (lane_current),
                .lane_tap_even      (lane_tap_even),
                .lane_tap_odd       (lane_tap_odd),
                .lane_tap_next      (lane_tap_next),
                .lane_accumulator_0 (lane_accumulator_0),
                .lane_accumulator_1 (lane_accumulator_1),
                .even_enable        (even_enable),
                .even_write_enable  (even_write_enable),
                .even_read_enable   (even_read_enable),
                .even_address       (even_address),
                .even_read_data     (even_read_data),
                .odd_enable         (odd_enable),
                .odd_write_enable   (odd_write_enable),
                .odd_read_enable    (odd_read_enable),
                .odd_address        (odd_address),
                .odd_read_data      (odd_read_data),
                .write_data         (write_data),
                .tile_sum           (tile_sum[64*tile +: 64])
            );

            dseq_lane #(
                .CENTER (2 * tile == LANES - 1)
            ) u_lane_0 (
                .clk           (clk),
                .error         (lane_error),
                .step          (lane_step),
                .term_enable   (lane_term_enable),
                .restart       (lane_restart),
                .center_group  (lane_center_group),
                .zero_feedback (lane_zero_feedback),
                .first         (lane_first),
                .parity        (lane_parity),
                .previous      (lane_previous[23:0]),
                .current       (lane_current[23:0]),
                .tap_even      (lane_tap_even[31:0]),
                .tap_odd       (lane_tap_odd[31:0]),
                .tap_next      (lane_tap_next[31:0]),
                .accumulator   (lane_accumulator_0)
            );

            dseq_lane #(
                .CENTER (2 * tile + 1 == LANES - 1)
            ) u_lane_1 (
                .clk           (clk),
                .error         (lane_error),
                .step          (lane_step),
                .term_enable   (lane_term_enable),
                .restart       (lane_restart),
                .center_group  (lane_center_group),
                .zero_feedback (lane_zero_feedback),
                .first         (lane_first),
                .parity        (lane_parity),
                .previous      (lane_previous[47:24]),
                .current       (lane_current[47:24]),
                .tap_even      (lane_tap_even[63:32]),
                .tap_odd       (lane_tap_odd[63:32]),
                .tap_next      (lane_tap_next[63:32]),
                .accumulator   (lane_accumulator_1)
            );

            dseq_sram_64x64 u_tap_mem_even (
                .clk          (clk),
                .rst_n        (rst_n),
                .enable       (even_enable),
                .write_enable (even_write_enable),
                .read_enable  (even_read_enable),
                .address      ({2'b00, even_address}),
                .write_data   (write_data),
                .write_mask   ({64{1'b1}}),
                .read_data    (even_read_data)
            );

            dseq_sram_64x64 u_tap_mem_odd (
                .clk          (clk),
                .rst_n        (rst_n),
                .enable       (odd_enable),
                .write_enable (odd_write_enable),
                .read_enable  (odd_read_enable),
                .address      ({2'b00, odd_address}),
                .write_data   (write_data),
                .write_mask   ({64{1'b1}}),
                .read_data    (odd_read_data)
            );
        end
    endgenerate

    // combiner, derotator and slicer
    wire [31:0] y;
    wire [31:0] z;
    wire [23:0] cosine_sine;
    wire [23:0] cosine_sine_late;
    wire [31:0] z_out;
    wire [31:0] decision_error;
    wire [9:0]  odd;
    wire        fine;

    dseq_combiner #(
        .TILES (TILES)
    ) u_combiner (
        .clk      (clk),
        .tile_sum (tile_sum),
        .y        (y)
    );

    dseq_derotator u_derotator (
        .clk         (clk),
        .y           (y),
        .cosine_sine (cosine_sine),
        .z           (z)
    );

    dseq_cm_error u_cm_error (
        .clk   (clk),
        .y     (y),
        .qam   (slice_slot[6]),
        .error (cm_error)
    );

    dseq_slicer u_slicer (
        .clk      (clk),
        .z        (z),
        .qam      (slice_slot[6]),
        .z_out     (z_out),
        .decision (out_decision),
        .error    (decision_error),
        .odd      (odd),
        .fine     (fine)
    );

    dseq_rotate_back u_rotate_back (
        .clk           (clk),
        .error         (decision_error),
        .odd           (odd),
        .fine          (fine),
        .cosine_sine   (cosine_sine_late),
        .rotated_error (rotated_error),
        .rotated_point (rotated_point)
    );

    // carrier loop
    dseq_carrier #(
        .LANES (LANES)
    ) u_carrier (
        .clk              (clk),
        .scan_en          (scan_en),
        .lookup_channel   (lookup_slot[4:2]),
        .cosine_sine      (cosine_sine),
        .cosine_sine_late (cosine_sine_late),
        .z_out             (z_out),
        .odd              (odd),
        .fine             (fine),
        .kp               (store_slot[19:15]),
        .ki               (store_slot[24:20]),
        .update_symbol    (update_symbol),
        .update_restart   (update_restart),
        .update_channel   (update_slot[4:2])
    );

    // symbol output
    assign out_soft_i = z_out[15:0];
    assign out_soft_q = z_out[31:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= phase == SLICE_PHASE && slice_slot[0];
        end
    end

    always @(posedge clk) begin
        out_chan <= slice_slot[4:2];
    end

endmodule
