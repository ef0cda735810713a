module dseq_derotator (
    input  wire        clk,
    input  wire [31:0] y,
    input  wire [23:0] cosine_sine,
    output reg  [31:0] z
);

    // z = y * (C - jS), rounded half up by 2^11
    wire signed [28:0] product_re;
    wire signed [28:0] product_im;

    dseq_complex_mult #(
        .A_WIDTH   (16),
        .CONJUGATE (1),
        .BIAS      (1024)
    ) u_mult (
        .clk        (clk),
        .a_re       (y[15:0]),
        .a_im       (y[31:16]),
        .b_re       (cosine_sine[11:0]),
        .b_im       (cosine_sine[23:12]),
        .product_re (product_re),
        .product_im (product_im)
    );

    function [15:0] saturated;
        input [28:0] product;
        begin
            if (product[28:26] == 3'b000 || product[28:26] == 3'b111) begin
                saturated = product[26:11];
            end else begin
                saturated = product[28] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    always @(posedge clk) begin
        z <= {saturated(product_im), saturated(product_re)};
    end

endmodule
