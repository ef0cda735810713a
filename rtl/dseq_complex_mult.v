module dseq_complex_mult #(
    parameter A_WIDTH = 16,
    parameter CONJUGATE = 0,
    parameter BIAS = 0
) (
    input  wire                      clk,
    input  wire signed [A_WIDTH-1:0] a_re,
    input  wire signed [A_WIDTH-1:0] a_im,
    input  wire signed [11:0]        b_re,
    input  wire signed [11:0]        b_im,
    output wire signed [28:0]        product_re,
    output wire signed [28:0]        product_im
);

    localparam PART = A_WIDTH + 6;
    localparam signed [28:0] ROUNDING = BIAS;

    // partial products, b split into a signed upper and an unsigned lower half
    wire signed [5:0] b_re_high = b_re[11:6];
    wire signed [5:0] b_im_high = b_im[11:6];
    wire signed [6:0] b_re_low = {1'b0, b_re[5:0]};
    wire signed [6:0] b_im_low = {1'b0, b_im[5:0]};

    reg signed [PART-1:0] re_re_high;
    reg signed [PART-1:0] re_re_low;
    reg signed [PART-1:0] im_im_high;
    reg signed [PART-1:0] im_im_low;
    reg signed [PART-1:0] re_im_high;
    reg signed [PART-1:0] re_im_low;
    reg signed [PART-1:0] im_re_high;
    reg signed [PART-1:0] im_re_low;

    always @(posedge clk) begin
        re_re_high <= a_re * b_re_high;
        re_re_low <= a_re * b_re_low;
        im_im_high <= a_im * b_im_high;
        im_im_low <= a_im * b_im_low;
        re_im_high <= a_re * b_im_high;
        re_im_low <= a_re * b_im_low;
        im_re_high <= a_im * b_re_high;
        im_re_low <= a_im * b_re_low;
    end

    // combine
    wire signed [28:0] rr_high = {{(29-PART){re_re_high[PART-1]}}, re_re_high};
    wire signed [28:0] rr_low = {{(29-PART){re_re_low[PART-1]}}, re_re_low};
    wire signed [28:0] ii_high = {{(29-PART){im_im_high[PART-1]}}, im_im_high};
    wire signed [28:0] ii_low = {{(29-PART){im_im_low[PART-1]}}, im_im_low};
    wire signed [28:0] ri_high = {{(29-PART){re_im_high[PART-1]}}, re_im_high};
    wire signed [28:0] ri_low = {{(29-PART){re_im_low[PART-1]}}, re_im_low};
    wire signed [28:0] ir_high = {{(29-PART){im_re_high[PART-1]}}, im_re_high};
    wire signed [28:0] ir_low = {{(29-PART){im_re_low[PART-1]}}, im_re_low};

    generate
        if (CONJUGATE != 0) begin : g_conjugate
            assign product_re = ((rr_high + ii_high) <<< 6) + rr_low + ii_low + ROUNDING;
            assign product_im = ((ir_high - ri_high) <<< 6) + ir_low - ri_low + ROUNDING;
        end else begin : g_direct
            assign product_re = ((rr_high - ii_high) <<< 6) + rr_low - ii_low + ROUNDING;
            assign product_im = ((ri_high + ir_high) <<< 6) + ri_low + ir_low + ROUNDING;
        end
    endgenerate

endmodule
