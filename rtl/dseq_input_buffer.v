module dseq_input_buffer #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                core_busy,
    input  wire [LANES-1:0]    enable,

    input  wire                smp_valid,
    output reg                 smp_ready,
    input  wire [2:0]          smp_chan,
    input  wire [47:0]         smp_data,

    output wire [LANES-1:0]    fifo_valid,
    output wire [48*LANES-1:0] fifo_data,
    input  wire [LANES-1:0]    fifo_pop,

    output wire [LANES-1:0]    fifo_nonempty,
    output wire [16*8-1:0]     drop_count
);

    // port register
    reg        port_valid;
    reg [2:0]  port_chan;
    reg [47:0] port_data;

    wire [7:0] enable_all;
    wire [7:0] fifo_full;
    wire [3*8-1:0] flushed;

    wire take = smp_valid & smp_ready;
    wire port_drop = ~enable_all[port_chan];
    wire port_move = port_valid & (port_drop | ~fifo_full[port_chan]);
    wire port_valid_next = take | (port_valid & ~port_move);

    // smp_ready is a flop, so a pair can be taken at most every second cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            smp_ready <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            smp_ready <= ~core_busy & ~port_valid_next;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            port_chan <= smp_chan;
            port_data <= smp_data;
        end
    end

    // channel fifos
    genvar channel;
    genvar word;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            if (channel < LANES) begin : g_fifo
                reg  [1:0]     write_pointer;
                reg  [1:0]     read_pointer;
                reg  [2:0]     count;
                wire [4*48-1:0] words;

                wire push = port_move & ~port_drop & (port_chan == channel);
                wire pop = fifo_pop[channel] & fifo_valid[channel];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        write_pointer <= 2'd0;
                        read_pointer <= 2'd0;
                        count <= 3'd0;
                    end else if (!enable[channel]) begin
                        write_pointer <= 2'd0;
                        read_pointer <= 2'd0;
                        count <= 3'd0;
                    end else begin
                        if (push) begin
                            write_pointer <= write_pointer + 2'd1;
                        end
                        if (pop) begin
                            read_pointer <= read_pointer + 2'd1;
                        end
                        if (push & ~pop) begin
                            count <= count + 3'd1;
                        end else if (pop & ~push) begin
                            count <= count - 3'd1;
                        end
                    end
                end

                for (word = 0; word < 4; word = word + 1) begin : g_word
                    wire       word_clk;
                    reg [47:0] storage;

                    dseq_clock_gate u_gate (
                        .clk         (clk),
                        .enable      (push & (write_pointer == word)),
                        .test_enable (scan_en),
                        .gclk        (word_clk)
                    );

                    always @(posedge word_clk) begin
                        storage <= port_data;
                    end

                    assign words[48*word +: 48] = storage;
                end

                assign enable_all[channel] = enable[channel];
                assign fifo_full[channel] = count[2];
                assign flushed[3*channel +: 3] = enable[channel] ? 3'd0 : count;
                assign fifo_valid[channel] = (count != 3'd0) & enable[channel];
                assign fifo_nonempty[channel] = count != 3'd0;
                assign fifo_data[48*channel +: 48] = words[48*read_pointer +: 48];
            end else begin : g_absent
                assign enable_all[channel] = 1'b0;
                assign fifo_full[channel] = 1'b0;
                assign flushed[3*channel +: 3] = 3'd0;
            end
        end
    endgenerate

    // drop counters, one per tag
    genvar tag;
    generate
        for (tag = 0; tag < 8; tag = tag + 1) begin : g_drop
            reg [15:0] count;

            // pairs flushed from a disabled channel's fifo count as dropped too
            wire hit = port_valid & port_drop & (port_chan == tag);
            wire [2:0] lost = flushed[3*tag +: 3] + {2'd0, hit};
            wire [16:0] total = {1'b0, count} + {14'd0, lost};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (lost != 3'd0) begin
                    count <= total[16] ? 16'hffff : total[15:0];
                end
            end

            assign drop_count[16*tag +: 16] = count;
        end
    endgenerate

endmodule
