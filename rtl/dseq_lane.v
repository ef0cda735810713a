module dseq_lane #(
    parameter CENTER = 0
) (
    input  wire        clk,
    input  wire [31:0] error,
    input  wire [3:0]  step,
    input  wire        term_enable,
    input  wire        restart,
    input  wire        center_group,
    input  wire        zero_feedback,
    input  wire        first,
    input  wire        parity,
    input  wire [23:0] previous,
    input  wire [23:0] current,
    input  wire [31:0] tap_even,
    input  wire [31:0] tap_odd,
    output reg  [31:0] tap_next,
    output reg  [63:0] accumulator
);

    // lane registers
    reg [31:0] error_q;
    reg [3:0]  step_q;
    reg        term_enable_q;
    reg        restart_q;
    reg        center_group_q;
    reg        zero_feedback_q;
    reg        first_q;
    reg        parity_q;
    reg [23:0] previous_q;
    reg [23:0] current_q;

    always @(posedge clk) begin
        error_q <= error;
        step_q <= step;
        term_enable_q <= term_enable;
        restart_q <= restart;
        center_group_q <= center_group;
        zero_feedback_q <= zero_feedback;
        first_q <= first;
        parity_q <= parity;
        previous_q <= previous;
        current_q <= current;
    end

    // update term e * conj(x_prev), computed while the tap is read
    wire signed [28:0] term_re;
    wire signed [28:0] term_im;

    dseq_complex_mult #(
        .A_WIDTH   (16),
        .CONJUGATE (1),
        .BIAS      (0)
    ) u_term (
        .clk        (clk),
        .a_re       (error_q[15:0]),
        .a_im       (error_q[31:16]),
        .b_re       (previous_q[11:0]),
        .b_im       (previous_q[23:12]),
        .product_re (term_re),
        .product_im (term_im)
    );

    reg [3:0]  step_1;
    reg        term_enable_1;
    reg        restart_1;
    reg        center_group_1;
    reg        zero_feedback_1;
    reg        first_1;
    reg        parity_1;
    reg [23:0] current_1;

    always @(posedge clk) begin
        step_1 <= step_q;
        term_enable_1 <= term_enable_q;
        restart_1 <= restart_q;
        center_group_1 <= center_group_q;
        zero_feedback_1 <= zero_feedback_q;
        first_1 <= first_q;
        parity_1 <= parity_q;
        current_1 <= current_q;
    end

    reg signed [28:0] term_re_2;
    reg signed [28:0] term_im_2;
    reg [4:0]  shift_2;
    reg        term_enable_2;
    reg        restart_2;
    reg        center_group_2;
    reg        zero_feedback_2;
    reg        first_2;
    reg        parity_2;
    reg [23:0] current_2;

    always @(posedge clk) begin
        term_re_2 <= term_re;
        term_im_2 <= term_im;
        shift_2 <= {1'b0, step_1} + 5'd8;
        term_enable_2 <= term_enable_1;
        restart_2 <= restart_1;
        center_group_2 <= center_group_1;
        zero_feedback_2 <= zero_feedback_1;
        first_2 <= first_1;
        parity_2 <= parity_1;
        current_2 <= current_1;
    end

    // w' = sat16(w + rhaz(term, shift + 1)) takes one adder, because with q = term >>> shift
    // w + rhaz equals (2w + q + inc) >>> 1, where inc is 0 only for a negative term that q holds exactly
    function [15:0] updated;
        input [15:0] tap;
        input [28:0] term;
        input [4:0]  shift;
        reg signed [28:0] quotient;
        reg        [28:0] remainder_mask;
        reg               exact;
        reg               increment;
        reg signed [17:0] total;
        begin
            quotient = $signed(term) >>> shift;
            remainder_mask = ~({29{1'b1}} << shift);
            exact = (term & remainder_mask) == 29'd0;
            increment = !(term[28] && exact);
            total = $signed({tap[15], tap, 1'b0}) + $signed(quotient[17:0]) + $signed({17'd0, increment});
            if (total[17] != total[16]) begin
                updated = total[17] ? 16'h8000 : 16'h7fff;
            end else begin
                updated = total[16:1];
            end
        end
    endfunction

    wire [31:0] tap = parity_2 ? tap_odd : tap_even;
    wire [15:0] updated_re = updated(tap[15:0], term_re_2, shift_2);
    wire [15:0] updated_im = updated(tap[31:16], term_im_2, shift_2);

    reg        first_3;
    reg [23:0] current_3;

    always @(posedge clk) begin
        if (restart_2) begin
            tap_next <= (CENTER != 0 && center_group_2) ? 32'h0000_4000 : 32'd0;
        end else if (zero_feedback_2) begin
            tap_next <= 32'd0;
        end else if (term_enable_2) begin
            tap_next <= {updated_im, updated_re};
        end else begin
            tap_next <= tap;
        end
        first_3 <= first_2;
        current_3 <= current_2;
    end

    // filter product w' * x
    wire signed [28:0] product_re;
    wire signed [28:0] product_im;

    dseq_complex_mult #(
        .A_WIDTH   (16),
        .CONJUGATE (0),
        .BIAS      (0)
    ) u_product (
        .clk        (clk),
        .a_re       (tap_next[15:0]),
        .a_im       (tap_next[31:16]),
        .b_re       (current_3[11:0]),
        .b_im       (current_3[23:12]),
        .product_re (product_re),
        .product_im (product_im)
    );

    reg        first_4;
    reg signed [28:0] product_re_5;
    reg signed [28:0] product_im_5;
    reg        first_5;

    always @(posedge clk) begin
        first_4 <= first_3;
        product_re_5 <= product_re;
        product_im_5 <= product_im;
        first_5 <= first_4;
    end

    // accumulate the taps of the slot, wrapping at 32 bits
    wire [31:0] extended_re = {{3{product_re_5[28]}}, product_re_5};
    wire [31:0] extended_im = {{3{product_im_5[28]}}, product_im_5};

    always @(posedge clk) begin
        if (first_5) begin
            accumulator <= {extended_im, extended_re};
        end else begin
            accumulator <= {accumulator[63:32] + extended_im, accumulator[31:0] + extended_re};
        end
    end

endmodule
