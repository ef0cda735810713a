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
trees against each other inside, and paths between the two clocks are timed
as synchronous paths inside the block. No path leaves the block between
them.

The port budgets count from the mean clock arrival at the block's registers,
so the chip's tree must clock the neighbours' registers at that mean
arrival, within the chip's own skew: the channelizer's and the FEC's at
clk's mean, the AXI master's at axi_clk's mean. Clocked at the pins instead,
they would see the edge about 2.09 ns earlier at the slow corner than the
budgets assume. Insertion
delay inside the block is held to at most 3.0 ns on every sink at every
corner, the FEC's budget for it.

The figures below are the arrival of the rising edge after the source edge,
with sg13g2_buf_4 driving each clock pin, on the routed and filled layout of
run 19 (``make insertion-delay``). The port registers of a group are those
that its inputs reach and those that reach its outputs.

========  ========  ==========  ==========  =========  ==========
corner    clock     registers   least (ns)  mean (ns)  most (ns)
========  ========  ==========  ==========  =========  ==========
slow      clk       all         0.922       2.088      2.270
slow      axi_clk   all         2.075       2.082      2.087
slow      clk       smp ports   2.068       2.230      2.267
slow      clk       fec ports   2.086       2.094      2.101
slow      axi_clk   s_axi       2.075       2.082      2.087
typical   clk       all         0.606       1.355      1.455
typical   axi_clk   all         1.321       1.330      1.336
typical   clk       smp ports   1.306       1.424      1.454
typical   clk       fec ports   1.355       1.358      1.361
typical   axi_clk   s_axi       1.324       1.330      1.336
fast      clk       all         0.425       0.940      1.029
fast      axi_clk   all         0.909       0.920      0.929
fast      clk       smp ports   0.891       0.974      0.997
fast      clk       fec ports   0.942       0.947      0.949
fast      axi_clk   s_axi       0.916       0.921      0.929
========  ========  ==========  ==========  =========  ==========

The least arrival over all registers counts the clock gates' own clock pins
among the sinks.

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
and gives 0.074% on VDD and 0.076% on VSS with the workload's power of
213.9 mW at the typical corner (run 19). Most of the drop lies in the grid below TopMetal1, so a sparser chip
grid changes it little, but the chip's own drop adds to it.

Antennas
--------

Every signal pin of the LEF abstract carries antenna data taken from the
routed layout, written as the kit's cell LEF writes it (ANTENNAMODEL OXIDE1,
LEF 5.8). The gate and diffusion areas are given on the pin's own layer.

=========================  ===============================================
LEF statement              value
=========================  ===============================================
ANTENNAGATEAREA            sum of the gate areas of every cell input on
                           the pin's net
ANTENNADIFFAREA            sum of the diffusion areas on the net: the
                           antenna diode of an input, the driving cell's
                           output of an output
ANTENNAPARTIALMETALAREA    area of the net's routed metal inside the
                           block, one statement a layer
=========================  ===============================================

Each input pin's net has an antenna diode (sg13g2_antennanp) beside its
first gate, so its diffusion area is the diode's. The 14 input bits that no
register reads (dseq interface, section Registers) reach no cell and carry
no antenna data. The gates that the block's outputs drive at the chip are
the chip's to protect.

``make antenna-check``, which ``make signoff`` runs, computes the gate and
diffusion areas of every signal pin again from the layout's DEF and the kit's
cell LEF, and compares them with the LEF within 0.0001 um2. It fails on a
missing or extra pin, a wrong direction, and a gate area without its antenna
model, and ``make faults`` shows it failing on a LEF with one pin removed and
on one with a wrong gate area. The metal areas are not computed again. The
check only requires them on every pin whose net reaches a cell.

Inside the block, both releases' filled GDS were read with a stricter
reading of the kit's antenna rules, in which a gate counts as protected only
by diffusion that is joined to it at or below each layer, so that a driver
reached only over a higher metal does not protect it: no marker on either
(runs 33 and 34; runs, Antenna probe). This probe is not part of
sign-off or of ``make signoff``. The chip's own antenna run judges the nets
that cross the block's edge.

