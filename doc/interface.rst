dseq interface
==============

This is what can be observed at the ports of dseq. A testbench written from
it needs no knowledge of the inside of the block. The algorithm that relates
the output symbols to the input samples is given in the specification
(dseq specification, section Algorithm).

Ports
-----

===================  =====  ======  ========  ==========================================
port                 dir    width   clock     function
===================  =====  ======  ========  ==========================================
clk                  in     1       -         core clock, 150 MHz
rst_n                in     1       async     core reset, active low
axi_clk              in     1       -         AXI4-Lite clock, clk divided by 2, edge aligned
axi_rst_n            in     1       async     AXI reset, active low
smp_valid            in     1       clk       sample pair valid
smp_ready            out    1       clk       sample pair accepted when valid and ready
smp_chan             in     3       clk       channel tag of the pair
smp_data             in     48      clk       sample pair: A in 23:0, B in 47:24
fec_valid            out    1       clk       symbol valid
fec_ready            in     1       clk       symbol taken when valid and ready
fec_soft_i           out    16      clk       soft I (z_re)
fec_soft_q           out    16      clk       soft Q (z_im)
fec_decision         out    8       clk       decision byte
fec_chan             out    3       clk       channel tag of the symbol
s_axi_awvalid        in     1       axi_clk   write address valid
s_axi_awready        out    1       axi_clk
s_axi_awaddr         in     12      axi_clk
s_axi_wvalid         in     1       axi_clk   write data valid
s_axi_wready         out    1       axi_clk
s_axi_wdata          in     32      axi_clk
s_axi_wstrb          in     4       axi_clk   byte strobes
s_axi_bvalid         out    1       axi_clk   write response valid
s_axi_bready         in     1       axi_clk
s_axi_bresp          out    2       axi_clk   OKAY (0) or SLVERR (2)
s_axi_arvalid        in     1       axi_clk   read address valid
s_axi_arready        out    1       axi_clk
s_axi_araddr         in     12      axi_clk
s_axi_rvalid         out    1       axi_clk   read data valid
s_axi_rready         in     1       axi_clk
s_axi_rdata          out    32      axi_clk
s_axi_rresp          out    2       axi_clk   OKAY (0) or SLVERR (2)
scan_en              in     1       clk       scan shift enable
scan_mode            in     1       clk       scan test mode
scan_in              in     8       clk       scan chain inputs
scan_out             out    8       clk       scan chain outputs
===================  =====  ======  ========  ==========================================

Both handshakes on the data ports follow the usual valid/ready rule: a
transfer happens on a rising clk edge where valid and ready are both high,
valid never waits for ready, and the payload is held while valid is high and
ready low. scan_en and scan_mode are held low in functional operation. The
scan outputs are low in functional operation until scan is inserted in the
layout.

Clocks and throughput
---------------------

axi_clk runs at half the clk frequency, with its rising edges on every other
rising edge of clk. The parameter LANES is 8 in the release (4 is a
supported derivative). A round is 24 clk cycles and gives each channel below
LANES one slot of 24/LANES cycles. A channel whose slot finds a sample pair
waiting, room in the output path and the channel enabled processes one
symbol, so at LANES = 8 the block delivers up to one symbol every 3 cycles in
total and one every 24 cycles per channel.

Sample input
------------

A pair is accepted whenever smp_ready is high. smp_ready is low in the cycle
after each accepted pair, so the port takes at most one pair every two clk
cycles. The block keeps a FIFO of four pairs for each channel. A pair whose
channel is disabled, or whose tag is at or above LANES, is accepted and
dropped, and counted in that tag's DROPS register. When the FIFO of the
pair's channel is full, the pair waits inside the block and smp_ready stays
low until it can enter, which blocks pairs of every tag. A source that sends
each channel at most one pair per round, with a cycle between pairs, is never
blocked. smp_ready is low while the core reset is asserted and until the
restart that follows its release has finished (at most 100 clk cycles after
rst_n rises).

Symbol output
-------------

Symbols of one channel leave in the order of their pairs, one for each pair
that the channel took while enabled. The order between channels follows the
round robin. fec_ready may be low for any number of cycles, and the block
then stops taking samples from its FIFOs once its output path is full. No
symbol is lost or repeated.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read as
zero and ignore writes. Byte strobes apply to writable bits. An access to an
address not in the table completes with OKAY, reads zero and writes nothing.

=============  ========  ======  =============================================================================
address        name      access  fields
=============  ========  ======  =============================================================================
0x000          ID        RO      32'h4453_4551
0x004          PARAMS    RO      7:0 LANES, 15:8 number of window SRAMs (4), 23:16 number of tap SRAMs (8)
0x008          ENABLE    RW      7:0 channel enable, one bit per channel; reset 0
0x00C          STATUS    RO      7:0 FIFO of the channel not empty, 15:8 restart pending
0x040 + 4c     CHAN_CFG  RW      0 mode, 1 qam, 7:4 mu_ff, 11:8 mu_fb, 20:16 kp, 28:24 ki; reset 32'h0C03_0760
0x080 + 4c     DROPS     RO      15:0 pairs dropped with tag c, saturating at 65535
=============  ========  ======  =============================================================================

c runs from 0 to 7. Enable bits, STATUS bits and CHAN_CFG of channels at or
above LANES read as zero and ignore writes. A write to a read-only register,
or to CHAN_CFG of a channel at or above LANES, completes with OKAY and
changes nothing. DROPS exists for all eight tags, so at LANES = 4 the pairs
tagged 4 to 7, which are always dropped, are counted there. PARAMS[23:16]
gives the number of tap SRAMs, which equals LANES. Address bits 1:0 are
ignored.

