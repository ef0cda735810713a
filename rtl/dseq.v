module dseq #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axi_clk,
    input  wire        axi_rst_n,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire [2:0]  smp_chan,
    input  wire [47:0] smp_data,

    output wire        fec_valid,
    input  wire        fec_ready,
    output wire [15:0] fec_soft_i,
    output wire [15:0] fec_soft_q,
    output wire [7:0]  fec_decision,
    output wire [2:0]  fec_chan,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    generate
        if (LANES != 4 && LANES != 8) begin : g_lanes_check
            dseq_lanes_must_be_4_or_8 u_lanes_must_be_4_or_8 ();
        end
    endgenerate

    // the chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire axi_side_rst_n;
    wire core_rst_clocked_n;
    wire axi_rst_clocked_n;
    wire core_rst_axi_clocked_n;
    wire axi_rst_core_clocked_n;

    dseq_reset_sync u_rst_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    dseq_reset_sync u_rst_axi (
        .clk       (axi_clk),
        .rst_in_n  (axi_rst_n),
        .test_mode (scan_mode),
        .rst_out_n (axi_side_rst_n)
    );

    // the crossing and everything that feeds it take clocked resets, from both
    // reset inputs in both domains
    dseq_reset_sync_clocked u_rst_core_clocked (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (scan_mode),
        .rst_out_n (core_rst_clocked_n)
    );

    dseq_reset_sync_clocked u_rst_axi_clocked (
        .clk       (axi_clk),
        .rst_in_n  (axi_rst_n),
        .test_mode (scan_mode),
        .rst_out_n (axi_rst_clocked_n)
    );

    dseq_reset_sync_clocked u_rst_core_to_axi (
        .clk       (axi_clk),
        .rst_in_n  (rst_n),
        .test_mode (scan_mode),
        .rst_out_n (core_rst_axi_clocked_n)
    );

    dseq_reset_sync_clocked u_rst_axi_to_core (
        .clk       (clk),
        .rst_in_n  (axi_rst_n),
        .test_mode (scan_mode),
        .rst_out_n (axi_rst_core_clocked_n)
    );

    // data path
    wire [LANES-1:0]    fifo_valid;
    wire [48*LANES-1:0] fifo_data;
    wire [LANES-1:0]    fifo_pop;
    wire [LANES-1:0]    fifo_nonempty;
    wire [16*8-1:0]     drop_count;
    wire [LANES-1:0]    enable;
    wire [29*LANES-1:0] cfg;
    wire                core_busy;
    wire [LANES-1:0]    restart_pending;

    wire                out_valid;
    wire [15:0]         out_soft_i;
    wire [15:0]         out_soft_q;
    wire [7:0]          out_decision;
    wire [2:0]          out_chan;
    wire                credit_return;

    dseq_input_buffer #(
        .LANES (LANES)
    ) u_input (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .core_busy     (core_busy),
        .enable        (enable),
        .smp_valid     (smp_valid),
        .smp_ready     (smp_ready),
        .smp_chan      (smp_chan),
        .smp_data      (smp_data),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_data),
        .fifo_pop      (fifo_pop),
        .fifo_nonempty (fifo_nonempty),
        .drop_count    (drop_count)
    );

    dseq_core #(
        .LANES (LANES)
    ) u_core (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .fifo_pop        (fifo_pop),
        .out_valid       (out_valid),
        .out_soft_i      (out_soft_i),
        .out_soft_q      (out_soft_q),
        .out_decision    (out_decision),
        .out_chan        (out_chan),
        .credit_return   (credit_return),
        .enable          (enable),
        .cfg             (cfg),
        .core_busy       (core_busy),
        .restart_pending (restart_pending)
    );

    dseq_output_buffer u_output (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .out_valid     (out_valid),
        .out_soft_i    (out_soft_i),
        .out_soft_q    (out_soft_q),
        .out_decision  (out_decision),
        .out_chan      (out_chan),
        .credit_return (credit_return),
        .fec_valid     (fec_valid),
        .fec_ready     (fec_ready),
        .fec_soft_i    (fec_soft_i),
        .fec_soft_q    (fec_soft_q),
        .fec_decision  (fec_decision),
        .fec_chan      (fec_chan)
    );

    // control
    wire        core_ready;
    wire        request_toggle;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire [3:0]  request_strobe;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_error;

    dseq_axi_slave u_axi (
        .axi_clk            (axi_clk),
        .rst_n              (axi_side_rst_n),
        .rst_clocked_n      (axi_rst_clocked_n),
        .core_rst_clocked_n (core_rst_axi_clocked_n),
        .core_ready         (core_ready),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    dseq_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                (clk),
        .rst_n              (core_rst_clocked_n),
        .axi_rst_n          (axi_rst_core_clocked_n),
        .scan_en            (scan_en),
        .core_busy          (core_busy),
        .restart_pending    (restart_pending),
        .fifo_nonempty      (fifo_nonempty),
        .drop_count         (drop_count),
        .enable             (enable),
        .cfg                (cfg),
        .core_ready         (core_ready),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

endmodule
