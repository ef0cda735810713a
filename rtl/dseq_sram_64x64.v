module dseq_sram_64x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [5:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output wire [63:0] read_data
);

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // a read together with a write would be a write-through, which the schedule never needs.
    // the enables come from flops without reset, so the check waits for the reset to end.
    always @(posedge clk) begin
        if (rst_n && enable) begin
            assert (!(write_enable && read_enable));
        end
    end

endmodule