Fill
----

The block is delivered filled. The rows are closed with the kit's filler
cells, which carry Activ and GatPoly, and the metal fill stage after the ECO
adds fill shapes on Metal1 to TopMetal1. The fill is held in the database and
written to the DEF, so the flow's parasitics and the hand-off timing models
include it, and the GDS carries it in the top cell on the kit's fill datatype
(22). TopMetal2 carries no fill and is the chip's to route and fill over the
block. The chip's fill step must add nothing inside the block's outline on
Metal1 to TopMetal1, because the block meets the density rules of those
layers on its own and fill added later would change parasitics that the
block was timed with. The global TopMetal2 density (at least 25%) can only be
met by the chip.

Sign-off judges the fill with the kit's density deck in a configuration of
its own (dseq_density), which make signoff runs with only the drc check.
The release configuration leaves the deck out, because the deck also holds
the chip's global TopMetal2 rule (TM2.c), which the block cannot meet and
which stands in signoff/pending under dseq_density as the chip's rule. Any
other density marker fails that run. In runs 19 and 21 the release
configuration still asked for the deck and failed on TM2.c alone (dseq
design review, row L5). In run 22 the density run found TM2.c alone.

The flow's extraction takes each fill shape as grounded metal. With the fill
it reads the worst setup slack at the slow corner as +0.157 ns, against
+0.154 ns without it, and the worst hold at the fast corner as +0.111 ns, the
same as without it (run 19). Sign-off's extraction does not see the fill, so the
sign-off slack figures are those of the layout without it.

The fill shapes follow the kit's layout rules (SG13G2 Layout Rules, sections
5.18 Metal(n=1-5):filler and 5.23 TopMetal1:filler), which allow 1 to 5 um
wide shapes spaced 0.42 um from fill and from metal on Metal1 to Metal5, and
5 to 10 um wide shapes spaced 3 um on TopMetal1. The project keeps wider
spaces where the density allows:

==============  ====================  =============  ==================
layer           shapes (um)           space to fill  space to other metal
==============  ====================  =============  ==================
Metal1          5 x 5 down to 1 x 1   0.45           0.8
Metal2, Metal3  5 x 5 down to 1 x 1   0.42           0.42
Metal4          5 x 5 down to 1 x 1   0.45           0.8
Metal5          5 x 5 down to 1 x 1   0.45           0.45
TopMetal1       10 x 10 and 5 x 5     3.0            3.0
==============  ====================  =============  ==================

The spacing keeps the fill off the wires, the supply straps and the SRAM
obstructions, so no fill lies on Metal1 to Metal4 over an SRAM. Fill also
stays 2 um inside the die edge and 5 um from every signal pin, so the chip's
wires reach the pins as before. Beside the nets of the paths that had less
than 0.25 ns of setup slack before the fill, no fill lies within 1.5 um on the
net's layer or on the layers next to it.

The densities below were measured by ``make density-report`` (KLayout) on
the GDS of run 19 over the whole die (4.55 mm2) and over 800 x 800 um windows
at 400 um steps. On run 11 the same measurement agreed with sign-off's
density deck to two decimals, and in runs 14, 19 and 22 the deck passed
every density rule but TopMetal2's global one. Run 22's layout is run 19's
(the same final DEF).
The limits are the kit's global ones and those for any 800 x 800 um window
(same document, sections 5.6, 5.9, 5.16, 5.17, 5.18 and 5.22). Activ and
GatPoly come from the filler cells alone. Metal2 stands 1.5 points above its
global minimum.

==========  ==========  ============  ============  =============
layer       die (%)     global limit  windows (%)   window limit
==========  ==========  ============  ============  =============
Activ       36.0        35 to 55      34.3 to 38.4  25 to 65
GatPoly     21.2        15 or more    19.1 to 22.3
Metal1      38.9        35 to 60      36.9 to 40.3  25 to 75
Metal2      36.5        35 to 60      29.7 to 41.2  25 to 75
Metal3      37.4        35 to 60      29.9 to 41.4  25 to 75
Metal4      37.3        35 to 60      28.9 to 42.4  25 to 75
Metal5      48.3        35 to 60      30.3 to 57.2  25 to 75
TopMetal1   54.8        25 to 70      52.5 to 55.8
TopMetal2   0           the chip's
==========  ==========  ============  ============  =============

