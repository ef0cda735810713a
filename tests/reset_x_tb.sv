`timescale 1ns / 1ps

module reset_x_tb;

    localparam int RESET_AXI_CYCLES = 8;
    localparam int IDLE_CYCLES = 200;
    localparam int HANDSHAKE_LIMIT = 200;
    localparam int REPORT_LIMIT = 20;
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_ENABLE = 12'h008;
    localparam logic [31:0] ID_VALUE = 32'h4453_4551;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    logic smp_valid = 1'b0;
    wire smp_ready;
    logic [2:0] smp_chan = 3'd0;
    logic [47:0] smp_data = 48'd0;

    wire fec_valid;
    logic fec_ready = 1'b1;
    wire [15:0] fec_soft_i;
    wire [15:0] fec_soft_q;
    wire [7:0] fec_decision;
    wire [2:0] fec_chan;

    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [11:0] s_axi_awaddr = 12'd0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0] s_axi_wstrb = 4'd0;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    wire [1:0] s_axi_bresp;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    logic [11:0] s_axi_araddr = 12'd0;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;

    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    dseq dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .smp_valid     (smp_valid),
        .smp_ready     (smp_ready),
        .smp_chan      (smp_chan),
        .smp_data      (smp_data),
        .fec_valid     (fec_valid),
        .fec_ready     (fec_ready),
        .fec_soft_i    (fec_soft_i),
        .fec_soft_q    (fec_soft_q),
        .fec_decision  (fec_decision),
        .fec_chan      (fec_chan),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // axi_clk is clk divided by two with its rising edges on those of clk. Both toggle from their own
    // blocking loops, so neither domain sees the other's flops update in the same time step.
    always #3.333 clk = ~clk;
    always #6.666 axi_clk = ~axi_clk;

    // unknown control outputs
    bit checking = 1'b0;
    int unknown_count = 0;
    int failures = 0;
    string phase = "reset";

    function automatic void expect_known(string name, logic [31:0] value);
        if (!$isunknown(value)) begin
            return;
        end
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
            $error("%s is %0b at %t (%s)", name, value, $realtime, phase);
        end
    endfunction

    always @(negedge clk) begin
        if (checking) begin
            expect_known("smp_ready", smp_ready);
            expect_known("fec_valid", fec_valid);
            expect_known("s_axi_awready", s_axi_awready);
            expect_known("s_axi_wready", s_axi_wready);
            expect_known("s_axi_arready", s_axi_arready);
            expect_known("s_axi_bvalid", s_axi_bvalid);
            expect_known("s_axi_rvalid", s_axi_rvalid);
            expect_known("scan_out", scan_out);
            if (s_axi_bvalid === 1'b1) begin
                expect_known("s_axi_bresp", s_axi_bresp);
            end
            if (s_axi_rvalid === 1'b1) begin
                expect_known("s_axi_rresp", s_axi_rresp);
                expect_known("s_axi_rdata", s_axi_rdata);
            end
        end
    end

    function automatic void fail(string message);
        failures++;
        $error("%s at %t", message, $realtime);
    endfunction

    // register access
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        int cycles = 0;

        @(negedge axi_clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        while (!(address_taken && data_taken)) begin
            @(posedge axi_clk);
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                address_taken = 1'b1;
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                data_taken = 1'b1;
            end
            @(negedge axi_clk);
            s_axi_awvalid = !address_taken;
            s_axi_wvalid = !data_taken;
            if (++cycles > HANDSHAKE_LIMIT) begin
                fail($sformatf("write to 0x%03h not taken", address));
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                return;
            end
        end

        s_axi_bready = 1'b1;
        cycles = 0;
        do begin
            @(posedge axi_clk);
            if (++cycles > HANDSHAKE_LIMIT) begin
                fail($sformatf("no write response for 0x%03h", address));
                break;
            end
        end while (s_axi_bvalid !== 1'b1);
        if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00) begin
            fail($sformatf("write to 0x%03h answered %b", address, s_axi_bresp));
        end
        @(negedge axi_clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int cycles = 0;

        data = 'x;
        @(negedge axi_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge axi_clk);
            if (++cycles > HANDSHAKE_LIMIT) begin
                fail($sformatf("read of 0x%03h not taken", address));
                @(negedge axi_clk);
                s_axi_arvalid = 1'b0;
                return;
            end
        end while (s_axi_arready !== 1'b1);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;

        s_axi_rready = 1'b1;
        cycles = 0;
        do begin
            @(posedge axi_clk);
            if (++cycles > HANDSHAKE_LIMIT) begin
                fail($sformatf("no read data for 0x%03h", address));
                break;
            end
        end while (s_axi_rvalid !== 1'b1);
        if (s_axi_rvalid === 1'b1) begin
            data = s_axi_rdata;
            if (s_axi_rresp !== 2'b00) begin
                fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
            end
        end
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
    endtask

    // sequence
    initial begin
        logic [31:0] value;

        $timeformat(-9, 3, " ns", 0);

        // checked from the minimum reset pulse on, which every output must have settled by
        repeat (4) @(posedge axi_clk);
        checking = 1'b1;
        repeat (RESET_AXI_CYCLES - 4) @(posedge axi_clk);

        @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        phase = "idle";
        repeat (IDLE_CYCLES) @(posedge clk);

        phase = "register access";
        axi_write(ADDR_ENABLE, 32'h0000_00FF);
        axi_read(ADDR_ENABLE, value);
        if (value !== 32'h0000_00FF) begin
            fail($sformatf("ENABLE reads %h after writing 000000ff", value));
        end
        axi_read(ADDR_ID, value);
        if (value !== ID_VALUE) begin
            fail($sformatf("ID reads %h", value));
        end

        phase = "idle after access";
        repeat (IDLE_CYCLES) @(posedge clk);
        checking = 1'b0;

        if (unknown_count == 0 && failures == 0) begin
            $display("RESET X CHECK PASS");
        end else begin
            $error("RESET X CHECK FAIL: %0d unknown output samples, %0d access failures", unknown_count, failures);
        end
        $finish;
    end

    initial begin
        #100us;
        $error("RESET X CHECK FAIL: watchdog");
        $finish;
    end

endmodule
