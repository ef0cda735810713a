module dseq_operands #(
    parameter LANES = 8
) (
    input  wire [431:0]         window,
    input  wire [215:0]         history,
    input  wire [2:0]           group,
    output wire [24*LANES-1:0]  current,
    output wire [24*LANES-1:0]  previous
);

    localparam FEEDFORWARD_GROUPS = 16 / LANES;
    localparam FEEDBACK_GROUPS = 8 / LANES;
    localparam GROUPS = FEEDFORWARD_GROUPS + FEEDBACK_GROUPS;

    // groups take the feedforward taps from the oldest down, then the feedback taps in the same order
    // an even tap takes sample B of its pair and an odd tap takes sample A
    genvar lane;
    genvar option;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [23:0] current_option [0:GROUPS-1];
            wire [23:0] previous_option [0:GROUPS-1];
            reg  [23:0] current_selected;
            reg  [23:0] previous_selected;
            integer     choice;
            localparam HALF = (lane % 2 == 0) ? 24 : 0;

            for (option = 0; option < FEEDFORWARD_GROUPS; option = option + 1) begin : g_feedforward
                localparam PAIR = (FEEDFORWARD_GROUPS - 1 - option) * LANES / 2 + lane / 2;
                assign current_option[option] = window[48*PAIR + HALF +: 24];
                assign previous_option[option] = window[48*(PAIR+1) + HALF +: 24];
            end

            for (option = 0; option < FEEDBACK_GROUPS; option = option + 1) begin : g_feedback
                localparam ENTRY = (FEEDBACK_GROUPS - 1 - option) * LANES + lane;
                assign current_option[FEEDFORWARD_GROUPS+option] = history[24*ENTRY +: 24];
                assign previous_option[FEEDFORWARD_GROUPS+option] = history[24*(ENTRY+1) +: 24];
            end

            always @(*) begin
                current_selected = current_option[0];
                previous_selected = previous_option[0];
                for (choice = 1; choice < GROUPS; choice = choice + 1) begin
                    if ({29'd0, group} == choice) begin
                        current_selected = current_option[choice];
                        previous_selected = previous_option[choice];
                    end
                end
            end

            assign current[24*lane +: 24] = current_selected;
            assign previous[24*lane +: 24] = previous_selected;
        end
    endgenerate

endmodule