Views
-----

``make views`` writes the hand-off views from the signed-off database into
build/dseq/views/14_metal_fill/ and reads each one back once with the tool that an
integrator reads it with. A read-back fails on any error or warning, with
two exceptions. The reset ports have no input delay and are bounded by
set_max_delay, so STA lists the registers that they reach directly as
unconstrained endpoints: the first stages of the four clocked reset
synchronizers, and in shift mode also the AXI slave's live flop. The window
SRAMs keep 48-bit sample pairs in 64-bit words, so read data bits 48 to 63
drive no load and have no parasitics.
``make faults`` shows the LEF read-back failing on a pin moved in the LEF, and
the GDS read-back failing on a LEF of the wrong size.

======================  ======================  ===========================================
view                    file                    read back
======================  ======================  ===========================================
layout                  dseq.gds                KLayout: dseq is the only top cell, every
                                                placed cell has a layout, and the bounding
                                                box is the LEF's size
abstract                dseq.lef                OpenROAD read_lef with the kit's LEF, and
                                                read_def of the layout: the size is the die,
                                                and every port has a pin of the same
                                                direction, use and shapes
timing models           dseq_slow.lib,          OpenSTA: linked in a top with the block's
                        dseq_fast.lib           ports and clocked, with paths reported into
                                                and out of the model
netlist                 dseq.v                  OpenSTA link_design, with the SPEF and SDC
netlist with supplies   dseq_physical.v         OpenROAD link_design with the kit's LEF:
                                                the layout's instance count, and VDD and
                                                VSS on every instance
parasitics              dseq_slow.spef,         OpenSTA with dseq.v: every driver annotated
                        dseq_fast.spef
constraints             dseq_func.sdc,          OpenSTA: func with the slow SPEF, shift
                        dseq_shift.sdc          with the fast SPEF
======================  ======================  ===========================================

The GDS is the one that ``make gds`` writes. The netlist leaves out the
filler and decap cells and keeps the antenna diodes, whose pins the SPEF
reaches. The SPEF are the routed parasitics read as sign-off reads them: the
extraction takes the via resistance of the technology LEF, and the slow and
fast copies scale the wire capacitance by 1.12 and 0.88. The SDC are written
back from the constraints of each mode, with the port budgets referred to
register clock pins.

Each Liberty model is written in a session with only its own corner and its
SPEF loaded, because with two corners loaded the fast model takes the slow
clock-to-output. It is timed from the functional constraints without
set_driving_cell, because the model would otherwise count the clock port's
driver into every arc.

The LEF and the two Liberty models of the release are committed in views/.
``make views-commit`` copies them there from the build, and sign-off fails
when the committed copies differ from the ones just built. The GDS, the
netlists, the SPEF and the SDC are not committed.

Integration timing
------------------

``make integration-check`` times the macro from its views alone, as the chip
will see it. A small top links the LEF abstract and the Liberty model of one
corner with stand-ins of the three neighbours, built from the kit's standard
cells, and is timed in one session a corner with the uncertainty and derates
of the specification. The same session compares the model at every port with
the flat reading of the routed layout.

=============  ======  ==============================================  ========
neighbour      edge    stand-in                                        budget
=============  ======  ==============================================  ========
channelizer    west    launch registers on smp_valid, smp_chan and     3.0 ns
                       smp_data, a capture register on smp_ready
FEC            east    a launch register on fec_ready, capture         4.33 ns
                       registers on the symbol outputs
AXI master     north   launch registers on the s_axi inputs, capture   6.7 ns
                       registers on the outputs, on axi_clk
=============  ======  ==============================================  ========

