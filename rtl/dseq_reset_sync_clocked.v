module dseq_reset_sync_clocked (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    // no asynchronous clear, so the output asserts and releases on a clock edge
    reg [1:0] stages;

    always @(posedge clk) begin
        stages <= {stages[0], rst_in_n};
    end

    assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
