Power of release 1.1 and release 1.2
====================================

Release 1.1 by group and unit
-----------------------------

Sign-off's power check of run 43 (``make release-1.1`` at 45a3561) ran
test=workload on release 1.1's final netlist with its extracted parasitics at
the typical corner and gave 213.9 mW. ``scripts/power_report.py`` groups the
check's table of instances (power/instances.tsv) by kind of cell and by unit
of the hierarchy. Cells that the layout adds outside the hierarchy are
counted by their name: the clock tree (clkbuf and clock prefixes) and the
repair buffers (rebuffer, fanout, hold and the other repair prefixes). Filler
and decap cells draw nothing and are left out.

::

    power by group
                            cells        mW   share
    registers               15819     92.45   43.2%
    clock gates                88      0.24    0.1%
    clock network            4775     28.11   13.1%
    SRAMs                      12     51.88   24.3%
    repair buffers          18421     12.97    6.1%
    combinational logic    109257     28.26   13.2%
    total                  148372    213.90

    power by unit
                                        cells        mW   share
    u_core.u_tile[*].u_lane             81070     69.67   32.6%
    clock tree                           4775     28.11   13.1%
    u_core.u_tile[*].u_tap_mem_odd        828     19.53    9.1%
    u_core.u_tile[*].u_tap_mem_even       829     19.53    9.1%
    flat layout cells                   18809     13.03    6.1%
    u_core.u_tile[*].u_edge              4512     12.86    6.0%
    u_core.u_win_mem_*                    894     12.81    6.0%
    u_core.u_window                      4734      9.08    4.2%
    u_core.u_cm_error                    5520      4.40    2.1%
    u_core.u_rotate_back                 4040      3.31    1.5%
    u_input                              3014      3.29    1.5%
    u_core.u_derotator                   3800      2.85    1.3%
    17 more units                       15547     15.42    7.2%

    registers by unit
    u_core.u_tile[*].u_lane              5979     49.85 mW    8.34 uW each
    u_core.u_tile[*].u_edge              1469     12.16 mW    8.27 uW each
    u_core.u_window                      1307      8.04 mW    6.15 uW each
    u_input                              1773      3.11 mW    1.76 uW each
    u_core.u_cm_error                     357      2.96 mW    8.28 uW each
    u_core.u_combiner                     352      2.62 mW    7.44 uW each
    u_output                              790      2.25 mW    2.85 uW each
    u_core.u_rotate_back                  265      2.23 mW    8.40 uW each
    u_core.u_carrier                      561      1.91 mW    3.41 uW each

The workload keeps every channel in decision-directed mode on a nearly flat
channel, so the taps and the lane products hardly move: the activity that
the check annotated gives the lanes' product registers and the tap read
registers fewer than 0.02 toggles a cycle. A register therefore draws its
clock pin's energy and little else. The registers that a clock gate holds
(decision history 0.73 uW, input FIFO 1.02 uW, error store 1.78 uW each)
draw a tenth of an ungated one in the lanes (6.5 to 11 uW each). Of the
clock network, the leaf drivers (1,376 sg13g2_inv_4 and 628 sg13g2_inv_8,
one for every eight registers) draw 12.9 mW, mostly the switching of the
registers' clock pins and the leaf wires, and the 1,471 cells above the
leaves 13.8 mW. The SRAMs draw their access energy, 39.1 pJ for a read and 50.5 pJ
for a write at the typical corner, and every access is needed.

The saving therefore has to come from registers that are clocked in cycles
in which they hold no new value, from the clock tree above the leaves, and
from repair buffers that buy slack which the design does not need. The
dseq specification, section Power, derives the saving of each change.

Release 1.2's RTL on release 1.0's layout settings (runs 45 and 46)
-------------------------------------------------------------------

