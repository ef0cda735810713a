dseq specification
==================

dseq is the blind equalizer and carrier-recovery block of a DOCSIS 3.0
downstream receiver. It serves up to eight bonded channels, each 64-QAM at
5.056941 Msym/s or 256-QAM at 5.360537 Msym/s, in one pipeline shared in a
fixed round robin. Samples arrive from the channelizer on the west edge at two
samples per symbol, equalized soft symbols and hard decisions leave for the
Annex B FEC on the east edge, and the registers are reached over AXI4-Lite on
the north edge. The block is one hard macro in IHP SG13G2, closed at 150 MHz
with twelve RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs.

The ports and registers, and everything that can be observed at them, are
given in the interface description (dseq interface, all sections). This
document gives the algorithm, its number formats, the schedule and the
physical plan.

Algorithm
---------

Each channel runs the same algorithm on its own state. Symbol n of channel c
is computed from sample pair n of that channel and from the state left by
symbol n-1 of the same channel. Slots of other channels and bubbles in
between have no effect on it.

Window
~~~~~~

A sample pair carries two complex samples. Bits 23:0 hold the earlier sample
(A) and bits 47:24 the later one (B). In each sample, bits 11:0 are I and
bits 23:12 are Q, both signed 12-bit with the binary point after the sign
(one unit is 2^-11).

The window of symbol n holds the last 16 samples of the channel, newest first:

=========  ======================
index k    sample
=========  ======================
2j         B of pair n-j (j = 0 to 7)
2j+1       A of pair n-j (j = 0 to 7)
=========  ======================

x_k(n) is the sample at index k. The update of symbol n also needs the window
of symbol n-1, x_k(n-1), which equals x_(k+2)(n) for k up to 13. For k = 14
and 15 it is pair n-8, which the block keeps per channel for that purpose.
Samples from before the channel's last restart read as zero.

Sections
~~~~~~~~

The feedforward section has 16 complex taps w_0 to w_15, applied to x_0 to
x_15. The feedback section has 8 complex taps b_0 to b_7, applied to the
decision history dh_k(n) = d_eq(n-1-k), k = 0 to 7, where d_eq is the
decision rotated into the equalizer frame (below). History from before the
restart reads as zero.

Taps are signed 16-bit with two integer bits (one unit is 2^-14, so 1.0 is
16384). After a restart, w_7 is 1.0 + 0j and every other tap is zero. Tap 7
is sample A of pair n-3, so a channel whose symbol peak falls on sample A has
a delay of three symbols through the equalizer.

Configuration
~~~~~~~~~~~~~

Each channel has its own configuration register (CHAN_CFG). The block takes a
snapshot of it when it issues the channel's slot, and the whole symbol uses
that snapshot. A symbol therefore uses the configuration that was in the
register when its slot was issued. The fields are:

========  ==================================================================
name      meaning
========  ==================================================================
mode      0: constant modulus (CM); 1: decision directed (DD)
qam       0: 64-QAM; 1: 256-QAM
mu_ff     feedforward step as a right shift, 6 to 15 (step 2^-mu_ff)
mu_fb     feedback step as a right shift, 6 to 15
kp        carrier loop proportional gain as a right shift, 0 to 31
ki        carrier loop integral gain as a right shift, 0 to 31
========  ==================================================================

mode(n), qam(n) and so on denote the snapshot of symbol n.

Tap update
~~~~~~~~~~

The taps used by symbol n are computed first, from the error e(n-1) of the
previous symbol and the configuration snapshot stored with it:

* w_k(n) = sat16(w_k(n-1) + rhaz(e(n-1) * conj(x_k(n-1)), 9 + mu_ff(n-1)))
* if mode(n) = CM: b_k(n) = 0
* if mode(n) = DD and mode(n-1) = DD:
  b_k(n) = sat16(b_k(n-1) + rhaz(e(n-1) * conj(dh_k(n-1)), 9 + mu_fb(n-1)))
