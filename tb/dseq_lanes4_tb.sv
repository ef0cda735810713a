`timescale 1ns / 1ps

module dseq_lanes4_tb;

localparam int LANES = 4;
localparam string CASE_PREFIX = "tests/cases/lanes4_";

`include "dseq_bench.svh"

dseq #(.LANES(4)) dut (
  .clk(clk),
  .rst_n(rst_n),
  .axi_clk(axi_clk),
  .axi_rst_n(axi_rst_n),
  .smp_valid(smp_valid),
  .smp_ready(smp_ready),
  .smp_chan(smp_chan),
  .smp_data(smp_data),
  .fec_valid(fec_valid),
  .fec_ready(fec_ready),
  .fec_soft_i(fec_soft_i),
  .fec_soft_q(fec_soft_q),
  .fec_decision(fec_decision),
  .fec_chan(fec_chan),
  .s_axi_awvalid(s_axi_awvalid),
  .s_axi_awready(s_axi_awready),
  .s_axi_awaddr(s_axi_awaddr),
  .s_axi_wvalid(s_axi_wvalid),
  .s_axi_wready(s_axi_wready),
  .s_axi_wdata(s_axi_wdata),
  .s_axi_wstrb(s_axi_wstrb),
  .s_axi_bvalid(s_axi_bvalid),
  .s_axi_bready(s_axi_bready),
  .s_axi_bresp(s_axi_bresp),
  .s_axi_arvalid(s_axi_arvalid),
  .s_axi_arready(s_axi_arready),
  .s_axi_araddr(s_axi_araddr),
  .s_axi_rvalid(s_axi_rvalid),
  .s_axi_rready(s_axi_rready),
  .s_axi_rdata(s_axi_rdata),
  .s_axi_rresp(s_axi_rresp),
  .scan_en(scan_en),
  .scan_mode(scan_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

endmodule
