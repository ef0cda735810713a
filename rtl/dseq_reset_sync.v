module dseq_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