* if mode(n) = DD and mode(n-1) = CM: b_k(n) = b_k(n-1)

The first symbol after a restart has e(n-1) = 0, so its taps are the initial
ones. A channel that returns from DD to CM mode without a restart has its
feedback taps forced to zero from its first CM symbol on.

The complex product p = e * conj(x) is formed at full precision:
p_re = e_re*x_re + e_im*x_im and p_im = e_im*x_re - e_re*x_im, each product
16 by 12 bits. e has one unit of 2^-12 and x of 2^-11, so p has one unit of
2^-23 and the shift 9 + mu brings it to the tap unit 2^-14 times 2^-mu.
rhaz(p, s) rounds half away from zero: (abs(p) + 2^(s-1)) >> s with the sign
of p. sat16 saturates to -32768 .. 32767. Real and imaginary parts are
handled alike and apart.

Filter and equalizer output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tap product is a full-precision complex product of a 16-bit tap and a
12-bit operand: re = t_re*v_re - t_im*v_im and im = t_re*v_im + t_im*v_re
(29 bits, one unit 2^-25). The 24 products of a symbol (16 feedforward on the
window, 8 feedback on the history) are added in 32-bit two's complement that
wraps modulo 2^32, so the order of additions does not matter. The sum s,
read as a signed 32-bit value, gives the equalizer output

  y = sat16(rtz(s, 13))

where rtz(s, 13) is s / 2^13 rounded toward zero (computed on the integer
value, so -2^31 gives -2^18). y has one unit of 2^-12.

Carrier phase and rotations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a 24-bit phase theta (one unit is 2^-24 of a turn) and a
24-bit frequency register f. The table index is p = theta[23:14], and

  C = floor(2047 * cos(2*pi*p/1024) + 0.5),
  S = floor(2047 * sin(2*pi*p/1024) + 0.5),

evaluated in IEEE double precision, each a signed 12-bit value (one unit
2^-11).

The rotations use round-half-up shifts, rhu(v, s) = (v + 2^(s-1)) >> s with
an arithmetic shift:

* derotation: z_re = sat16(rhu(y_re*C + y_im*S, 11)),
  z_im = sat16(rhu(y_im*C - y_re*S, 11)). z has one unit of 2^-12.
* error back into the equalizer frame: e_re = sat16(rhu(u_re*C - u_im*S, 11)),
  e_im = sat16(rhu(u_re*S + u_im*C, 11)), where u is the decision error.
* decision into the equalizer frame: d_eq_re = sat12(rhu(d_re*C - d_im*S, 12)),
  d_eq_im = sat12(rhu(d_re*S + d_im*C, 12)). d_eq has one unit of 2^-11,
  the same format as a sample.

Slicer
~~~~~~

For 64-QAM, q = floor(z / 512) clamped to -4 .. 3 and d = 512*q + 256. For
256-QAM, q = floor(z / 256) clamped to -8 .. 7 and d = 256*q + 128. This is
done for the real and imaginary parts apart. The decision index is q + 4
(64-QAM) or q + 8 (256-QAM), and the decision byte is {index_re[3:0],
index_im[3:0]}. At these scales 64-QAM symbols lie at odd multiples of 1/16
and 256-QAM symbols at odd multiples of 1/32.

Errors
~~~~~~

The decision-directed error is u = sat16(d - z) in the derotated frame,
rotated back into the equalizer frame as above.

The constant-modulus error is formed on y, so it needs no rotation:

* m = (y_re^2 + y_im^2) >> 8 (one unit 2^-16)
* g = R2 - m, with R2 = 14848 for 64-QAM and 15181 for 256-QAM
* e_re = sat16(rhu(y_re * g, 16)), e_im = sat16(rhu(y_im * g, 16))

R2 is E|a|^4 / E|a|^2 of the constellation at the slicer's scale, in units
of 2^-16 (58/256 and 237.2/1024).

