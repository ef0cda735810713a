module dseq_cm_error (
    input  wire        clk,
    input  wire [31:0] y,
    input  wire        qam,
    output wire [31:0] error
);

    localparam signed [24:0] R2_64 = 25'sd14848;
    localparam signed [24:0] R2_256 = 25'sd15181;

    wire signed [15:0] y_re = y[15:0];
    wire signed [15:0] y_im = y[31:16];

    // squares, split on the second factor
    reg signed [23:0] square_re_high;
    reg signed [23:0] square_re_low;
    reg signed [23:0] square_im_high;
    reg signed [23:0] square_im_low;
    reg        [31:0] y_1;

    always @(posedge clk) begin
        square_re_high <= y_re * $signed(y_re[15:8]);
        square_re_low <= y_re * $signed({1'b0, y_re[7:0]});
        square_im_high <= y_im * $signed(y_im[15:8]);
        square_im_low <= y_im * $signed({1'b0, y_im[7:0]});
        y_1 <= y;
    end

    wire signed [33:0] re_high = {{10{square_re_high[23]}}, square_re_high};
    wire signed [33:0] re_low = {{10{square_re_low[23]}}, square_re_low};
    wire signed [33:0] im_high = {{10{square_im_high[23]}}, square_im_high};
    wire signed [33:0] im_low = {{10{square_im_low[23]}}, square_im_low};
    wire signed [33:0] magnitude = (re_high <<< 8) + re_low + (im_high <<< 8) + im_low;

    reg [23:0] modulus;
    reg [31:0] y_2;

    always @(posedge clk) begin
        modulus <= magnitude[31:8];
        y_2 <= y_1;
    end

    reg signed [24:0] gap;
    reg        [31:0] y_3;

    always @(posedge clk) begin
        gap <= (qam ? R2_256 : R2_64) - $signed({1'b0, modulus});
        y_3 <= y_2;
    end

    // y * gap, split on y
    reg signed [32:0] product_re_high;
    reg signed [32:0] product_re_low;
    reg signed [32:0] product_im_high;
    reg signed [32:0] product_im_low;

    always @(posedge clk) begin
        product_re_high <= gap * $signed(y_3[15:8]);
        product_re_low <= gap * $signed({1'b0, y_3[7:0]});
        product_im_high <= gap * $signed(y_3[31:24]);
        product_im_low <= gap * $signed({1'b0, y_3[23:16]});
    end

    localparam signed [40:0] HALF = 41'sd32768;

    wire signed [40:0] scaled_re = ({{8{product_re_high[32]}}, product_re_high} <<< 8) + {{8{product_re_low[32]}}, product_re_low} + HALF;
    wire signed [40:0] scaled_im = ({{8{product_im_high[32]}}, product_im_high} <<< 8) + {{8{product_im_low[32]}}, product_im_low} + HALF;

    function [15:0] saturated;
        input [40:0] value;
        begin
            if (value[40:31] == 10'd0 || value[40:31] == 10'h3ff) begin
                saturated = value[31:16];
            end else begin
                saturated = value[40] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    assign error = {saturated(scaled_im), saturated(scaled_re)};

endmodule