Each launch register has no clock-to-output delay and drives its pin through
sg13g2_buf_4, whose delay is set with set_assigned_delay to the budget for
setup and to 0 for hold (the minimum input delay of the constraints). Each
capture register has its setup and hold set to 0 with set_assigned_check and
takes the data through a buffer set the same way, and the output net carries
20 fF. The stand-ins are not derated, so the budgets are exact. clk and
axi_clk come from one clock port, axi_clk through a divide-by-two register
with no delay, and both are propagated with the top's wires ideal. The macro
is not placed. The LEF is read for its pins, and the check fails unless every
signal pin belongs to exactly one port group, in the group's direction and on
its edge. Note that the model carries the derates in its setup and hold arcs
but not in its clock-to-output arcs, so the top derates the macro's delay
arcs and leaves its check arcs alone. With ideal clocks the timer would take
the model's clock tree path out of every arc.

The flat reading takes the routed DEF, the routed SPEF of the corner and the
functional constraints. For each port it gives the required time of the
worst path from an input and the arrival at an output, for setup and for
hold, counted from the clock at its own port. The top gives the same figures
at the macro pin, counted from the clock at the macro's clock pin. The check
fails where the two differ by more than 0.1 ns in any of the four figures at
either corner, where one side has a path that the other lacks, on setup
slack below 0 at the slow corner, and on hold slack below 0 at the fast
corner. The reset and test ports are not timed, and the fourteen unread AXI
inputs have no path on either side.

The neighbours' registers are clocked at the mean arrival of the macro's
registers, as the chip must clock them (section Clocks). The check takes
that arrival for each clock and corner from the insertion delay check of the
same layout, and gives the macro's clock pins the transition that the flat
reading has at its clock ports, since the model's clock-to-output grows with
it. ``INTEGRATION_CLOCK=pins`` clocks the neighbours at the macro's pins
instead, a reading under which the budgets can't hold.

The figures below come from the views and the routed and filled layout of
run 19. Slack is the worst of the group in ns, setup at the slow corner and
hold at the fast corner, and the difference is the largest by which the
model is more optimistic than the flat reading, over setup and hold at
either corner.

==========================================================  ========  ========  ==========
ports                                                       setup     hold      difference
==========================================================  ========  ========  ==========
smp_valid, smp_chan, smp_data                               +0.287    +0.272    0.085
smp_ready                                                   +0.961    +0.558    0.086
fec_ready                                                   +0.233    +0.272    0.022
fec_valid, fec_soft_i, fec_soft_q, fec_decision, fec_chan   +1.253    +0.128    0.056
s_axi inputs                                                +4.407    +0.232    0.046
s_axi outputs                                               +4.547    +0.063    0.077
==========================================================  ========  ========  ==========

Every group passes. The model is more optimistic than the flat reading by at
most 0.086 ns at the slow corner (smp_ready setup) and 0.029 ns at the fast
corner (smp inputs setup), against the check's bound of 0.1 ns.

``make faults`` runs the check on views whose fec_ready setup arc is 0.5 ns
longer in both models. The check fails on it at fec_ready, with -0.267 ns of
setup slack at the slow corner and a difference from the flat reading of
0.478 ns (slow) and 0.492 ns (fast), in the faults run on run 19's layout.

The check does not model the chip's clock tree, so the skew between a
neighbour and the macro is exactly the chosen reading, and it does not time
the chip's wires, the reset and test ports, or the shift mode.

Not signed off
--------------

* TopMetal2's global density (at least 25%) is the chip's to meet. The
  block's own density run finds it alone, and it stands in the pending list
  as the chip's rule (section Fill).
* Sign-off's extraction does not see the metal fill, so its slack figures
  describe the layout without fill. The flow's extraction counts the fill,
  and the hand-off timing models and SPEF include it.
* The kit's extra DRC rules are left out of the release runs. They were
  run to the end on each release's filled GDS, alone on the machine (runs
  31 and 32: 862 rules, no marker).
* The static drop rests on the assumed chip grid of section Power.
* LVS takes the SRAMs as black boxes, compared at their pins.

Test
----

Eight scan chains run from scan_in[i] to scan_out[i] on clk, with one lockup
latch where a chain passes from axi_clk to clk. Shift runs at 25 MHz (40 ns)
with scan_mode = 1 and scan_en = 1. The SRAMs are not on the chains, and
their BIST ports are tied off inside.

