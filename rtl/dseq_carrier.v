module dseq_carrier #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        scan_en,

    input  wire [2:0]  lookup_channel,
    output reg  [23:0] cosine_sine,
    output reg  [23:0] cosine_sine_late,

    input  wire [31:0] z_out,
    input  wire [9:0]  odd,
    input  wire        fine,

    input  wire [4:0]  kp,
    input  wire [4:0]  ki,

    input  wire        update_symbol,
    input  wire        update_restart,
    input  wire [2:0]  update_channel
);

    // per-channel phase and frequency
    wire [23:0] theta [0:LANES-1];
    wire [23:0] frequency [0:LANES-1];
    wire [23:0] frequency_next;
    wire [23:0] theta_next;

    genvar channel;
    generate
        for (channel = 0; channel < LANES; channel = channel + 1) begin : g_channel
            wire       state_clock;
            wire       state_write = (update_symbol || update_restart) && update_channel == channel;
            reg [23:0] theta_value;
            reg [23:0] frequency_value;

            dseq_clock_gate u_gate (
                .clk         (clk),
                .enable      (state_write),
                .test_enable (scan_en),
                .gclk        (state_clock)
            );

            always @(posedge state_clock) begin
                theta_value <= update_restart ? 24'd0 : theta_next;
                frequency_value <= update_restart ? 24'd0 : frequency_next;
            end

            assign theta[channel] = theta_value;
            assign frequency[channel] = frequency_value;
        end
    endgenerate

    // table lookup for the slot
    reg  [9:0]  index;
    wire [11:0] cosine;
    wire [11:0] sine;
    reg  [23:0] cosine_sine_1;
    reg  [23:0] cosine_sine_2;

    always @(posedge clk) begin
        index <= theta[lookup_channel][23:14];
    end

    dseq_sincos u_table (
        .index  (index),
        .cosine (cosine),
        .sine   (sine)
    );

    always @(posedge clk) begin
        cosine_sine <= {sine, cosine};
        cosine_sine_1 <= cosine_sine;
        cosine_sine_2 <= cosine_sine_1;
        cosine_sine_late <= cosine_sine_2;
    end

    // phase detector z_im * d_re - z_re * d_im, with d an odd multiple of 2^7 or 2^8
    wire signed [15:0] z_out_re = z_out[15:0];
    wire signed [15:0] z_out_im = z_out[31:16];
    wire signed [4:0]  odd_re = odd[4:0];
    wire signed [4:0]  odd_im = odd[9:5];
    wire signed [21:0] crossed = z_out_im * odd_re - z_out_re * odd_im;
    reg  signed [21:0] crossed_q;
    reg                fine_q;

    always @(posedge clk) begin
        crossed_q <= crossed;
        fine_q <= fine;
    end

    // gains as arithmetic shifts
    wire signed [29:0] detector = fine_q ? {crossed_q[21], crossed_q, 7'd0} : {crossed_q[21], crossed_q[20:0], 8'd0};
    wire signed [29:0] integral_full = detector >>> ki;
    wire signed [29:0] proportional_full = detector >>> kp;
    reg         [23:0] integral;
    reg         [23:0] proportional;

    always @(posedge clk) begin
        integral <= integral_full[23:0];
        proportional <= proportional_full[23:0];
    end

    assign frequency_next = frequency[update_channel] + integral;
    assign theta_next = theta[update_channel] + frequency_next + proportional;

endmodule
