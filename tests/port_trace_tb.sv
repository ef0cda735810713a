`timescale 1ns / 1ps

module port_trace_tb;

    dseq_tb bench ();

    string trace_path = "port_trace.txt";
    int    trace = 0;
    longint clk_lines = 0;
    longint axi_lines = 0;

    initial begin
        void'($value$plusargs("trace=%s", trace_path));
        trace = $fopen(trace_path, "w");
        if (trace == 0) begin
            $display("PORT TRACE ERROR: cannot open %s", trace_path);
            $finish;
        end
        $fdisplay(trace, "fields clk cycle rst_n axi_rst_n scan_en scan_mode scan_in scan_out smp_valid smp_ready",
            " smp_chan smp_data fec_valid fec_ready fec_soft_i fec_soft_q fec_decision fec_chan");
        $fdisplay(trace, "fields axi cycle s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready",
            " s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready",
            " s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp");
    end

    // sampled at the falling clk edge, where the bench's monitors sample and every port has settled. the
    // falling edge with axi_clk low comes just before a rising axi_clk edge.
    always @(negedge bench.dut.clk) begin
        if (trace != 0) begin
            $fdisplay(trace, "clk %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", bench.cycle,
                bench.dut.rst_n, bench.dut.axi_rst_n, bench.dut.scan_en, bench.dut.scan_mode,
                bench.dut.scan_in, bench.dut.scan_out, bench.dut.smp_valid, bench.dut.smp_ready,
                bench.dut.smp_chan, bench.dut.smp_data, bench.dut.fec_valid, bench.dut.fec_ready,
                bench.dut.fec_soft_i, bench.dut.fec_soft_q, bench.dut.fec_decision, bench.dut.fec_chan);
            clk_lines++;
            if (bench.dut.axi_clk == 1'b0) begin
                $fdisplay(trace, "axi %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", bench.cycle,
                    bench.dut.s_axi_awvalid, bench.dut.s_axi_awready, bench.dut.s_axi_awaddr,
                    bench.dut.s_axi_wvalid, bench.dut.s_axi_wready, bench.dut.s_axi_wdata,
                    bench.dut.s_axi_wstrb, bench.dut.s_axi_bvalid, bench.dut.s_axi_bready,
                    bench.dut.s_axi_bresp, bench.dut.s_axi_arvalid, bench.dut.s_axi_arready,
                    bench.dut.s_axi_araddr, bench.dut.s_axi_rvalid, bench.dut.s_axi_rready,
                    bench.dut.s_axi_rdata, bench.dut.s_axi_rresp);
                axi_lines++;
            end
        end
    end

    final begin
        if (trace != 0) begin
            $fdisplay(trace, "end %0d clk lines %0d axi lines", clk_lines, axi_lines);
            $fclose(trace);
        end
    end

endmodule
