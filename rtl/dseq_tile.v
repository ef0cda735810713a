module dseq_tile #(
    parameter GROUPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] error,
    input  wire [3:0]  step,
    input  wire        term_enable,
    input  wire        restart,
    input  wire        center_group,
    input  wire        zero_feedback,
    input  wire        first,
    input  wire        read_valid,
    input  wire        write_valid,
    input  wire        parity,
    input  wire [3:0]  address,
    input  wire [47:0] previous,
    input  wire [47:0] current,

    output reg  [31:0] lane_error,
    output reg  [3:0]  lane_step,
    output reg         lane_term_enable,
    output reg         lane_restart,
    output reg         lane_center_group,
    output reg         lane_zero_feedback,
    output reg         lane_first,
    output reg         lane_parity,
    output reg  [47:0] lane_previous,
    output reg  [47:0] lane_current,
    output reg  [63:0] lane_tap_even,
    output reg  [63:0] lane_tap_odd,
    input  wire [63:0] lane_tap_next,
    input  wire [63:0] lane_accumulator_0,
    input  wire [63:0] lane_accumulator_1,

    output reg         even_enable,
    output reg         even_write_enable,
    output reg         even_read_enable,
    output reg  [3:0]  even_address,
    input  wire [63:0] even_read_data,
    output reg         odd_enable,
    output reg         odd_write_enable,
    output reg         odd_read_enable,
    output reg  [3:0]  odd_address,
    input  wire [63:0] odd_read_data,
    output wire [63:0] write_data,

    output reg  [63:0] tile_sum
);

    // tile edge registers
    reg        read_valid_q;
    reg        write_valid_q;
    reg [3:0]  address_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            write_valid_q <= 1'b0;
        end else begin
            read_valid_q <= read_valid;
            write_valid_q <= write_valid;
        end
    end

    always @(posedge clk) begin
        address_q <= address;
        lane_error <= error;
        lane_step <= step;
        lane_term_enable <= term_enable;
        lane_restart <= restart;
        lane_center_group <= center_group;
        lane_zero_feedback <= zero_feedback;
        lane_first <= first;
        lane_parity <= parity;
        lane_previous <= previous;
        lane_current <= current;
    end

    // write-back of each group comes GROUPS cycles after its read, in the other parity's slot
    reg [GROUPS-1:0] write_valid_delay;
    reg [GROUPS-1:0] parity_delay;
    reg [4*GROUPS-1:0] address_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_delay <= {GROUPS{1'b0}};
        end else begin
            write_valid_delay <= {write_valid_delay[GROUPS-2:0], write_valid_q};
        end
    end

    always @(posedge clk) begin
        parity_delay <= {parity_delay[GROUPS-2:0], lane_parity};
        address_delay <= {address_delay[4*GROUPS-5:0], address_q};
    end

    wire       write_even = write_valid_delay[GROUPS-1] && !parity_delay[GROUPS-1];
    wire       write_odd = write_valid_delay[GROUPS-1] && parity_delay[GROUPS-1];
    wire       read_even = read_valid_q && !lane_parity;
    wire       read_odd = read_valid_q && lane_parity;
    wire [3:0] write_address = address_delay[4*GROUPS-1:4*GROUPS-4];

    // tap memory controls
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_enable <= 1'b0;
            even_write_enable <= 1'b0;
            even_read_enable <= 1'b0;
            odd_enable <= 1'b0;
            odd_write_enable <= 1'b0;
            odd_read_enable <= 1'b0;
        end else begin
            even_enable <= read_even || write_even;
            even_write_enable <= write_even;
            even_read_enable <= read_even;
            odd_enable <= read_odd || write_odd;
            odd_write_enable <= write_odd;
            odd_read_enable <= read_odd;
        end
    end

    always @(posedge clk) begin
        even_address <= write_even ? write_address : address_q;
        odd_address <= write_odd ? write_address : address_q;
    end

    // read data goes straight into flops
    always @(posedge clk) begin
        lane_tap_even <= even_read_data;
        lane_tap_odd <= odd_read_data;
    end

    // at four lanes the updated taps wait three more cycles for their write
    generate
        if (GROUPS > 3) begin : g_write_delay
            reg [63:0] tap_delay [0:GROUPS-4];
            integer stage;
            always @(posedge clk) begin
                tap_delay[0] <= lane_tap_next;
                for (stage = 1; stage <= GROUPS - 4; stage = stage + 1) begin
                    tap_delay[stage] <= tap_delay[stage-1];
                end
            end
            assign write_data = tap_delay[GROUPS-4];
        end else begin : g_write_direct
            assign write_data = lane_tap_next;
        end
    endgenerate

    // tile sum
    always @(posedge clk) begin
        tile_sum <= {lane_accumulator_0[63:32] + lane_accumulator_1[63:32], lane_accumulator_0[31:0] + lane_accumulator_1[31:0]};
    end

endmodule