The stored error e(n) is the constant-modulus error if mode(n) = CM and the
rotated decision-directed error if mode(n) = DD. It is stored with mode(n),
mu_ff(n) and mu_fb(n) for the update of symbol n+1.

Carrier loop
~~~~~~~~~~~~

The phase detector is pd = z_im*d_re - z_re*d_im, kept at full width. In
every symbol, in either mode:

* f(n+1) = f(n) + (pd >> ki(n))
* theta(n+1) = theta(n) + f(n+1) + (pd >> kp(n))

with arithmetic shifts and every sum modulo 2^24. A restart sets both to
zero. The loop runs during constant-modulus acquisition too, because a loop
that starts only at the switch to decision-directed mode can settle about 10
degrees off together with the taps on 256-QAM. Note that the shift rounds pd
down, which biases f by about half a unit per symbol, so ki above 13 drives f
away from the offset instead of toward it.

The decision history takes d_eq(n) in both modes.

Outputs
~~~~~~~

Symbol n of channel c leaves with soft I = z_re, soft Q = z_im, the decision
byte, and tag c. Each channel's symbols leave in order, one for each sample
pair that the channel took.

Restart
~~~~~~~

A restart of channel c sets every tap to its initial value, clears the
window, the kept pair, the stored error, the decision history, theta and f,
and sets the stored mode to CM. The next symbol of the channel is symbol 0.
Releasing the core reset restarts every channel, and enabling a channel
restarts it. A restart uses one slot of the channel, takes no sample and
sends no symbol.

Acquisition
~~~~~~~~~~~

