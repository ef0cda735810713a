module dseq_window #(
    parameter LANES = 8,
    parameter GROUPS = 3
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire [2:0]     phase,

    input  wire           issue_symbol,
    input  wire           issue_restart,
    input  wire [2:0]     issue_channel,
    input  wire [47:0]    issue_pair,

    output reg  [3:0]     memory_enable,
    output reg  [3:0]     memory_write_enable,
    output reg  [3:0]     memory_read_enable,
    output reg  [15:0]    memory_address,
    output reg  [191:0]   memory_write_data,
    input  wire [191:0]   memory_read_data,

    output reg  [431:0]   window
);

    // stage timing relative to the issue cycle
    localparam [2:0] READ_OLD_PHASE = 1;
    localparam [2:0] READ_NEW_PHASE = 2;
    localparam [31:0] LOAD_OLD_OFFSET = 4 % GROUPS;
    localparam [31:0] LOAD_NEW_OFFSET = 5 % GROUPS;
    localparam [2:0] LOAD_OLD_PHASE = LOAD_OLD_OFFSET[2:0];
    localparam [2:0] LOAD_NEW_PHASE = LOAD_NEW_OFFSET[2:0];
    localparam       LATE = 3 / GROUPS;

    // pairs taken since the restart, per channel
    wire [3:0] count [0:LANES-1];
    wire [2:0] pointer [0:LANES-1];

    genvar channel;
    generate
        for (channel = 0; channel < LANES; channel = channel + 1) begin : g_count
            reg [3:0] taken;
            reg [2:0] newest;

            always @(posedge clk) begin
                if (issue_restart && issue_channel == channel) begin
                    taken <= 4'd0;
                    newest <= 3'd0;
                end else if (issue_symbol && issue_channel == channel) begin
                    taken <= (taken == 4'd8) ? 4'd8 : taken + 4'd1;
                    newest <= newest + 3'd1;
                end
            end

            assign count[channel] = taken;
            assign pointer[channel] = newest;
        end
    endgenerate

    // slot registers, one per slot in flight
    reg [1:0] slot_flags [0:1];
    reg [2:0] slot_channel [0:1];
    reg [3:0] slot_count [0:1];
    reg [2:0] slot_pointer [0:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_flags[0] <= 2'b00;
            slot_flags[1] <= 2'b00;
        end else if (phase == 3'd0) begin
            slot_flags[0] <= {issue_restart, issue_symbol};
            slot_flags[1] <= slot_flags[0];
        end
    end

    always @(posedge clk) begin
        if (phase == 3'd0) begin
            slot_channel[0] <= issue_channel;
            slot_count[0] <= count[issue_channel];
            slot_pointer[0] <= pointer[issue_channel];
            slot_channel[1] <= slot_channel[0];
            slot_count[1] <= slot_count[0];
            slot_pointer[1] <= slot_pointer[0];
        end
    end

    // memory commands: the new pair one cycle before the slot's two reads
    wire [2:0] issue_pointer = pointer[issue_channel];
    wire [2:0] read_pointer = slot_pointer[0];
    wire       read_symbol = slot_flags[0][0];
    wire       read_phase = phase == READ_OLD_PHASE || phase == READ_NEW_PHASE;

    genvar memory;
    generate
        for (memory = 0; memory < 4; memory = memory + 1) begin : g_memory
            wire [1:0] offset = read_pointer[1:0] - memory;
            wire [2:0] old_pair = read_pointer - 3'd4 - {1'b0, offset};
            wire [2:0] new_pair = read_pointer - {1'b0, offset};
            wire       write = phase == 3'd0 && issue_symbol && issue_pointer[1:0] == memory;
            wire       read = read_phase && read_symbol;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    memory_enable[memory] <= 1'b0;
                    memory_write_enable[memory] <= 1'b0;
                    memory_read_enable[memory] <= 1'b0;
                end else begin
                    memory_enable[memory] <= write || read;
                    memory_write_enable[memory] <= write;
                    memory_read_enable[memory] <= read;
                end
            end

            always @(posedge clk) begin
                if (phase == 3'd0) begin
                    memory_address[4*memory +: 4] <= {issue_channel, issue_pointer[2]};
                end else if (phase == READ_OLD_PHASE) begin
                    memory_address[4*memory +: 4] <= {slot_channel[0], old_pair[2]};
                end else begin
                    memory_address[4*memory +: 4] <= {slot_channel[0], new_pair[2]};
                end
                memory_write_data[48*memory +: 48] <= issue_pair;
            end
        end
    endgenerate

    // read data goes straight into flops
    reg [191:0] read_q;

    always @(posedge clk) begin
        read_q <= memory_read_data;
    end

    // align the four memories to window positions and blank pairs from before the restart
    wire [2:0]  load_pointer = slot_pointer[LATE];
    wire [3:0]  load_count = slot_count[LATE];
    wire [2:0]  load_channel = slot_channel[LATE];
    wire [1:0]  load_flags = slot_flags[LATE];
    wire [47:0] kept [0:LANES-1];
    wire [47:0] aligned [0:3];

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_align
            wire [1:0] source = load_pointer[1:0] - position;
            wire       old_taken = load_count >= position + 4;
            wire       new_taken;
            assign aligned[position] = read_q[48*source +: 48];

            if (position == 0) begin : g_newest
                assign new_taken = 1'b1;
            end else begin : g_older
                assign new_taken = load_count >= position;
            end

            always @(posedge clk) begin
                if (phase == LOAD_OLD_PHASE) begin
                    window[48*(position+4) +: 48] <= old_taken ? aligned[position] : 48'd0;
                end
                if (phase == LOAD_NEW_PHASE) begin
                    window[48*position +: 48] <= new_taken ? aligned[position] : 48'd0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (phase == LOAD_OLD_PHASE) begin
            window[48*8 +: 48] <= kept[load_channel];
        end
    end

    // oldest pair of this window, kept for the next symbol's update of taps 14 and 15
    genvar kept_channel;
    generate
        for (kept_channel = 0; kept_channel < LANES; kept_channel = kept_channel + 1) begin : g_kept
            wire       kept_clock;
            wire       kept_write = phase == LOAD_NEW_PHASE && load_channel == kept_channel && load_flags != 2'b00;
            reg [47:0] pair;

            dseq_clock_gate u_gate (
                .clk         (clk),
                .enable      (kept_write),
                .test_enable (scan_en),
                .gclk        (kept_clock)
            );

            always @(posedge kept_clock) begin
                pair <= load_flags[1] ? 48'd0 : window[48*7 +: 48];
            end

            assign kept[kept_channel] = pair;
        end
    endgenerate

endmodule
