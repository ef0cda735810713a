module dseq_error_store #(
    parameter LANES = 8,
    parameter GROUPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_symbol,
    input  wire        write_restart,
    input  wire [2:0]  write_channel,
    input  wire [31:0] write_error,
    input  wire        write_mode,
    input  wire [3:0]  write_mu_ff,
    input  wire [3:0]  write_mu_fb,

    input  wire        read_symbol,
    input  wire        read_restart,
    input  wire [2:0]  read_channel,
    input  wire        read_mode,
    input  wire [2:0]  read_group,

    output reg  [31:0] error,
    output reg  [3:0]  step,
    output reg         term_enable,
    output reg         restart,
    output reg         center_group,
    output reg         zero_feedback,
    output reg         first,
    output reg         read_valid,
    output reg         write_valid,
    output reg         parity,
    output reg  [3:0]  address
);

    localparam [31:0] FEEDFORWARD_COUNT = 16 / LANES;
    localparam [31:0] CENTER_INDEX = (16 - 8) / LANES;
    localparam [31:0] GROUP_INDEX = GROUPS;
    localparam [2:0]  FEEDFORWARD_GROUPS = FEEDFORWARD_COUNT[2:0];
    localparam [2:0]  CENTER_GROUP = CENTER_INDEX[2:0];
    localparam [3:0]  GROUP_COUNT = GROUP_INDEX[3:0];

    // per-channel store: error, mode and both steps of the symbol that made it
    wire [40:0] stored [0:LANES-1];

    genvar channel;
    generate
        for (channel = 0; channel < LANES; channel = channel + 1) begin : g_channel
            wire       store_clock;
            wire       store_write = (write_symbol || write_restart) && write_channel == channel;
            reg [40:0] entry;

            dseq_clock_gate u_gate (
                .clk         (clk),
                .enable      (store_write),
                .test_enable (scan_en),
                .gclk        (store_clock)
            );

            always @(posedge store_clock) begin
                entry <= write_restart ? 41'd0 : {write_mu_fb, write_mu_ff, write_mode, write_error};
            end

            assign stored[channel] = entry;

            // every slot must find the store written by the channel's previous slot, which holds only
            // while the loop closes within the round
            wire       slot_read = (read_symbol || read_restart) && read_group == 3'd0 && read_channel == channel;
            reg  [1:0] in_flight;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    in_flight <= 2'd0;
                end else begin
                    in_flight <= in_flight + {1'b0, slot_read} - {1'b0, store_write};
                end
            end

            always @(posedge clk) begin
                if (slot_read) begin
                    assert (in_flight == 2'd0);
                end
            end
        end
    endgenerate

    // spine broadcast register
    wire [40:0] selected = stored[read_channel];
    wire        feedback = read_group >= FEEDFORWARD_GROUPS;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            read_valid <= read_symbol;
            write_valid <= read_symbol || read_restart;
        end
    end

    always @(posedge clk) begin
        error <= selected[31:0];
        step <= feedback ? selected[40:37] : selected[36:33];
        term_enable <= !feedback || selected[32];
        restart <= read_restart;
        center_group <= read_group == CENTER_GROUP;
        zero_feedback <= feedback && !read_mode;
        first <= read_group == 3'd0;
        parity <= read_channel[0];
        address <= read_channel[2:1] * GROUP_COUNT + {1'b0, read_group};
    end

endmodule