Release 1.1
-----------

Release 1.1 changes CHAN_CFG's reset value to the constant-modulus
acquisition setting (dseq specification, section Acquisition; dseq interface
description, register table), by an ECO on release 1.0's final database. It
is signed off: ``make release-1.1`` from a clean checkout gave SIGNOFF PASS
with the release bars (run 30), and again at 5b8281c and 45a3561, where
release 1.1's source changes are patches applied to a copy of release 1.0's
sources, on the build in which ``make release`` signed off release 1.0 again
(runs 38 and 41, and runs 42 and 43; README, Release 1.1). For the chip:

* Ports, pins, pin order, outline, clock tree and the placement of every
  release 1.0 cell are unchanged; 148 cells are added and 119 removed in the
  north of the spine (sign-off's frozen check, run 30).
* The LEF (views/release-1.1/) differs from release 1.0's only in the
  antenna data of scan_mode, whose net now also reaches the ECO's reset
  multiplexer at the north edge of the spine. rst_n's new branch starts
  behind its port buffer, so its pin data is release 1.0's. The chip's
  antenna check reads the new values.
* The slow and fast Liberty models are renewed in views/release-1.1/, each
  written in a session of its own. Sign-off's setup and hold slack are those
  of release 1.0 (+0.234 ns and +0.110 ns); recovery inside the block falls
  from +4.023 ns to +3.756 ns at the slow corner, and the neighbours' budgets
  hold from the views alone (worst setup +0.233 ns at fec_ready, hold
  +0.061 ns at the s_axi outputs, against +0.063 ns in release 1.0).
* Software that relied on release 1.0's reset value of CHAN_CFG sees the new
  value on reads after reset.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function, from its own
synthesis to GDS, with clock gates on the registers that hold a value for
several cycles and a clock tree of smaller cells, so that the block draws
less power on the workload (190.4 mW against 213.9 mW, run 56; dseq
specification, section Power). Its views are in views/release-1.2/. For the
chip:

* Outline, pins, pin order and layers are release 1.1's: the pins of its LEF
  and of its routed DEF equal those of release 1.1's LEF in name, direction,
  layer, position and size (``make pins-1.2``). The antenna data of the pins
  follow the new routing and are renewed in the LEF.
* The AXI slave answers every request one axi_clk cycle later than release
  1.1's, takes nothing that its port refused at the axi_clk edge after a
  fall of axi_rst_n, returns STATUS and DROPS as they stood one clk cycle
  before the read is served, and after the restart that follows a core
  reset, its readies rise up to one axi_clk cycle later (dseq interface,
  section Resets). A master that follows the AXI handshake needs no change.
  Apart from these, function and port behaviour are release 1.1's in every
  cycle of every run of release 1.1's bench (``make port-trace-1.2``,
  against release 1.1's RTL with the two patches that make these changes).
  The registers keep their reset values and the scan chains stay eight, of
  balanced length, stitched by location.
* The mean arrival over the registers is 2.131 ns for clk and for axi_clk at
  the slow corner, 1.390 and 1.325 ns at the typical corner and 0.967 and
  0.890 ns at the fast corner, within 45 ps of release 1.1's at each corner
  (``make insertion-delay-1.2``, run 56). Insertion delay stays within 3.0
  ns on every sink (at most 2.318 ns at the slow corner).
* In a chip built for release 1.1, with the channelizer, the FEC and the AXI
  master clocked at release 1.1's mean arrivals, release 1.2's views meet
  every neighbour's budget: worst setup +0.675 ns at fec_ready at the slow
  corner, worst hold +0.042 ns at s_axi_rdata[1] at the fast corner (the
  integration check's timing step on run 56's views, with those arrivals
  given by hand). With the neighbours at release 1.2's own means, as
  ``make own-checks-1.2`` runs it, the worst are +0.646 ns setup at
  fec_ready and +0.074 ns hold at s_axi_rdata[1].
* The Liberty models are within 0.082 ns of flat timing on every port
  group (slow corner, s_axi_rdata[29]), inside the project's 0.10 ns limit.
