module dseq_output_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        out_valid,
    input  wire [15:0] out_soft_i,
    input  wire [15:0] out_soft_q,
    input  wire [7:0]  out_decision,
    input  wire [2:0]  out_chan,
    output reg         credit_return,

    output reg         fec_valid,
    input  wire        fec_ready,
    output wire [15:0] fec_soft_i,
    output wire [15:0] fec_soft_q,
    output wire [7:0]  fec_decision,
    output wire [2:0]  fec_chan
);

    localparam WIDTH = 43;

    // spine fifo
    reg  [3:0]        write_pointer;
    reg  [3:0]        read_pointer;
    reg  [4:0]        count;
    wire [16*WIDTH-1:0] words;

    reg               skid_valid;
    reg  [WIDTH-1:0]  skid_symbol;
    reg  [WIDTH-1:0]  fec_symbol;

    wire [WIDTH-1:0] symbol_in = {out_chan, out_decision, out_soft_q, out_soft_i};
    wire [WIDTH-1:0] head = words[WIDTH*read_pointer +: WIDTH];

    // the stage is refilled only when both entries cannot be full, so fec_ready stays out of the pop
    wire load = (count != 5'd0) & ~(fec_valid & skid_valid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (out_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (load) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (out_valid & ~load) begin
                count <= count + 5'd1;
            end else if (load & ~out_valid) begin
                count <= count - 5'd1;
            end
        end
    end

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            wire             word_clk;
            reg [WIDTH-1:0]  storage;

            dseq_clock_gate u_gate (
                .clk         (clk),
                .enable      (out_valid & (write_pointer == word)),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                storage <= symbol_in;
            end

            assign words[WIDTH*word +: WIDTH] = storage;
        end
    endgenerate

    // output stage
    wire out_free = ~fec_valid | fec_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fec_valid <= 1'b0;
            skid_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            credit_return <= fec_valid & fec_ready;
            if (out_free) begin
                fec_valid <= skid_valid | load;
            end
            if (skid_valid) begin
                skid_valid <= ~fec_ready;
            end else begin
                skid_valid <= load & ~out_free;
            end
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            fec_symbol <= skid_valid ? skid_symbol : head;
        end
        if (!skid_valid) begin
            skid_symbol <= head;
        end
    end

    assign fec_soft_i = fec_symbol[15:0];
    assign fec_soft_q = fec_symbol[31:16];
    assign fec_decision = fec_symbol[39:32];
    assign fec_chan = fec_symbol[42:40];

endmodule
