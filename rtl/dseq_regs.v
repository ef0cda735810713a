module dseq_regs #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                axi_rst_n,
    input  wire                scan_en,

    input  wire                core_busy,
    input  wire [LANES-1:0]    restart_pending,
    input  wire [LANES-1:0]    fifo_nonempty,
    input  wire [16*8-1:0]     drop_count,
    output reg  [LANES-1:0]    enable,
    output wire [29*LANES-1:0] cfg,
    output reg                 core_ready,

    input  wire                request_toggle,
    input  wire                request_write,
    input  wire [9:0]          request_address,
    input  wire [31:0]         request_data,
    input  wire [3:0]          request_strobe,
    output reg                 acknowledge_toggle,
    output reg  [31:0]         response_data,
    output reg                 response_error
);

    localparam [31:0] ID = 32'h4453_4551;
    localparam [7:0] WINDOW_SRAMS = 8'd4;
    localparam [7:0] TAP_SRAMS = LANES[7:0];
    localparam [7:0] LANE_COUNT = LANES[7:0];

    // request from the axi side
    wire pending = (request_toggle != acknowledge_toggle) & axi_rst_n;
    wire serving = core_ready & rst_n;
    wire register_write = pending & request_write & serving;

    wire hit_enable = request_address == 10'h002;
    wire hit_cfg = request_address[9:3] == 7'h02;
    wire hit_drops = request_address[9:3] == 7'h04;
    wire [2:0] channel = request_address[2:0];

    always @(posedge clk) begin
        if (!axi_rst_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (pending) begin
            acknowledge_toggle <= request_toggle;
        end
    end

    // core_ready only listens to core_busy while it is low, so the asynchronous
    // rise of core_busy at a core reset never reaches a flop read by axi_clk
    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else if (!core_busy) begin
            core_ready <= 1'b1;
        end
    end

    // enable
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= {LANES{1'b0}};
        end else if (register_write & hit_enable & request_strobe[0]) begin
            enable <= request_data[LANES-1:0];
        end
    end

    // channel configuration
    wire [3:0] mu_ff_written = (request_data[7:4] < 4'd6) ? 4'd6 : request_data[7:4];
    wire [3:0] mu_fb_written = (request_data[11:8] < 4'd6) ? 4'd6 : request_data[11:8];

    wire [29*8-1:0] cfg_all;
    wire [7:0]      enable_all;
    wire [7:0]      nonempty_all;
    wire [7:0]      pending_all;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_cfg
            if (index < LANES) begin : g_channel
                wire       cfg_clk;
                reg        mode;
                reg        qam;
                reg  [3:0] mu_ff;
                reg  [3:0] mu_fb;
                reg  [4:0] kp;
                reg  [4:0] ki;

                wire hit = register_write & hit_cfg & (channel == index);

                // the reset needs a clock edge, so it opens the gate too
                dseq_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (hit | ~rst_n),
                    .test_enable (scan_en),
                    .gclk        (cfg_clk)
                );

                always @(posedge cfg_clk) begin
                    if (!rst_n) begin
                        mode <= 1'b0;
                        qam <= 1'b0;
                        mu_ff <= 4'd10;
                        mu_fb <= 4'd12;
                        kp <= 5'd4;
                        ki <= 5'd12;
                    end else begin
                        if (request_strobe[0]) begin
                            mode <= request_data[0];
                            qam <= request_data[1];
                            mu_ff <= mu_ff_written;
                        end
                        if (request_strobe[1]) begin
                            mu_fb <= mu_fb_written;
                        end
                        if (request_strobe[2]) begin
                            kp <= request_data[20:16];
                        end
                        if (request_strobe[3]) begin
                            ki <= request_data[28:24];
                        end
                    end
                end

                assign cfg_all[29*index +: 29] = {ki, 3'b000, kp, 4'b0000, mu_fb, mu_ff, 2'b00, qam, mode};
                assign enable_all[index] = enable[index];
                assign nonempty_all[index] = fifo_nonempty[index];
                assign pending_all[index] = restart_pending[index];
            end else begin : g_absent
                assign cfg_all[29*index +: 29] = 29'd0;
                assign enable_all[index] = 1'b0;
                assign nonempty_all[index] = 1'b0;
                assign pending_all[index] = 1'b0;
            end
        end
    endgenerate

    assign cfg = cfg_all[29*LANES-1:0];

    // read data
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (hit_cfg) begin
            read_data = {3'b000, cfg_all[29*channel +: 29]};
        end else if (hit_drops) begin
            read_data = {16'd0, drop_count[16*channel +: 16]};
        end else begin
            case (request_address)
                10'h000: read_data = ID;
                10'h001: read_data = {8'd0, TAP_SRAMS, WINDOW_SRAMS, LANE_COUNT};
                10'h002: read_data = {24'd0, enable_all};
                10'h003: read_data = {16'd0, pending_all, nonempty_all};
                default: read_data = 32'd0;
            endcase
        end
    end

    // a request served while the core is in reset or restarting ends with SLVERR
    always @(posedge clk) begin
        if (pending) begin
            response_data <= read_data;
            response_error <= ~serving;
        end
    end

endmodule
