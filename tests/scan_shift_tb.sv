`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_CYCLES = 256;
    localparam int LENGTH_LIMIT = 16384;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire [CHAINS-1:0] scan_out;

    dseq dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .axi_clk       (axi_clk),
        .axi_rst_n     (1'b1),
        .smp_valid     (1'b0),
        .smp_ready     (),
        .smp_chan      (3'd0),
        .smp_data      (48'd0),
        .fec_valid     (),
        .fec_ready     (1'b0),
        .fec_soft_i    (),
        .fec_soft_q    (),
        .fec_decision  (),
        .fec_chan      (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // both clocks come from the tester at the shift rate, edge aligned
    always #20 clk = ~clk;
    always #20 axi_clk = ~axi_clk;

    int expected_length[CHAINS];
    int shift_cycles;
    logic [31:0] lfsr[CHAINS];
    bit pattern[CHAINS][];
    logic captured[CHAINS][];

    function automatic logic [31:0] lfsr_next(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    initial begin
        automatic int longest = 0;
        automatic int failures = 0;

        // expected lengths from the chain report, or -1 where the length is to be found
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
                expected_length[chain] = -1;
            end
            if (expected_length[chain] > longest) begin
                longest = expected_length[chain];
            end
        end
        if (longest == 0) begin
            longest = LENGTH_LIMIT;
        end
        shift_cycles = longest + EXTRA_CYCLES;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1357_9BDF + 32'h0101_0101 * chain;
            pattern[chain] = new[shift_cycles];
            captured[chain] = new[shift_cycles];
        end

        // shift
        // scan_out is taken at mid cycle before the next bit is applied, so after n edges it shows the bit
        // applied n - length cycles earlier
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                captured[chain][cycle] = scan_out[chain];
                lfsr[chain] = lfsr_next(lfsr[chain]);
                pattern[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end

        // compare
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int found = -1;
            automatic int length;
            automatic int mismatches = 0;
            automatic int first_mismatch = -1;

            // the flops start unknown, so the first known bit out marks the chain length
            for (int cycle = 0; cycle < shift_cycles; cycle++) begin
                if (!$isunknown(captured[chain][cycle])) begin
                    found = cycle;
                    break;
                end
            end
            if (found < 0) begin
                $error("chain %0d: scan_out stays unknown over %0d shift cycles", chain, shift_cycles);
                failures++;
                continue;
            end
            length = expected_length[chain] >= 0 ? expected_length[chain] : found;
            if (found != length) begin
                $error("chain %0d: first known bit out after %0d cycles, chain report gives %0d flops", chain, found,
                       length);
                failures++;
            end
            for (int cycle = length; cycle < shift_cycles; cycle++) begin
                if (captured[chain][cycle] !== pattern[chain][cycle - length]) begin
                    if (first_mismatch < 0) begin
                        first_mismatch = cycle;
                    end
                    mismatches++;
                end
            end
            if (mismatches > 0) begin
                $error("chain %0d: %0d of %0d bits out differ, first at shift cycle %0d", chain, mismatches,
                       shift_cycles - length, first_mismatch);
                failures++;
            end
            $display("chain %0d length %0d found %0d bits checked %0d mismatches %0d", chain, length, found,
                     shift_cycles - length, mismatches);
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL: %0d chains", failures);
        end
        $finish;
    end

endmodule