Runs 45 and 46 synthesized release 1.2's patched copy and laid it out with
release 1.0's stage scripts and settings, in scratch folders, to judge the
RTL patches alone. Only sign-off's power check ran on them. Patches 1 to 3
(46 clock gates on the back end, the error broadcast and the tap read
registers) gave 199.0 mW (run 45, RTL of 2ca24ee), and patch 4 (11 gates on
the enable registers of the window, issue chain, sample port, drop counters
and skid entry) 191.5 mW (run 46, 3f532f3)::

    power by group (run 46)
                            cells        mW   share
    registers               15828     75.86   39.6%
    clock gates               145      0.72    0.4%
    clock network            3723     26.67   13.9%
    SRAMs                      12     50.57   26.4%
    repair buffers          19990     11.94    6.2%
    combinational logic    106364     25.73   13.4%
    total                  146062    191.50

The registers fell by 16.6 mW against the 16.7 mW that the specification's
estimate gives from release 1.1's figures, the SRAMs by 1.3 mW (the window
memories' data inputs no longer toggle outside their write cycles), and the
combinational logic by 2.5 mW (the enable multiplexers are gone). Setup met
by +0.083 and +0.128 ns and hold by +0.111 and +0.086 ns on the flow's routed
reading.

The gates moved the clock. 9,075 of the 15,738 registers now sit behind a
gate, and each arrives about 0.85 ns after its gate's clock pin (the gate
about 0.25 ns, the tree behind it the rest, at the slow corner). The branch
balance of the clock tree stage evens every zone out to the latest one, so
the whole tree followed the gated registers: the mean arrival over the
registers came out 0.290 ns later than release 1.1's at the slow corner,
0.185 ns at the typical and 0.129 ns at the fast one (run 45, make
insertion-delay against release 1.1's reference)::

    corner  clock    reference   design   shift
    slow    clk          2.093    2.383  +0.290  miss
    typ     clk          1.358    1.543  +0.185  miss
    fast    clk          0.942    1.071  +0.129  miss

Release 1.2's layout (runs 47 and 48)
-------------------------------------

Release 1.2's layout settings (flow/settings_1_2.tcl, read after the shared
settings by every stage of release 1.2's build) build the clock trees from
sg13g2_inv_4 and sg13g2_inv_8 at a sink slew of 0.18 ns, in place of the
libraries' own aim of 84 ps that took inv_8 leaves under inv_16 and buf_16,
hang the clock gates of each zone on that zone's branch, and pad the trunk
to a target mean arrival. The library's fanout limit of 8 fixes the number of
leaf drivers, so the tree's power falls only with the size of its cells.

Run 47 (RTL of 3f532f3 with an earlier form of these settings, in which
inv_16 was barred and each gate hung straight on its zone's branch) gave
186.9 mW: the clock network fell from 26.7 to 22.8 mW against run 46 with
2,703 inv_8 and 1,039 inv_4 in the tree. Its mean arrival was 0.32 ns late
at the clock tree stage. The settings as committed (d421444) give each
zone's gates one driver of their own and let the gated trees take inv_16,
which brought the estimate of the mean 0.09 ns earlier but put 2,881
sg13g2_inv_16 into the gated trees (10.5 mW).

Run 48 is ``make release-1.2`` at 4dc235d on that layout: synthesis of the
patched copy to GDS in build/dseq_1_2, the views, and sign-off with the
release bars. Sign-off's power check gave 190.8 mW::

    power by group (run 48)
                            cells        mW   share
    registers               15828     75.70   39.7%
    clock gates               145      0.74    0.4%
    clock network            4560     26.31   13.8%
    SRAMs                      12     50.57   26.5%
    repair buffers          19564     11.56    6.1%
    combinational logic    106927     25.93   13.6%
    total                  147036    190.82

=====================  ================  ================  =============
group (mW)             release 1.1 (43)  release 1.2 (48)  change
=====================  ================  ================  =============
registers              92.45             75.70             -16.75
clock gates            0.24              0.74              +0.50
clock network          28.11             26.31             -1.80
SRAMs                  51.88             50.57             -1.31
repair buffers         12.97             11.56             -1.41
combinational logic    28.26             25.93             -2.33
total                  213.90            190.82            -23.08
=====================  ================  ================  =============

The mean clock arrival stays late. ``make insertion-delay-1.2`` on run 48's
layout::

    corner  clock    reference   design   shift
    slow    clk          2.093    2.321  +0.228  miss
    slow    axi_clk      2.086    2.342  +0.256  miss
    typ     clk          1.358    1.506  +0.148  miss
    typ     axi_clk      1.332    1.453  +0.121  miss
    fast    clk          0.942    1.046  +0.104  miss
    fast    axi_clk      0.922    0.971  +0.049

Every gated register arrives about 0.85 ns after its gate's clock pin (the
gate about 0.25 ns, three levels of tree under the fanout limit for the
largest groups, 216 to 265 registers, the rest), and the deepest gated tree
of a zone sets the zone's latency, to which the tree builder delays the
plain registers of the zone with chains of inverters (20 levels in the east
channel) and the branch balance the other zones. Attempts at the clock tree
stage of run 47's placement, read as the mean estimate over the registers
against a target of about 2.00 ns: inv_16 barred 2.32, the stock tree 2.31,
the gates as a zone of their own fed from each junction 2.50 to 2.62, own
shallow trees behind each gate 2.51 to 2.72, stronger cells at 0.10 ns in the
gated trees 2.41, the branches driven from the hub without the junctions
2.35, a skew limit of 0.30 ns 2.34, and the committed settings 2.22. The
trunk delay adds nothing because the tree is too slow rather than too fast.
The miss stands in signoff/pending (arrival_1_2). Closing it needs gated
registers that arrive no later than the plain ones, for example gates of
fewer registers each, or a tree that reaches the gates about 0.3 ns earlier
than its own balance does.

Record and release bars (runs 49 and 50)
----------------------------------------

Run 48 failed only sign-off's record check, because runs/signoff.csv had no
row for release 1.2, and a release run may not write one. Run 49 ran
``signoff run signoff/dseq_1_2.toml --record`` with only the checks that
give the recorded figures (bench, size, placement, slack, exceptions,
constrained, sdc, power, routing and goals) on run 48's layout, which wrote
14 figures (power_mw 190.816, setup_slack_ns 0.183593, hold_slack_ns
0.068969), committed at 9e4ce19. Run 50 then ran sign-off with the release
bars on the same layout: SIGNOFF PASS, 31 checks passed::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  gatesim      24 of 24 items passed, 1125 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  lvs          10 of 10 items passed, 2288 s
    PASS  drc          3 of 3 items passed, 2588 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dseq_1_2: 31 passed; not applicable: frozen, levels, faults

The density configuration on run 48's GDS found TM2.c alone, the chip's
rule::

    OPEN  drc          3 of 4 items passed, 2447 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The own checks on run 48's layout passed, the four-state reset, LANES = 4,
sum wrap, LANES refusal, floorplan, scan shift through all eight chains,
pin antenna data, reset tree spacing, the pins against release 1.1's LEF
(LEF and routed DEF) and the port traces of all twelve bench runs among
them. Two miss and are listed in signoff/pending: the clock arrival against
release 1.1 (arrival_1_2, above) and the integration check, whose slow
Liberty model is 0.139 ns optimistic on fec_soft_q[11] (integration_1_2).
With the neighbours clocked at release 1.1's mean the views meet every
budget: worst setup +0.329 ns at fec_valid, worst hold +0.120 ns at the
s_axi outputs.

Mutants: 49 of 51 caught, one set aside (scan_en inverted at a gate's test
pin), one survivor, bit 21 of u_core.u_cm_error.modulus stuck at 0. That bit
is set only when the square of the equalizer output reaches 2^29 (an output
of at least 23,170), which no bench run reaches, and the locked bench
cannot gain a run for it.