A channel acquires blind, first in CM mode and then in DD mode. CHAN_CFG
resets to the acquisition setting for 64-QAM: mode CM, mu_ff 6, mu_fb 7,
kp 3 and ki 12 (32'h0C03_0760, dseq interface, section Registers), from
release 1.1 on. Release 1.0 resets it to mu_ff 10, mu_fb 12, kp 4 and ki 12
(32'h0C04_0CA0), from which a channel switched to DD mode by the mode bit
alone does not acquire; that is release 1.0's known fault. The same steps and
gains serve both modes. The sequence is:

1. The channel is enabled. A 64-QAM channel needs no CHAN_CFG write before
   this. A 256-QAM channel is first written with the same setting and qam
   set (32'h0C03_0762).
2. The channel runs in CM mode for 1000 symbols (64-QAM) or 2000 symbols
   (256-QAM).
3. One CHAN_CFG write sets the mode bit and leaves every other field as it
   was (32'h0C03_0761, or 32'h0C03_0763 for 256-QAM).

A channel has acquired when, over the last 500 symbols of a run in DD mode,
the mean of abs(u)^2 is below 6400 (64-QAM) or 1600 (256-QAM), in units of
2^-24, and every decision equals the symbol sent three symbols before it, up
to a quarter turn. The limits put half the decision distance at 4.5 standard
deviations per axis.

The reference model's test channel has a raised-cosine pulse with roll-off
0.18 (64-QAM) or 0.12 (256-QAM) at unit gain, with symbol n peaking on sample
A of pair n. Echoes of 0.06-0.04j, 0.20+0.10j, -0.10+0.06j and 0.05-0.03j lie
at -1, 1, 2 and 4 half symbols. The carrier offset is 2e-4 of the symbol rate
and the SNR 40 dB. The DD run is 1500 symbols (64-QAM) or 2000 (256-QAM), of
which the last 500 are measured. On this channel the sequence acquires
64-QAM on every draw of data and noise tried and 256-QAM on all but about 1
in 200. Over seeds 1 to 1300 of the model's channel generator, 64-QAM
acquired on all 1300, and 256-QAM missed on 6 (seeds 13, 257, 673, 715, 939
and 1137), ending with a mean abs(u)^2 of 2,800 to 11,700 (``make
acquisition-sweep``, run 54). The reference model's own acquisition run
writes mu_ff 7 together with the mode bit, where release 1.1's copy of the
model runs the sequence above. With that DD step 256-QAM missed on 4 of the
1300 (seeds 673, 715, 1156 and 1299) and 64-QAM on none. The block is
bit-exact against the model, so it misses on the same draws. The testbench
checks the 64-QAM sequence on the block and makes the switch as software
does, by reading CHAN_CFG and writing the value back with the mode bit set.

Schedule
--------

The parameter LANES sets the number of tap lanes. The release is built at
LANES = 8. LANES = 4 is a derivative that must elaborate and pass a short RTL
run. Any other value stops the elaboration, because only 4 and 8 let every
group of taps hold taps of one section, and the twelve SRAMs fit only 8.

A round is 24 clk cycles. Channel c (c below LANES) owns the slot of cycles
(24/LANES)c to (24/LANES)c + 24/LANES - 1 of every round. In each cycle of its
slot a lane handles one tap:

=======  ==============================  ===============================
cycle    LANES = 8, lane l               LANES = 4, lane l
=======  ==============================  ===============================
0        feedforward tap l + 8           feedforward tap l + 12
1        feedforward tap l               feedforward tap l + 8
2        feedback tap l                  feedforward tap l + 4
3                                        feedforward tap l
4                                        feedback tap l + 4
5                                        feedback tap l
=======  ==============================  ===============================

Issue control decides each slot once, a cycle ahead of the window write: the
slot carries a symbol if the channel is enabled, its FIFO holds a pair and an
output credit is free, and it carries a restart if one is pending. Otherwise
it is a bubble. The decision and a snapshot of the channel's configuration
travel with the slot, so nothing later can change it. A bubble changes no
state.

At LANES = 8 the block delivers one symbol every 3 cycles, 50 Msym/s at
150 MHz, against the 42.9 Msym/s of eight 256-QAM channels (8 x 5.360537).
Each channel gets 6.25 Msym/s against its 5.36.

Output credits
~~~~~~~~~~~~~~

The output path holds 18 symbols: a 16-entry FIFO and the two-entry output
stage. Issue control starts with 18 credits, takes one for each symbol slot
and gets one back, through a register, for each symbol taken at the FEC port.
fec_ready therefore reaches only the output stage, and the pipeline never
stalls.

Pipeline and loop budget
~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from the slot's issue cycle. Group g (0 to 24/LANES - 1) runs
g cycles behind group 0. At LANES = 4 every stage from the accumulation on
is three cycles later.

======  ==============================================================
cycle   stage
======  ==============================================================
0       slot decision and configuration snapshot, FIFO pop
1       window write of the new pair
2, 3    window reads of pairs 4 to 7, then 0 to 3
4, 5    rotation and masking into the spine registers, kept pair
4+g     error store read into the spine register
5+g     operand select at the tile edge
7+g     lane registers, tap read, update product (first stage)
8+g     update product (second stage)
9+g     updated tap, rounded and saturated
10+g    tap write-back, filter product (first stage)
11+g    filter product (second stage)
12+g    accumulation
15      tile sum
16      transport to the spine
17      sum of the four tiles
18      rounding toward zero and saturation to y, table lookup
19, 20  derotation to z, constant-modulus squares
21      slicer, d - z, decision byte, constant-modulus gap
22      symbol to the output FIFO, error rotations, phase detector
23      error store and decision history written
24      phase and frequency written
======  ==============================================================

The error of a symbol is written at cycle 23 and read for the channel's next
slot at cycle 24 + 4, so it reaches the lanes' update stage 20 cycles after
that stage used the previous error. LANES = 4 takes 23 cycles, within the
24-cycle round. The phase written at cycle 24 is read at the next slot's
cycle 18. An assertion at the error store checks in simulation that every
slot reads the error of its channel's previous symbol.

The latency from the FIFO pop to the output FIFO is 22 cycles at LANES = 8
and 25 at LANES = 4.

Memories
--------

Every SRAM is RM_IHPSG13_1P_64x64_c2_bm_bist (784.48 by 64.36 um), behind
the wrapper dseq_sram_64x64, which ties the BIST inputs off and A_DLY to 1.
Its read data reaches the output up to 5.22 ns after the clock at the slow
corner, so the data goes straight into flops, and its inputs come straight
from flops.

=====================================  =====  =========================================
instance                               count  contents
=====================================  =====  =========================================
u_core.u_win_mem_0 to 3                4      window pairs, pair m in SRAM m mod 4, 16 words
u_core.u_tile[k].u_tap_mem_even        4      taps of lanes 2k and 2k+1, even channels
u_core.u_tile[k].u_tap_mem_odd         4      the same for odd channels
=====================================  =====  =========================================

A tap word holds two complex taps of 32 bits, lane 2k in bits 31:0. A bank is
read in its own parity's slots and written back 24/LANES cycles after each
read, in a slot of the other parity, so a read and a write never meet. The
wrapper asserts this in simulation.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, sized for 62%
starting utilization. Starting utilization is the area of the cells that
enter placement, counted as scan flops and with one tie cell for each tied
pin, plus the SRAMs, over the core area. The floorplan stage computes it from
the synthesized netlist. The outline was frozen with the RTL (section RTL
freeze) from the synthesis of the frozen RTL:

========================  ===============
quantity                  value
========================  ===============
cells after synthesis     125,899
standard-cell area        2,157,844 um2
SRAM area (12 x 50,489)   605,870 um2
core area at 62%          4,457,000 um2
core                      2497.92 x 1784.16 um (5204 sites, 472 rows)
die                       2518.08 x 1806.84 um
starting utilization      62.01%
========================  ===============

The standard-cell area is 44% above the plan's estimate of 1.5 mm2, so the
core is 15% wider and taller than the plan's 2180 by 1560 um. The cell count
stays under the plan's 140,000-cell trigger for a hardened tile, so the block
is signed off flat.

Every transfer between units runs east and west, so the SRAMs stand in two
columns, one SRAM wide (784.48 um), flush with the west and east core edges,
with the spine between them. From south to north a column holds the tap pair
of its south tile, the two window SRAMs around the window channel, and the tap
pair of its north tile. Orientation R0 puts an SRAM's pins on its south edge
and MX on its north edge, so each tap SRAM faces its tile and each window SRAM
faces the channel, and the backs of each pair meet with a 4 um gap. The pins
keep 10 um of placement clear in front of them.

Tile k (lanes 2k and 2k+1, with the flops and ties of its two tap SRAMs) is a
placement region between its two tap SRAMs, found by instance name
(u_core.u_tile[k]). A tile is as tall as its cells need at the mean density of
the free core, and the channel takes the rest of the column. Because the
tiles hold more cells than a column width takes, their regions widen into the
spine, and the spine keeps at least 500 um between them. The spine is 923 um
wide between the columns. The read-data flops of every SRAM are placed just
past its pin keep-out, under the pins, because the 5.2 ns read path leaves
less than 0.5 ns for wire.

Pins are placed by interface on their edges, on Metal3 on the west and east
edges and Metal2 on the north and south edges: the sample port on the west
edge and the FEC port on the east edge, both within the window channel, the
AXI port with axi_clk and axi_rst_n on the north edge over the spine, and clk,
rst_n and the scan ports on the south edge over the spine.

Power grid
~~~~~~~~~~

Metal1 followpins on every row join TopMetal1 straps (6 um wide, 75.6 um
pitch) that run north and south over the whole core and carry the block's
supply pins. Metal5 straps run east and west over every SRAM and cross its
Metal4 supply pins. TopMetal2 is left to the chip. Signals use Metal1 to
Metal5. With the chip's TopMetal2 straps landing on the TopMetal1 straps
every 200 um, the static drop at the workload's 215 mW is under 0.1% on each
rail, against the block's share of 3% (dseq integration notes, section
Power).

Clocks and resets
-----------------

clk (6.666 ns) and axi_clk (13.332 ns) come from one source outside the
block, axi_clk divided by two with its rising edges on rising edges of clk.
Paths between them are timed as synchronous paths of one clk period. The
registers meet in a toggle handshake: a request from the AXI side is served
on the next clk edge and answered on the next axi_clk edge.

rst_n and axi_rst_n are asynchronous inputs, each taken into both clock
domains. Flops that feed the other domain, and the logic that feeds them, are
reset through a synchronizer whose assertion and release are both clocked
(dseq_reset_sync_clocked), so that no reset edge arrives inside their setup
window. All other flops use asynchronous assertion and synchronous release
(dseq_reset_sync). scan_mode bypasses every synchronizer so that the tester
controls the resets. The reset ports are bounded by a maximum delay of one
clk period in functional mode and 8.0 ns in shift mode.

From release 1.2 on, no asynchronous assertion reaches the logic of a flop
that feeds the other domain by any path, through the clear of another flop
included (``make reset-reach-1.2``). The AXI slave's take terms carry the
port's reset gate, so they set only flops that stay in axi_clk, and the
request is launched from those flops one axi_clk cycle later. core_ready
follows a clocked copy of core_busy, and STATUS and DROPS are read from a
copy taken on every clk edge. Releases 1.0 and 1.1 keep two such paths, into
core_ready and response_data[15:0] (``make reset-reach``, ``make
reset-reach-1.1``).

Constraints
~~~~~~~~~~~

=========  ==========================================================
mode       constraints
=========  ==========================================================
func       clk 6.666 ns, axi_clk 13.332 ns, scan_en = 0, scan_mode = 0
shift      clk and axi_clk 40 ns, scan_mode = 1, scan_en timed
=========  ==========================================================

Uncertainty is 0.2 ns for setup and 0.05 ns for hold, and derates are 5%
early and late on cells and nets. Port budgets count from the mean clock
arrival at the registers:

=================  ========  =========  ===========
ports              clock     input      output
=================  ========  =========  ===========
smp_*              clk       3.0 ns     3.0 ns
fec_*              clk       4.33 ns    4.33 ns
s_axi_*            axi_clk   6.7 ns     6.7 ns
scan_* (shift)     clk       8.0 ns     8.0 ns
=================  ========  =========  ===========

Every port is driven by sg13g2_buf_4 and loaded with 20 fF. Inside the block
this leaves 3.47 ns for the sample inputs, 2.14 ns for fec_ready and the
symbol outputs, and 6.43 ns for AXI, before OCV and uncertainty.

Scan
~~~~

Every flop is a scan flop. The chains are stitched by location after global
placement into eight chains of 1977 or 1978 flops, with a lockup latch
(sg13g2_dllrq_1) where a chain passes from axi_clk to clk, and no chain ends
on a synchronizer's first stage. The SRAMs are not on the chains. The clock
gates take scan_en on their test enable.

Power
-----

Power is taken by sign-off on test=workload, which keeps all eight channels
supplied in decision-directed mode at 3.000 cycles per symbol, with the
final netlist and its extracted parasitics at the typical corner (1.2 V,
25 C). Release 1.1 draws 213.9 mW (run 43). Release 1.2 must draw at most
192 mW, 10% less, with the same function, outline, pins and port timing. Its
AXI slave differs from release 1.1's as the dseq interface, section Resets,
lists.

Release 1.1's figure by group of cells (runs, Power of release 1.1 and
release 1.2):

=====================  =======  ==========
group                  cells    mW
=====================  =======  ==========
registers              15,819   92.5
SRAMs                  12       51.9
clock network          4,775    28.1
combinational logic    109,257  28.3
repair buffers         18,421   13.0
clock gates            88       0.2
=====================  =======  ==========

On the workload the taps and the lane products hardly move, so a register
draws mostly its clock pin's energy, 6.5 to 8.5 uW at 150 MHz whether or not
its data changes. Behind a clock gate that is open in a fraction d of the
cycles it draws about 0.7 + d (P - 0.7) uW, where P is its ungated figure.
The SRAMs draw their access energy, every access of the schedule is needed,
and only their data inputs' toggling can be saved. The clock network draws
the switching of about 15,800 clock pins and the leaf wires, which the
library's fanout limit of 8 splits into about 2,000 leaf drivers, and the
internal energy of its cells.

Release 1.2 saves power in four ways:

* Registers that hold one slot's value are loaded only in their stage's
  cycle of a slot that carries a symbol or a restart. The enable of each
  stage is decoded from the slot's flags in the issue chain at the stage's
  cycle, and an assertion checks it against the flags counted in cycles from
  issue. The back end from the tile sum to the error store (1,696
  registers), the error broadcast (416) and the window's pairs are open in
  one cycle of three on the workload, and the tap read registers (512) in
  one of two, in the cycle after a read of their own bank.
* Registers that load only on a condition (the window's read and write
  data, the issue chain, the sample port register, the drop counters and the
  skid entry of the output stage, 1,243 in all) are loaded through a clock
  gate on that condition in place of a multiplexer.
* The branch trees are built from sg13g2_inv_4 and sg13g2_inv_8 at a sink
  slew of 0.18 ns, in place of the libraries' own aim of 84 ps, and the
  clock gates of each zone hang on one driver of that zone's branch, beside
  their registers. The trees behind the gates also take sg13g2_inv_16.
* The holding of the window memories' write data saves their data inputs'
  toggling.

Every gate is the dseq_clock_gate wrapper, whose test enable takes scan_en,
so every gated register shifts with the chains. The estimate below takes
release 1.1's figure of each register and the open fraction of its gate on
the workload (one cycle in three for a stage of a slot, one in two for the
tap read registers). The measured figure is sign-off's, cumulative from
release 1.1's 213.9 mW.

===============================================  ========  ========  ====
change                                           estimate  measured  run
===============================================  ========  ========  ====
back end, error broadcast and tap read gates     -11.6     -14.9     45
enable registers behind gates                    -5.1      -22.4     46
clock tree cells and gates in their zones        -4        -23.1     48
===============================================  ========  ========  ====

The registers alone fell by 16.8 mW against the 16.7 mW estimated. The rest
came from the SRAMs' data inputs (1.3 mW), the enable multiplexers that the
gates replace and the repair buffers on their nets (3.7 mW) and the clock
tree (1.8 mW). The tree's estimate, from the layout tool's power report with
release 1.1's activity, held on release 1.1's netlist, but on release 1.2's
the tree saved only 0.7 mW more than release 1.0's settings (runs 46 and
48), because the trees behind the gates took 2,881 sg13g2_inv_16 (10.5 mW).
With inv_16 barred the tree drew 22.8 mW and the block 186.9 mW (run 47),
at a mean arrival 0.09 ns later still. Release 1.2 draws 190.4 mW (run 56),
1.6 mW inside the target.

The gates move the clock. A gated register arrives about 0.85 ns after its
gate's clock pin at the slow corner. Release 1.2's clock tree stage
therefore drives the gates of the spine and of the west window channel, which
hold most gated registers, straight from the hub, and balances every zone to
the latest one of its first reading without raising that target. The mean
arrival over the registers is then within 45 ps of release 1.1's at every
corner for both clocks (run 56; dseq integration notes, section Release
1.2).

RTL freeze
----------

The RTL is frozen at commit f4ac452. A later change to rtl/ needs a reason
from a report, a review or a failing test. At the freeze synthesis gives
125,899 cells (15,818 registers), the starting utilization is 62.01%, and the
outline is a core of 2497.92 x 1784.16 um in a die of 2518.08 x 1806.84 um.
The floorplan stage keeps this outline whatever the netlist gives.
