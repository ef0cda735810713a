First synthesis and placement
=============================

The first full-size run of the flow, on the whole RTL at LANES = 8
(commit 45cb4ae), went from synthesis through detailed placement in about
1.5 minutes.

Synthesis gave 124,510 cells, of which 15,818 are registers and 3,927 are
buffers and ties. That is under the plan's 140,000-cell trigger for a
hardened tile, so dseq stays flat. Counted as scan flops, the cells take
2,145,076 um2, which with the twelve SRAMs (605,870 um2) at 62% gives a core
of 2492.64 x 1780.38 um. The plan estimated 1.5 mm2 of cells.

Synthesis estimated a miss of 0.69 ns with wire-load wires. After placement,
with the SRAM read flops held under their pins, the worst setup slack at the
slow corner with ideal clocks is +0.068 ns, and no endpoint fails. The SRAM
read paths have +0.71 ns, against +0.23 ns when the placer chose the flops'
places.

::

    u_core.u_cm_error.product_re_high[8] -> u_core.u_error_store.g_channel[3].entry[9]   +0.068
    u_core.u_carrier.cosine_sine[8] -> u_core.u_derotator.u_mult.re_re_high[20]          +0.092
    u_core.u_combiner.total_im -> u_core.u_combiner.y                                     +0.212
    lane u_term.*_low -> term_*_2[28] (all tiles)                                         +0.319 to +0.488

The worst path is 25 cells long: the rounding and saturation of the
constant-modulus error and the error store's channel select in one cycle,
after a start flop that drives eight channels (1.07 ns clock to output). It
is the first candidate for an RTL change if the clock tree and routing take
the margin.

Not run here: clock tree, hold, the fast corner, routing and static drop.
