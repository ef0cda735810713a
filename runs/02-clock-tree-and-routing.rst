Clock trees and routing
=======================

Runs 2 to 6 took the placed design through the clock trees, routing and fill,
each from the stage that changed. The figures are from the flow's own
reports, and from trial sign-off runs of the slack and electrical checks.

Tree inside the tile regions
----------------------------

With the tile regions in place the tree builder put every tile buffer outside
its tile, since it places no buffer in a region whose group the buffer is not
in. Each tile tree then had about 160 mm of wire, 0.65 ns of slew and about
1 ns of skew. The clock-tree stage now removes the regions first, which
brought skew to 18 to 34 ps and slew under 83 ps.

One tree call for all clock nets
--------------------------------

Built in one call, the registers behind the clock gates came late (clk
latency 0.70 to 2.51 ns), because the builder balances each listed net on its
own. The stage now builds the gated nets first, gives the gates their own
branch, and pads the early branches with buffers until the branch means
agree. The axi_clk root is padded until its mean arrival matches clk's, and
each SRAM gets its own clock driver about 0.4 ns ahead of its flops.

Repair at global route
----------------------

The first full run reached -0.479 ns at global route, from an a22oi_1 driving
0.325 pF with a 4.16 ns slew, and a second full global route took 797 s. The
repair now works on routed-wire estimates with an incremental reroute of the
touched nets only (about 100 s). Routed, that run gave +0.289 ns setup and
+0.008 ns hold with no router DRC marker.

Hold and electrical misses at sign-off
--------------------------------------

With a hold margin of 0.05 ns, the trial sign-off failed hold (-0.030 ns),
shift-mode output setup (-1.607 ns, a reset maximum delay of 8.0 ns against an
8.0 ns output budget), capacitance (302.7 and 301.7 fF against 300) and the
port-buffer rule (146 ports). The fixes were buffers on every port, a 10%
capacitance and slew margin in the repair, a 32 ns maximum delay from the
reset ports to the outputs in shift mode, and a route-stage hold margin of
0.15 ns. Electrical then passed 19 of 19, and slack 37 of 39:

::

    hold/func/fast_1p32V_m40C: -0.005 ns, 2 endpoints (scan links from tile 1 into gated u_input flops)
    hold/shift/fast_1p32V_m40C: -0.005 ns, the same 2 endpoints

The branches are balanced at the slow corner, and with the fast corner's least
wire capacitance the gated branch arrives later. The route-stage hold margin
was then raised to 0.2 ns for run 7.

====================================  ========  ======  ==========  ========  =====
stage (run 6)                         WNS (ns)  TNS     hold (ns)   overflow  DRC
====================================  ========  ======  ==========  ========  =====
placement, ideal clocks               +0.319    0       -           -         -
clock tree, placement estimate        +0.112    0       +0.082      -         -
global route, route estimate          +0.129    0       +0.134      0         -
routed, router's extraction           +0.094    0       +0.073      0         0
trial sign-off, its own extraction    +0.082    -       -0.005      -         -
====================================  ========  ======  ==========  ========  =====

Insertion delay (own script, extracted): clk at most 2.112 ns at the slow
corner, and the mean arrivals of clk and axi_clk 0.066 ns apart (0.019 typ,
0.008 fast). Routing ran on the real tracks with no overflow; against the
adjusted capacity 773 gcell edges were over, all with free tracks, in the
middle of the spine.

A trial of the whole sign-off on run 6 showed one more fault: the tree's
branch buffers and their output nets shared names (clock_channel_east and
others), so the final netlist could not be read back and the netlist checks,
parasitics, power and drop could not run. The nets now carry a _net suffix.
