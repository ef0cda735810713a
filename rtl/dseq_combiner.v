module dseq_combiner #(
    parameter TILES = 4
) (
    input  wire                  clk,
    input  wire [64*TILES-1:0]   tile_sum,
    output reg  [31:0]           y
);

    // transport from the tiles to the spine
    reg [64*TILES-1:0] transport;

    always @(posedge clk) begin
        transport <= tile_sum;
    end

    // sum of the tiles, wrapping at 32 bits
    reg [31:0] sum_re;
    reg [31:0] sum_im;
    integer tile;

    always @(*) begin
        sum_re = 32'd0;
        sum_im = 32'd0;
        for (tile = 0; tile < TILES; tile = tile + 1) begin
            sum_re = sum_re + transport[64*tile +: 32];
            sum_im = sum_im + transport[64*tile+32 +: 32];
        end
    end

    reg [31:0] total_re;
    reg [31:0] total_im;

    always @(posedge clk) begin
        total_re <= sum_re;
        total_im <= sum_im;
    end

    // round toward zero by 2^13 and saturate to 16 bits
    function [15:0] rounded;
        input [31:0] total;
        reg [18:0] value;
        begin
            value = total[31:13] + {18'd0, total[31] && total[12:0] != 13'd0};
            if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
                rounded = value[15:0];
            end else begin
                rounded = value[18] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    always @(posedge clk) begin
        y <= {rounded(total_im), rounded(total_re)};
    end

endmodule
