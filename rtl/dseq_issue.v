module dseq_issue #(
    parameter LANES = 8,
    parameter GROUPS = 3,
    parameter OUT_CREDITS = 18,
    parameter CHAIN_DEPTH = 8
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire [LANES-1:0]           fifo_valid,
    input  wire [48*LANES-1:0]        fifo_data,
    output wire [LANES-1:0]           fifo_pop,
    input  wire [LANES-1:0]           enable,
    input  wire [29*LANES-1:0]        cfg,
    input  wire                       credit_return,
    output reg  [LANES-1:0]           restart_pending,
    output reg                        core_busy,

    output reg  [2:0]                 phase,
    output wire                       issue_symbol,
    output wire                       issue_restart,
    output wire [2:0]                 issue_channel,
    output wire [47:0]                issue_pair,

    output reg                        stream_symbol,
    output reg                        stream_restart,
    output reg  [2:0]                 stream_channel,
    output reg                        stream_mode,
    output reg  [2:0]                 stream_group,

    output wire [25*CHAIN_DEPTH-1:0]  chain
);

    localparam CREDIT_BITS = 6;
    localparam [31:0] LAST_INDEX = LANES - 1;
    localparam [31:0] LAST_GROUP_INDEX = GROUPS - 1;
    localparam [2:0]  LAST_SLOT = LAST_INDEX[2:0];
    localparam [2:0]  LAST_GROUP = LAST_GROUP_INDEX[2:0];

    // round robin
    reg [2:0] slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
            slot <= 3'd0;
        end else if (phase == LAST_GROUP) begin
            phase <= 3'd0;
            slot <= (slot == LAST_SLOT) ? 3'd0 : slot + 3'd1;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // slot decision, taken once before the window write
    reg  [LANES-1:0]       enable_q;
    reg  [CREDIT_BITS-1:0] credits;

    wire [LANES-1:0] enable_rise = enable & ~enable_q;
    wire [LANES-1:0] restart_wanted = restart_pending | enable_rise;
    wire [28:0]      slot_cfg = cfg[29*slot +: 29];
    wire             slot_start = phase == 3'd0;

    assign issue_channel = slot;
    assign issue_restart = slot_start && restart_wanted[slot];
    assign issue_symbol = slot_start && !restart_wanted[slot] && enable[slot] && fifo_valid[slot] && credits != 0;
    assign issue_pair = fifo_data[48*slot +: 48];
    assign fifo_pop = issue_symbol ? ({{(LANES-1){1'b0}}, 1'b1} << slot) : {LANES{1'b0}};

    wire [LANES-1:0] restart_taken = issue_restart ? ({{(LANES-1){1'b0}}, 1'b1} << slot) : {LANES{1'b0}};
    wire [LANES-1:0] restart_next = restart_wanted & ~restart_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= {LANES{1'b0}};
            restart_pending <= {LANES{1'b1}};
            core_busy <= 1'b1;
            credits <= OUT_CREDITS[CREDIT_BITS-1:0];
        end else begin
            enable_q <= enable;
            restart_pending <= restart_next;
            core_busy <= core_busy && restart_next != {LANES{1'b0}};
            credits <= credits - {{(CREDIT_BITS-1){1'b0}}, issue_symbol} + {{(CREDIT_BITS-1){1'b0}}, credit_return};
        end
    end

    // per-cycle stream of groups for the lanes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_symbol <= 1'b0;
            stream_restart <= 1'b0;
        end else if (slot_start) begin
            stream_symbol <= issue_symbol;
            stream_restart <= issue_restart;
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            stream_channel <= slot;
            stream_mode <= slot_cfg[0];
            stream_group <= 3'd0;
        end else begin
            stream_group <= stream_group + 3'd1;
        end
    end

    // per-slot chain: entry k holds the slot issued k slots ago
    wire [24:0] slot_entry = {slot_cfg[28:24], slot_cfg[20:16], slot_cfg[11:8], slot_cfg[7:4], slot_cfg[1], slot_cfg[0], slot, issue_restart, issue_symbol};
    reg [2*CHAIN_DEPTH-1:0]  chain_flags;
    reg [23*CHAIN_DEPTH-1:0] chain_fields;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_flags <= {2*CHAIN_DEPTH{1'b0}};
        end else if (slot_start) begin
            chain_flags <= {chain_flags[2*CHAIN_DEPTH-3:0], slot_entry[1:0]};
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            chain_fields <= {chain_fields[23*CHAIN_DEPTH-24:0], slot_entry[24:2]};
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < CHAIN_DEPTH; entry = entry + 1) begin : g_chain
            assign chain[25*entry +: 25] = {chain_fields[23*entry +: 23], chain_flags[2*entry +: 2]};
        end
    endgenerate

endmodule
