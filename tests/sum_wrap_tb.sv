`timescale 1ns / 1ps

module sum_wrap_tb #(
    parameter int LANES = 8
);

    localparam int GROUPS = 24 / LANES;
    localparam int TILES = LANES / 2;
    localparam int CALIBRATION_SYMBOLS = 6;
    localparam int PRODUCT_SYMBOLS = 1500;
    localparam int SUM_SYMBOLS = 1500;
    localparam int MAX_SYMBOLS = 1500;
    localparam int TAIL_CYCLES = 80;
    localparam int MAX_CYCLES = MAX_SYMBOLS * GROUPS + TAIL_CYCLES;
    localparam int LATENCY_LIMIT = 60;
    localparam int OFFSET_LIMIT = 4;
    localparam int REPORT_LIMIT = 10;
    localparam longint TWO_31 = 64'sd2147483648;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // broadcast into the tiles
    logic        first = 1'b0;
    logic        read_valid = 1'b0;
    logic        parity = 1'b0;
    logic [3:0]  address = 4'd0;
    logic [24*LANES-1:0] current = '0;

    // lane results into the tiles, from the lanes or driven here
    logic                direct = 1'b0;
    logic [64*LANES-1:0] driven = '0;
    wire  [64*LANES-1:0] lane_result;
    wire  [64*LANES-1:0] tile_input = direct ? driven : lane_result;

    wire [64*TILES-1:0] tile_sum;
    wire [31:0]         y;

    // tap words waiting to be read, one queue a tile
    logic [63:0] tap_queue [TILES][$];
    int          tap_reads [TILES];
    int          stray_reads;

    genvar tile;
    generate
        for (tile = 0; tile < TILES; tile = tile + 1) begin : u_tile
            wire [31:0] lane_error;
            wire [3:0]  lane_step;
            wire        lane_term_enable;
            wire        lane_restart;
            wire        lane_center_group;
            wire        lane_zero_feedback;
            wire        lane_first;
            wire        lane_parity;
            wire [47:0] lane_previous;
            wire [47:0] lane_current;
            wire [63:0] lane_tap_even;
            wire [63:0] lane_tap_odd;
            wire [63:0] lane_tap_next;
            wire        even_enable;
            wire        even_write_enable;
            wire        even_read_enable;
            wire [3:0]  even_address;
            wire        odd_enable;
            wire        odd_write_enable;
            wire        odd_read_enable;
            wire [3:0]  odd_address;
            wire [63:0] write_data;
            logic [63:0] even_read_data = '0;
            logic [63:0] odd_read_data = '0;

            dseq_tile #(
                .GROUPS (GROUPS)
            ) u_edge (
                .clk                (clk),
                .rst_n              (rst_n),
`ifdef DSEQ_STAGE_GATES
                .scan_en            (1'b0),
                .error_load         (1'b1),
                .sum_load           (1'b1),
`endif
                .error              (32'd0),
                .step               (4'd0),
                .term_enable        (1'b0),
                .restart            (1'b0),
                .center_group       (1'b0),
                .zero_feedback      (1'b0),
                .first              (first),
                .read_valid         (read_valid),
                .write_valid        (1'b0),
                .parity             (parity),
                .address            (address),
                .previous           (48'd0),
                .current            (current[48*tile +: 48]),
                .lane_error         (lane_error),
                .lane_step          (lane_step),
                .lane_term_enable   (lane_term_enable),
                .lane_restart       (lane_restart),
                .lane_center_group  (lane_center_group),
                .lane_zero_feedback (lane_zero_feedback),
                .lane_first         (lane_first),
                .lane_parity        (lane_parity),
                .lane_previous      (lane_previous),
                .lane_current       (lane_current),
                .lane_tap_even      (lane_tap_even),
                .lane_tap_odd       (lane_tap_odd),
                .lane_tap_next      (lane_tap_next),
                .lane_accumulator_0 (tile_input[128*tile +: 64]),
                .lane_accumulator_1 (tile_input[128*tile+64 +: 64]),
                .even_enable        (even_enable),
                .even_write_enable  (even_write_enable),
                .even_read_enable   (even_read_enable),
                .even_address       (even_address),
                .even_read_data     (even_read_data),
                .odd_enable         (odd_enable),
                .odd_write_enable   (odd_write_enable),
                .odd_read_enable    (odd_read_enable),
                .odd_address        (odd_address),
                .odd_read_data      (odd_read_data),
                .write_data         (write_data),
                .tile_sum           (tile_sum[64*tile +: 64])
            );

            dseq_lane #(
                .CENTER (2 * tile == LANES - 1)
            ) u_lane_0 (
                .clk           (clk),
`ifdef DSEQ_STAGE_GATES
                .scan_en       (1'b0),
                .error_load    (1'b1),
`endif
                .error         (lane_error),
                .step          (lane_step),
                .term_enable   (lane_term_enable),
                .restart       (lane_restart),
                .center_group  (lane_center_group),
                .zero_feedback (lane_zero_feedback),
                .first         (lane_first),
                .parity        (lane_parity),
                .previous      (lane_previous[23:0]),
                .current       (lane_current[23:0]),
                .tap_even      (lane_tap_even[31:0]),
                .tap_odd       (lane_tap_odd[31:0]),
                .tap_next      (lane_tap_next[31:0]),
                .accumulator   (lane_result[128*tile +: 64])
            );

            dseq_lane #(
                .CENTER (2 * tile + 1 == LANES - 1)
            ) u_lane_1 (
                .clk           (clk),
`ifdef DSEQ_STAGE_GATES
                .scan_en       (1'b0),
                .error_load    (1'b1),
`endif
                .error         (lane_error),
                .step          (lane_step),
                .term_enable   (lane_term_enable),
                .restart       (lane_restart),
                .center_group  (lane_center_group),
                .zero_feedback (lane_zero_feedback),
                .first         (lane_first),
                .parity        (lane_parity),
                .previous      (lane_previous[47:24]),
                .current       (lane_current[47:24]),
                .tap_even      (lane_tap_even[63:32]),
                .tap_odd       (lane_tap_odd[63:32]),
                .tap_next      (lane_tap_next[63:32]),
                .accumulator   (lane_result[128*tile+64 +: 64])
            );

            // tap memories: a read returns its word on the next edge, as the SRAM does. words are
            // handed out in the order of the reads, so the test does not depend on the tile's addressing.
            always @(posedge clk) begin
                if (even_enable && even_read_enable && odd_enable && odd_read_enable) begin
                    stray_reads = stray_reads + 1;
                end
                if (even_enable && even_read_enable) begin
                    even_read_data <= next_tap(tile);
                end
                if (odd_enable && odd_read_enable) begin
                    odd_read_data <= next_tap(tile);
                end
            end
        end
    endgenerate

    dseq_combiner #(
        .TILES (TILES)
    ) u_combiner (
        .clk            (clk),
`ifdef DSEQ_STAGE_GATES
        .scan_en        (1'b0),
        .transport_load (1'b1),
        .total_load     (1'b1),
        .y_load         (1'b1),
`endif
        .tile_sum       (tile_sum),
        .y              (y)
    );

    function automatic logic [63:0] next_tap(int index);
        tap_reads[index] = tap_reads[index] + 1;
        if (tap_queue[index].size() == 0) begin
            stray_reads = stray_reads + 1;
            return '0;
        end
        return tap_queue[index].pop_front();
    endfunction

    // operands and lane results of each symbol
    logic [31:0] tap     [MAX_SYMBOLS][LANES][GROUPS];
    logic [23:0] sample  [MAX_SYMBOLS][LANES][GROUPS];
    logic [63:0] result  [MAX_SYMBOLS][LANES];

    // outputs seen after each clock edge
    logic [63:0] seen_lane  [MAX_CYCLES][LANES];
    logic [63:0] seen_tile  [MAX_CYCLES][TILES];
    logic [31:0] seen_y     [MAX_CYCLES];

    int offset;
    int lane_latency;
    int tile_latency;
    int output_latency;
    int failures;
    int checked;

    // expected sums and output
    function automatic longint product_re(logic [31:0] t, logic [23:0] v);
        return longint'($signed(t[15:0])) * longint'($signed(v[11:0]))
             - longint'($signed(t[31:16])) * longint'($signed(v[23:12]));
    endfunction

    function automatic longint product_im(logic [31:0] t, logic [23:0] v);
        return longint'($signed(t[15:0])) * longint'($signed(v[23:12]))
             + longint'($signed(t[31:16])) * longint'($signed(v[11:0]));
    endfunction

    function automatic logic [15:0] equalizer_output(logic [31:0] sum);
        longint value;
        value = longint'($signed(sum)) / 8192;
        if (value > 32767) begin
            value = 32767;
        end
        if (value < -32768) begin
            value = -32768;
        end
        return value[15:0];
    endfunction

    function automatic bit outside(longint value);
        return value >= TWO_31 || value < -TWO_31;
    endfunction

    function automatic logic [63:0] pair(longint re, longint im);
        return {im[31:0], re[31:0]};
    endfunction

    // exact sums of one symbol, before any wrap
    longint exact_lane_re [LANES];
    longint exact_lane_im [LANES];
    longint exact_tile_re [TILES];
    longint exact_tile_im [TILES];
    longint exact_re;
    longint exact_im;

    function automatic void exact_sums(int symbol, bit from_results);
        exact_re = 0;
        exact_im = 0;
        for (int tile = 0; tile < TILES; tile++) begin
            exact_tile_re[tile] = 0;
            exact_tile_im[tile] = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            exact_lane_re[lane] = 0;
            exact_lane_im[lane] = 0;
            if (from_results) begin
                exact_lane_re[lane] = longint'($signed(result[symbol][lane][31:0]));
                exact_lane_im[lane] = longint'($signed(result[symbol][lane][63:32]));
            end else begin
                for (int group = 0; group < GROUPS; group++) begin
                    exact_lane_re[lane] += product_re(tap[symbol][lane][group], sample[symbol][lane][group]);
                    exact_lane_im[lane] += product_im(tap[symbol][lane][group], sample[symbol][lane][group]);
                end
            end
            exact_tile_re[lane / 2] += exact_lane_re[lane];
            exact_tile_im[lane / 2] += exact_lane_im[lane];
            exact_re += exact_lane_re[lane];
            exact_im += exact_lane_im[lane];
        end
    endfunction

    // operands
    function automatic int pick(int low, int high);
        return low + int'($urandom_range(high - low));
    endfunction

    function automatic int edge_value(int bits);
        int limit;
        limit = 1 << (bits - 1);
        case ($urandom_range(6))
            0: return -limit;
            1: return -limit + 1;
            2: return -1;
            3: return 0;
            4: return 1;
            5: return limit - 2;
            default: return limit - 1;
        endcase
    endfunction

    // a value of the given sign and about the given magnitude, within the signed range of bits
    function automatic int signed_value(int magnitude, int sign, int bits);
        int limit;
        limit = 1 << (bits - 1);
        if (sign < 0) begin
            return -magnitude;
        end
        return magnitude >= limit ? limit - 1 : magnitude;
    endfunction

    function automatic int sign_of(int value);
        return value < 0 ? -1 : 1;
    endfunction

    // kinds of symbol: the largest products of one sign, large products aligned on the real or the
    // imaginary part with random magnitudes, edge values, and uniform values
    task automatic make_operands(int symbol, int kind);
        int sign;
        int t_re, t_im, v_re, v_im;
        sign = $urandom_range(1) ? 1 : -1;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int group = 0; group < GROUPS; group++) begin
                case (kind)
                    0: begin
                        t_re = -32768;
                        t_im = -32768;
                        v_re = sign > 0 ? -2048 : 2047;
                        v_im = sign > 0 ? 2047 : -2048;
                    end
                    1, 2: begin
                        t_re = signed_value(pick(24576, 32768), $urandom_range(1) ? 1 : -1, 16);
                        t_im = signed_value(pick(24576, 32768), $urandom_range(1) ? 1 : -1, 16);
                        if (kind == 1) begin
                            v_re = signed_value(pick(1536, 2048), sign * sign_of(t_re), 12);
                            v_im = signed_value(pick(1536, 2048), -sign * sign_of(t_im), 12);
                        end else begin
                            v_re = signed_value(pick(1536, 2048), sign * sign_of(t_im), 12);
                            v_im = signed_value(pick(1536, 2048), sign * sign_of(t_re), 12);
                        end
                    end
                    3: begin
                        t_re = edge_value(16);
                        t_im = edge_value(16);
                        v_re = edge_value(12);
                        v_im = edge_value(12);
                    end
                    default: begin
                        t_re = pick(-32768, 32767);
                        t_im = pick(-32768, 32767);
                        v_re = pick(-2048, 2047);
                        v_im = pick(-2048, 2047);
                    end
                endcase
                tap[symbol][lane][group] = {t_im[15:0], t_re[15:0]};
                sample[symbol][lane][group] = {v_im[11:0], v_re[11:0]};
            end
        end
    endtask

    // lane results for the sums alone: random words, edge words, and totals steered to a target that
    // the equalizer output shows without saturation
    function automatic longint edge_word();
        case ($urandom_range(6))
            0: return -TWO_31;
            1: return -TWO_31 + 1;
            2: return -1;
            3: return 0;
            4: return TWO_31 / 2;
            5: return TWO_31 - 2;
            default: return TWO_31 - 1;
        endcase
    endfunction

    function automatic longint target_sum();
        case ($urandom_range(9))
            0: return 268435455;
            1: return 268435456;
            2: return -268435456;
            3: return -268435457;
            4: return -1;
            5: return -8192;
            6: return -8193;
            7: return 8191;
            8: return 0;
            default: return longint'(pick(-268435456, 268435455));
        endcase
    endfunction

    task automatic make_results(int symbol, int kind);
        longint value_re, value_im;
        longint total_re, total_im;
        total_re = 0;
        total_im = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (kind == 1) begin
                value_re = edge_word();
                value_im = edge_word();
            end else begin
                value_re = longint'($signed($urandom()));
                value_im = longint'($signed($urandom()));
            end
            if (kind != 0 && lane == LANES - 1) begin
                value_re = target_sum() - total_re;
                value_im = target_sum() - total_im;
            end
            total_re += longint'($signed(value_re[31:0]));
            total_im += longint'($signed(value_im[31:0]));
            result[symbol][lane] = pair(value_re, value_im);
        end
    endtask

    // one pass of symbols, back to back, one every GROUPS cycles. the operands enter offset cycles
    // after the broadcast, and in direct passes the lane results are forced in place of the lanes'.
    task automatic play(int count, bit forced);
        int cycles;
        cycles = count * GROUPS + TAIL_CYCLES;
        for (int index = 0; index < TILES; index++) begin
            tap_queue[index].delete();
            tap_reads[index] = 0;
        end
        for (int symbol = 0; symbol < count; symbol++) begin
            for (int group = 0; group < GROUPS; group++) begin
                for (int index = 0; index < TILES; index++) begin
                    tap_queue[index].push_back({tap[symbol][2*index+1][group], tap[symbol][2*index][group]});
                end
            end
        end
        direct = forced;
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            int symbol;
            int operand_cycle;
            int result_cycle;
            @(negedge clk);
            if (cycle > 0) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    seen_lane[cycle-1][lane] = lane_result[64*lane +: 64];
                end
                for (int index = 0; index < TILES; index++) begin
                    seen_tile[cycle-1][index] = tile_sum[64*index +: 64];
                end
                seen_y[cycle-1] = y;
            end

            // broadcast
            symbol = cycle / GROUPS;
            first = symbol < count && cycle % GROUPS == 0;
            read_valid = symbol < count;
            parity = symbol[0];
            address = 4'(cycle % GROUPS);

            // operands
            operand_cycle = cycle - offset;
            current = '0;
            if (operand_cycle >= 0 && operand_cycle < count * GROUPS) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    current[24*lane +: 24] = sample[operand_cycle / GROUPS][lane][operand_cycle % GROUPS];
                end
            end

            // forced lane results, held for the whole slot after the lanes would have finished
            result_cycle = cycle - lane_latency - 1;
            driven = '0;
            if (forced && result_cycle >= 0 && result_cycle < count * GROUPS) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    driven[64*lane +: 64] = result[result_cycle / GROUPS][lane];
                end
            end
        end
        first = 1'b0;
        read_valid = 1'b0;
        direct = 1'b0;
    endtask

    function automatic bit taps_all_read(int count);
        for (int index = 0; index < TILES; index++) begin
            if (tap_reads[index] != count * GROUPS) begin
                return 0;
            end
        end
        return stray_reads == 0;
    endfunction

    // latency of each output, from the first broadcast cycle of a symbol to the edge that shows its sum
    function automatic int find_latency(int count, int what);
        for (int latency = 1; latency <= LATENCY_LIMIT; latency++) begin
            bit match;
            match = 1;
            for (int symbol = 0; symbol < count && match; symbol++) begin
                int cycle;
                cycle = symbol * GROUPS + latency;
                exact_sums(symbol, 0);
                case (what)
                    0: for (int lane = 0; lane < LANES; lane++) begin
                        match &= seen_lane[cycle][lane] === pair(exact_lane_re[lane], exact_lane_im[lane]);
                    end
                    1: for (int index = 0; index < TILES; index++) begin
                        match &= seen_tile[cycle][index] === pair(exact_tile_re[index], exact_tile_im[index]);
                    end
                    default: match = seen_y[cycle] ===
                        {equalizer_output(exact_im[31:0]), equalizer_output(exact_re[31:0])};
                endcase
            end
            if (match) begin
                return latency;
            end
        end
        return -1;
    endfunction

    task automatic compare(string name, int symbol, logic [63:0] seen, logic [63:0] expected);
        checked++;
        if (seen !== expected) begin
            failures++;
            if (failures <= REPORT_LIMIT) begin
                $display("miss: symbol %0d %s is %h, expected %h", symbol, name, seen, expected);
            end
        end
    endtask

    task automatic compare_output(int symbol, logic [31:0] seen, logic [31:0] expected);
        checked++;
        if (seen !== expected) begin
            failures++;
            if (failures <= REPORT_LIMIT) begin
                $display("miss: symbol %0d y is %h, expected %h", symbol, seen, expected);
            end
        end
    endtask

    function automatic int wraps_in_order();
        longint partial_re, partial_im;
        int count;
        partial_re = 0;
        partial_im = 0;
        count = 0;
        for (int index = 0; index < TILES; index++) begin
            partial_re += exact_tile_re[index];
            partial_im += exact_tile_im[index];
            count += outside(partial_re) + outside(partial_im);
        end
        return count;
    endfunction

    int product_checked;
    int product_failures;
    int product_wraps;
    int product_prefix_wraps;
    int tile_wraps;
    int sum_wraps;
    int visible_wraps;

    task automatic check_pass(int count, bit forced);
        for (int symbol = 0; symbol < count; symbol++) begin
            int base;
            logic [31:0] total_re, total_im;
            base = symbol * GROUPS;
            exact_sums(symbol, forced);
            if (!forced) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    compare($sformatf("lane %0d sum", lane), symbol, seen_lane[base + lane_latency][lane],
                        pair(exact_lane_re[lane], exact_lane_im[lane]));
                end
            end
            for (int index = 0; index < TILES; index++) begin
                compare($sformatf("tile %0d sum", index), symbol, seen_tile[base + tile_latency][index],
                    pair(exact_tile_re[index], exact_tile_im[index]));
                tile_wraps += outside(exact_tile_re[index]) + outside(exact_tile_im[index]);
            end
            total_re = exact_re[31:0];
            total_im = exact_im[31:0];
            compare_output(symbol, seen_y[base + output_latency],
                {equalizer_output(total_im), equalizer_output(total_re)});
            if (forced) begin
                sum_wraps += outside(exact_re) + outside(exact_im);
                visible_wraps += (outside(exact_re) && $signed(total_re) >= -268435456 && $signed(total_re) < 268435456)
                    + (outside(exact_im) && $signed(total_im) >= -268435456 && $signed(total_im) < 268435456);
            end else begin
                product_wraps += outside(exact_re) + outside(exact_im);
                product_prefix_wraps += wraps_in_order();
            end
        end
    endtask

    task automatic finish_fail(string reason);
        $display("SUM WRAP FAIL (LANES = %0d): %s", LANES, reason);
        $error("sum wrap check failed");
        $finish;
    endtask

    initial begin
        stray_reads = 0;
        offset = 0;
        lane_latency = 0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // latency, from small operands that never wrap
        for (int symbol = 0; symbol < CALIBRATION_SYMBOLS; symbol++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int group = 0; group < GROUPS; group++) begin
                    int t_re, t_im, v_re, v_im;
                    t_re = pick(-4096, 4095);
                    t_im = pick(-4096, 4095);
                    v_re = pick(-1024, 1023);
                    v_im = pick(-1024, 1023);
                    tap[symbol][lane][group] = {t_im[15:0], t_re[15:0]};
                    sample[symbol][lane][group] = {v_im[11:0], v_re[11:0]};
                end
            end
        end
        output_latency = -1;
        for (int trial = -OFFSET_LIMIT; trial <= OFFSET_LIMIT && output_latency < 0; trial++) begin
            offset = trial;
            play(CALIBRATION_SYMBOLS, 0);
            if (!taps_all_read(CALIBRATION_SYMBOLS)) begin
                finish_fail($sformatf("the tiles read %0d tap words for %0d expected, with %0d stray reads",
                    tap_reads[0], CALIBRATION_SYMBOLS * GROUPS, stray_reads));
            end
            lane_latency = find_latency(CALIBRATION_SYMBOLS, 0);
            tile_latency = find_latency(CALIBRATION_SYMBOLS, 1);
            output_latency = find_latency(CALIBRATION_SYMBOLS, 2);
            if (lane_latency < 0 || tile_latency < 0) begin
                output_latency = -1;
            end
        end
        if (output_latency < 0) begin
            finish_fail("no operand offset and latency give the sums of small operands");
        end
        $display("latency: operands %0d cycles after the broadcast, lane sum %0d, tile sum %0d, y %0d cycles",
            offset, lane_latency, tile_latency, output_latency);

        // products that take the sums past +-2^31
        failures = 0;
        checked = 0;
        product_wraps = 0;
        product_prefix_wraps = 0;
        tile_wraps = 0;
        sum_wraps = 0;
        visible_wraps = 0;
        for (int symbol = 0; symbol < PRODUCT_SYMBOLS; symbol++) begin
            make_operands(symbol, symbol % 5);
        end
        play(PRODUCT_SYMBOLS, 0);
        if (!taps_all_read(PRODUCT_SYMBOLS)) begin
            finish_fail("the tiles did not read one tap word for each group");
        end
        check_pass(PRODUCT_SYMBOLS, 0);
        $write("products: %0d symbols, %0d results, %0d misses, ", PRODUCT_SYMBOLS, checked, failures);
        $display("%0d totals past +-2^31, %0d partial sums past it in tile order", product_wraps,
            product_prefix_wraps);
        product_checked = checked;
        product_failures = failures;

        // lane results of any 32-bit value into the tile and spine sums
        for (int symbol = 0; symbol < SUM_SYMBOLS; symbol++) begin
            make_results(symbol, symbol % 3);
            for (int lane = 0; lane < LANES; lane++) begin
                for (int group = 0; group < GROUPS; group++) begin
                    tap[symbol][lane][group] = '0;
                    sample[symbol][lane][group] = '0;
                end
            end
        end
        play(SUM_SYMBOLS, 1);
        check_pass(SUM_SYMBOLS, 1);
        $write("sums: %0d symbols, %0d results, %0d misses, ", SUM_SYMBOLS, checked - product_checked,
            failures - product_failures);
        $display("%0d tile sums and %0d totals past +-2^31, %0d of them unsaturated in y", tile_wraps, sum_wraps,
            visible_wraps);

        if (failures > 0) begin
            finish_fail($sformatf("%0d of %0d results differ from the sums modulo 2^32", failures, checked));
        end
        if (product_wraps == 0) begin
            finish_fail("no sum of products passed +-2^31");
        end
        if (tile_wraps == 0 || visible_wraps == 0) begin
            finish_fail("no tile sum, or no total that y shows unsaturated, passed +-2^31");
        end
        $display("SUM WRAP PASS (LANES = %0d): %0d results bit-exact, %0d needed a wrap",
            LANES, checked, product_wraps + tile_wraps + sum_wraps);
        $finish;
    end

    initial begin
        #50ms;
        finish_fail("watchdog");
    end

endmodule
