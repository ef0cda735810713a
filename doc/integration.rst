dseq integration notes
======================

dseq is placed between the channelizer (west) and the Annex B FEC (east), with
its AXI4-Lite port facing the control bus (north) and its clock, reset and
test ports facing south. It keeps the neighbours' budgets: it needs the
sample inputs 3.0 ns after the clock edge at most, takes fec_ready 4.33 ns
after the edge and presents its symbols to the FEC with 4.33 ns of the cycle
left, and uses 6.7 ns of each AXI cycle on either side.

Macro
-----

===================  ==========================================
item                 value
===================  ==========================================
die                  2518.08 x 1806.84 um (1.4:1)
core                 2497.92 x 1784.16 um
signal layers        Metal1 to Metal5
supply pins          VDD and VSS on TopMetal1 straps, north-south
TopMetal2            free for the chip
SRAMs                twelve RM_IHPSG13_1P_64x64_c2_bm_bist
===================  ==========================================

The outline is frozen with the RTL (dseq specification, sections Floorplan
and RTL freeze).

Pins
~~~~

=======  =====================================================  ========
edge     pins                                                   layer
=======  =====================================================  ========
west     smp_valid, smp_ready, smp_chan, smp_data               Metal3
east     fec_valid, fec_ready, fec_soft_i, fec_soft_q,          Metal3
         fec_decision, fec_chan
north    axi_clk, axi_rst_n, s_axi_*                            Metal2
south    clk, rst_n, scan_en, scan_mode, scan_in, scan_out      Metal2
=======  =====================================================  ========

The west and east pins lie within the window channel between the SRAMs of
each column, and the north and south pins over the spine, so the chip's
wires reach them without crossing an SRAM. The LEF gives their exact places.

Clocks
------

clk (150 MHz) and axi_clk (75 MHz) must come from one source, axi_clk divided
by two, with rising edges aligned at the pins. The block balances the two
trees inside, so the chip needs to deliver them aligned at the pins, not at
the registers. Insertion delay inside the block is held to at most 3.0 ns on
every sink at every corner, the FEC's budget for it. Paths between the two
clocks are timed as synchronous paths inside the block, and no path leaves
the block between them.

Resets
------

rst_n resets the core and axi_rst_n the AXI slave. Both are asynchronous at
the pins, need a pulse of at least 4 axi_clk cycles, and are synchronized
inside. Either can be used alone (dseq interface, section Resets). scan_mode
bypasses the synchronizers during test.

Power
-----

The supply pins are the TopMetal1 straps, 6 um wide at a 75.6 um pitch over
the whole core. The chip's TopMetal2 grid lands on them. The static IR drop
limit of 3% per rail is the block's share. Sign-off computes it with the
supplies fed where an east-west TopMetal2 grid with a strap of each rail
every 200 um crosses the TopMetal1 straps of that rail (297 points a rail),
and gives 0.088% on VDD and 0.062% on VSS with the workload's power of
215 mW. Most of the drop lies in the grid below TopMetal1, so a sparser chip
grid changes it little, but the chip's own drop adds to it.

Antennas
--------

The LEF abstract carries no antenna values, so the chip's router can't judge
the nets that cross the block's edge from it. Inside the block, each input
pin's net has an antenna diode (sg13g2_antennanp) beside its first gate, so a
chip wire joined to an input can't charge a gate of the block. The gates that
the block's outputs drive at the chip are the chip's to protect.

Fill
----

The rows are filled with filler cells, and the block carries no metal or
active fill. Sign-off did not check density, so the density rules are left
to the chip's fill step, run on the merged layout.

Views
-----

``make views`` writes, under build/dseq/views/: the GDS, the LEF abstract,
Liberty timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, the netlist, SPEF at each corner, and the SDC. Each Liberty model is
written in a session with only its own corner loaded.

Test
----

Eight scan chains run from scan_in[i] to scan_out[i] on clk, with one lockup
latch where a chain passes from axi_clk to clk. Shift runs at 25 MHz (40 ns)
with scan_mode = 1 and scan_en = 1. The SRAMs are not on the chains, and
their BIST ports are tied off inside.
