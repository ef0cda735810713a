module dseq_slicer (
    input  wire        clk,
    input  wire [31:0] z,
    input  wire        qam,
    output reg  [31:0] z_out,
    output reg  [7:0]  decision,
    output reg  [31:0] error,
    output wire [9:0]  odd,
    output reg         fine
);

    // nearest level on one axis, as the odd multiple 2q+1 of the half spacing
    function [3:0] level;
        input [15:0] value;
        input        wide;
        reg   [7:0]  coarse;
        begin
            coarse = wide ? value[15:8] : {value[15], value[15:9]};
            if (wide) begin
                if ($signed(coarse) > 8'sd7) begin
                    level = 4'd7;
                end else if ($signed(coarse) < -8'sd8) begin
                    level = 4'd8;
                end else begin
                    level = coarse[3:0];
                end
            end else begin
                if ($signed(coarse) > 8'sd3) begin
                    level = 4'd3;
                end else if ($signed(coarse) < -8'sd4) begin
                    level = 4'd12;
                end else begin
                    level = coarse[3:0];
                end
            end
        end
    endfunction

    function [15:0] difference;
        input [11:0] target;
        input [15:0] value;
        reg   [16:0] full;
        begin
            full = {{5{target[11]}}, target} - {value[15], value};
            if (full[16] != full[15]) begin
                difference = full[16] ? 16'h8000 : 16'h7fff;
            end else begin
                difference = full[15:0];
            end
        end
    endfunction

    wire [3:0]  level_re = level(z[15:0], qam);
    wire [3:0]  level_im = level(z[31:16], qam);
    wire [11:0] target_re = qam ? {level_re, 8'h80} : {level_re[2:0], 9'h100};
    wire [11:0] target_im = qam ? {level_im, 8'h80} : {level_im[2:0], 9'h100};
    wire [3:0]  index_re = qam ? level_re + 4'd8 : level_re + 4'd4;
    wire [3:0]  index_im = qam ? level_im + 4'd8 : level_im + 4'd4;
    reg  [7:0]  level_q;

    always @(posedge clk) begin
        z_out <= z;
        decision <= {index_re, index_im};
        error <= {difference(target_im, z[31:16]), difference(target_re, z[15:0])};
        level_q <= {level_im, level_re};
        fine <= qam;
    end

    // d as an odd multiple of 2^7 (256-QAM) or 2^8 (64-QAM)
    assign odd = {level_q[7:4], 1'b1, level_q[3:0], 1'b1};

endmodule
