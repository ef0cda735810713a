Release 1.2: the AXI slave takes only what its port accepts while axi_rst_n falls.

When axi_rst_n is asserted, the port's awready, wready and arready fall at once, but the slave formed
the terms that take an address, data or a read address from its readies before that gate. Its state
is reset only by the clocked copy of the reset, two axi_clk edges after the fall, so at the axi_clk
edge after a fall that came in the second half of a cycle, the slave took an address and data that its
port had refused, issued the write, and the register side, whose own clocked copy of the reset had not
yet closed, applied it. A read address was taken in the same way. The interface's Resets section wants
a transfer to happen only at an edge where valid and ready are both high, and the AXI reset alone to
change no register.

The readies now carry the reset gate themselves, so the take terms, the state and the port see one
ready. The port's outputs are unchanged in every cycle; only the slave's state differs, at an edge at
which axi_rst_n is low and a valid is still high.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2).

--- a/rtl/dseq_axi_slave.v
+++ b/rtl/dseq_axi_slave.v
@@ -57,11 +57,13 @@
     end
 
     // handshakes
+    // the readies hold rst_n, which falls as soon as axi_rst_n is asserted, so the slave takes an address,
+    // data or a read address only at an edge where its port shows the ready high
     wire free = open & ~busy & ~bvalid & ~rvalid;
     wire idle = live & free;
-    wire awready = idle & ~address_held & ~read_granted;
-    wire wready = idle & ~data_held & ~read_granted;
-    wire arready = idle & read_granted;
+    wire awready = idle & ~address_held & ~read_granted & rst_n;
+    wire wready = idle & ~data_held & ~read_granted & rst_n;
+    wire arready = idle & read_granted & rst_n;
 
     wire take_address = s_axi_awvalid & awready;
     wire take_data = s_axi_wvalid & wready;
@@ -151,9 +153,9 @@
     end
 
     // the outputs fall at once when axi_rst_n is asserted
-    assign s_axi_awready = awready & rst_n;
-    assign s_axi_wready = wready & rst_n;
-    assign s_axi_arready = arready & rst_n;
+    assign s_axi_awready = awready;
+    assign s_axi_wready = wready;
+    assign s_axi_arready = arready;
     assign s_axi_bvalid = bvalid & rst_n;
     assign s_axi_rvalid = rvalid & rst_n;
 
