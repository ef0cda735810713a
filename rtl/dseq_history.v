module dseq_history #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         write_symbol,
    input  wire         write_restart,
    input  wire [2:0]   write_channel,
    input  wire [23:0]  decision,

    input  wire [2:0]   read_channel,
    output wire [215:0] history
);

    // nine rotated decisions per channel, newest in entry 0
    wire [215:0] stored [0:LANES-1];

    genvar channel;
    generate
        for (channel = 0; channel < LANES; channel = channel + 1) begin : g_channel
            wire        history_clock;
            wire        history_write = (write_symbol || write_restart) && write_channel == channel;
            reg [215:0] entries;

            dseq_clock_gate u_gate (
                .clk         (clk),
                .enable      (history_write),
                .test_enable (scan_en),
                .gclk        (history_clock)
            );

            always @(posedge history_clock) begin
                entries <= write_restart ? 216'd0 : {entries[191:0], decision};
            end

            assign stored[channel] = entries;
        end
    endgenerate

    assign history = stored[read_channel];

endmodule