From release 1.1 on, CHAN_CFG resets to mode CM, 64-QAM, mu_ff 6, mu_fb 7,
kp 3, ki 12 (32'h0C03_0760), the value in the table. This is the setting
with which a 64-QAM channel acquires in both modes. A channel enabled after
reset needs no CHAN_CFG write before its switch to decision-directed mode,
and that switch is one write that sets the mode bit alone (32'h0C03_0761,
dseq specification, section Acquisition). Release 1.0 resets CHAN_CFG to
mode CM, 64-QAM, mu_ff 10, mu_fb 12, kp 4, ki 12 (32'h0C04_0CA0), and a
channel switched from that value by the mode bit alone does not acquire. A
written step below 6 is stored as 6. Every register resets to its stated
value on the core reset. The AXI reset alone changes no register. The
restarts that follow a core reset end before the slave accepts requests
again.

Enable and restart
~~~~~~~~~~~~~~~~~~

Setting an enable bit restarts the channel at its next slot: its taps return
to their initial values and all its history is cleared (specification,
section Restart). The restart slot takes no pair and sends no symbol.
Clearing an enable bit empties the channel's FIFO and stops its slots. Every
pair of that channel waiting inside the block when the bit clears, in its
FIFO or at the port, is dropped and counted, so each accepted pair gives
either one symbol or one count in DROPS. A pair for that channel accepted
from the axi_clk edge at which bvalid of the write that set the bit first
rises is kept. A pair accepted before the write's data transfer is dropped.
Between the two, the pairs accepted before some clk edge are dropped and
those after it are kept. Writing an enable bit with its current value does
nothing.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A CHAN_CFG write reaches the channel's slots no later than its B response. A
symbol uses the configuration present when its slot is issued, and a
channel's slot is issued only once its pair is in the FIFO. A pair accepted
from the axi_clk edge at which bvalid first rises therefore gives a symbol
under the new configuration. A pair that is still waiting in the FIFO while
the write is made (behind backpressure, say) can give a symbol under either
configuration, so software that needs the change at a known symbol stops the
channel's pairs and waits for its last symbol before it writes.

Ordering of AXI requests
~~~~~~~~~~~~~~~~~~~~~~~~

The slave handles one request at a time. It chooses a read at the end of an
axi_clk cycle in which it holds no request, arvalid is high and neither write
channel is valid, and takes that read address from the next cycle on, before
any write. At a core reset it chooses nothing from the cycle in which its
readies fall until they rise again after the restart. After axi_rst_n rises,
its first choice is made at the third axi_clk edge, at the end of the cycle
before its readies rise. So a write and a read offered together are served
write first, a master that keeps writing back to back delays its reads, and a
read chosen before the readies fall at a core reset is taken after the
restart, before a write offered meanwhile. A
read returns the value after every write whose B response was sent before the
read's address was accepted. The slave takes a new address only after the
response of the previous request has been accepted. Address and data of a
write may arrive in either order or together.

Resets
------

rst_n resets the core (clk domain): the data path, every register and the
FIFOs. axi_rst_n resets the AXI4-Lite slave (axi_clk domain). Both assert
asynchronously and are released synchronously inside the block. Each must be
held low for at least 4 axi_clk cycles.

=====================================  ============================================================
case                                   outcome
=====================================  ============================================================
rst_n low                              smp_ready and fec_valid low at once. s_axi_awready, wready and
                                       arready fall within 3 axi_clk cycles, because they are driven
                                       from flops that are reset through a clocked synchronizer.
                                       Symbols and pairs in the block are lost. Registers return to
                                       their reset values.
AXI transfer accepted, then rst_n low  the transfer gets its response by the fifth axi_clk edge after
                                       rst_n falls, with SLVERR if the response is presented more
                                       than 3 clk cycles after rst_n fell. An earlier OKAY means
                                       that the write reached the register before the reset
                                       cleared it. A read of STATUS or DROPS served within a clk
                                       cycle after rst_n falls may return inconsistent data.
write half taken, then rst_n low       when only the address or only the data had been taken, the
                                       write completes with SLVERR once its other half arrives after
                                       the restart, and is not applied.
rst_n released                         every channel restarts. smp_ready rises within 100 clk cycles and
                                       the slave accepts requests again within 100 clk cycles. A pair or
                                       a request presented from the first cycle after release on waits
                                       for that and is then served normally.
axi_rst_n low                          every AXI output low at once (no valid, no ready). A request in
                                       progress ends without a response. The core, the registers and
                                       the traffic on the data ports go on unchanged.
axi_rst_n released                     a request presented from the first axi_clk cycle after release on
                                       is accepted within 4 axi_clk cycles, if the core is out of reset,
                                       and served normally.
=====================================  ============================================================

A write that was accepted before axi_rst_n fell either took full effect or
none. A register never holds a mix of old and new bits.

Releases 1.0 and 1.1 differ in the slave. When axi_rst_n falls after the
middle clk edge of an axi_clk cycle and a valid is still high at the next
axi_clk edge, their slave takes that address, data or read address although
its port shows the ready low, and a write so taken is applied. Release 1.2
takes nothing at an edge where the port's ready is low. Since that ready
falls with the asynchronous reset, release 1.2 passes a request to the core
one axi_clk cycle after it takes the request's last part, so that no reset
edge reaches the registers that carry the request, and every response comes
one axi_clk cycle later than in releases 1.0 and 1.1. For the same reason its
reads of STATUS and DROPS return the value of one clk cycle before the read
is served (dseq specification, section Clocks and resets), and after the
restart that follows a core reset, its readies rise up to one axi_clk cycle
later.
