module dseq_rotate_back (
    input  wire        clk,
    input  wire [31:0] error,
    input  wire [9:0]  odd,
    input  wire        fine,
    input  wire [23:0] cosine_sine,
    output wire [31:0] rotated_error,
    output wire [23:0] rotated_point
);

    // e = u * (C + jS) by 2^11 and d_eq = d * (C + jS) by 2^12, both rounded half up
    // d is the odd factor times 2^7 or 2^8, so d_eq is formed from the odd factor alone
    wire signed [28:0] error_re;
    wire signed [28:0] error_im;
    wire signed [28:0] point_re;
    wire signed [28:0] point_im;
    reg                fine_q;

    dseq_complex_mult #(
        .A_WIDTH   (16),
        .CONJUGATE (0),
        .BIAS      (1024)
    ) u_error (
        .clk        (clk),
        .a_re       (error[15:0]),
        .a_im       (error[31:16]),
        .b_re       (cosine_sine[11:0]),
        .b_im       (cosine_sine[23:12]),
        .product_re (error_re),
        .product_im (error_im)
    );

    dseq_complex_mult #(
        .A_WIDTH   (5),
        .CONJUGATE (0),
        .BIAS      (0)
    ) u_point (
        .clk        (clk),
        .a_re       (odd[4:0]),
        .a_im       (odd[9:5]),
        .b_re       (cosine_sine[11:0]),
        .b_im       (cosine_sine[23:12]),
        .product_re (point_re),
        .product_im (point_im)
    );

    always @(posedge clk) begin
        fine_q <= fine;
    end

    function [15:0] saturated16;
        input [28:0] product;
        begin
            if (product[28:26] == 3'b000 || product[28:26] == 3'b111) begin
                saturated16 = product[26:11];
            end else begin
                saturated16 = product[28] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    function [11:0] saturated12;
        input [28:0] product;
        input        wide;
        reg   [28:0] rounded;
        begin
            rounded = wide ? ($signed(product + 29'd16) >>> 5) : ($signed(product + 29'd8) >>> 4);
            if (rounded[28:11] == 18'd0 || rounded[28:11] == 18'h3ffff) begin
                saturated12 = rounded[11:0];
            end else begin
                saturated12 = rounded[28] ? 12'h800 : 12'h7ff;
            end
        end
    endfunction

    assign rotated_error = {saturated16(error_im), saturated16(error_re)};
    assign rotated_point = {saturated12(point_im, fine_q), saturated12(point_re, fine_q)};

endmodule
