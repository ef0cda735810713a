Closure at the cause
====================

Run 9 passed sign-off, but its recovery slack and its hold rested on the ECO
on the routed database. Runs 13 and 14 come from a flow that meets both where
they arise, with the metal fill of runs 11 and 12 (Metal fill) on their own
layout, and they are the first whole runs of the block with the density
rules. Run 13, from a clean checkout of 4d0062c, was stopped after two
failures (section Run 13). Run 14 was made from a clean checkout of 6d10e53:
``make all views equiv`` built the layout and the views, the checkout was
then brought to 9b4464f, which commits those views and nothing else, and
``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off and the own checks on
that build. The tables compare run 9 with run 14. Flow figures are the flow's
own reading: placement or global route estimates, or the routed reading of
flow/parasitics.tcl. Sign-off figures are the sign-off command's.

Reset distribution
------------------

The core reset leaves its synchronizer through the scan-mode multiplexer and
reaches 318 asynchronous set and reset pins in the input buffer, the issue
and window logic, the output stage and the four tiles. Synthesis gave the
net 85 buffers, and the repairs grew them into chains. In run 9 the path to
tile 2 passed 30 buffers after the clock tree and about 40 after routing, and
it missed recovery on routed parasitics by 0.253 ns before the ECO.

The placement stage now removes those buffers and builds the tree from the
loads' places (flow/reset_tree.tcl). Loads are grouped first by the band
between two SRAM rows of a column that they stand in, or by the spine, and
then into leaves of up to 8 loads within 200 um. Each band's leaves are
gathered by branches of up to 4 buffers into one buffer at the band's spine
edge, and a trunk in the spine joins these to a root beside the
synchronizer. A branch gets a repeater every 250 um. The tree's nets keep
double spacing, and later repairs leave the tree alone.

Two versions came first, on working builds. Grouped by place alone, with no
regard to the SRAMs, the branches that crossed an SRAM were routed round it
(940 um of wire for a 188 um span), and the layout tool's noise estimate
flagged them as nets that switching neighbours could pull low. Where repairs
were allowed on that tree, they strung up to 20 buffers into it against the
noise, and recovery lost 2.8 ns. In bands no branch crosses an SRAM, and no
net is flagged. The upper signal layers are not reserved for the tree, since
OpenROAD has no per-net layer range.

.. list-table::
   :header-rows: 1

   * - core reset
     - run 9
     - run 14
   * - buffers and repeaters on the net
     - 181 (routed)
     - 137 (92 buffers, 45 repeaters)
   * - cells from the synchronizer to the worst recovery pin
     - 32 after the clock tree (flop, multiplexer, 30 buffers)
     - 12 (flop, multiplexer, 10 buffers)
   * - recovery at the slow corner after the clock tree (flow)
     - +0.142 ns
     - +3.984 ns
   * - recovery on routed parasitics before the ECO (flow)
     - -0.253 ns
     - +4.012 ns
   * - recovery at sign-off
     - +0.235 ns
     - +4.016 ns

::

    reset tree: u_rst_core drives 318 loads in 7 bands through 92 buffers and 45 repeaters, 85 buffers removed

Hold and the ECO
----------------

Hold had not reopened between the clock tree and the ECO. On run 9's routed
database, read at 0.88 of the capacitance at the fast corner, the worst hold
slack before the ECO was +0.094 ns. The ECO's setup repair then mends hold
again, because the clock tree has skew on purpose, and it takes the hold
margin that the design was last given, which was the global route stage's
0.2 ns. It padded 1,898 ends that met hold, with 1,375 buffers, and 3,779
nets were routed again.

The ECO now first repairs hold at its own margin of 0.05 ns, which sets the
margin for the pass behind the setup repair. Hold is closed at the clock tree
stage (margin 0.1 ns) and at global route (margin 0.2 ns, kept for the
routed reading's lower capacitance at the fast corner), and the global route
stage adds most of the hold buffers. In run 14 the ECO repaired setup at 9
ends, resized 31 cells, added 17 buffers for capacitance and 4 for hold, and
routed 107 nets again.

.. list-table::
   :header-rows: 1

   * - hold buffers added
     - run 9
     - run 14
   * - clock tree stage
     - 1,220
     - 1,023
   * - global route stage
     - 8,074
     - 8,278
   * - ECO
     - 1,376
     - 4
   * - nets routed again by the ECO
     - 3,779
     - 107

.. list-table::
   :header-rows: 1

   * - worst hold at the fast corner, clk
     - run 9
     - run 14
   * - after the clock tree (flow)
     - +0.082 ns
     - +0.055 ns
   * - after global route (flow)
     - +0.186 ns
     - +0.163 ns
   * - routed, before the ECO (flow)
     - +0.094 ns
     - +0.108 ns
   * - after the ECO (flow)
     - +0.176 ns
     - +0.076 ns
   * - after the metal fill (flow)
     - no fill
     - +0.096 ns
   * - sign-off
     - +0.168 ns
     - +0.073 ns

Port budgets, fanout and port skew
----------------------------------

The first layout with the banded tree failed two items of a slack and
electrical run on a working build. The tree builder had hung 10 subtrees on
the west channel's clock driver, against a fanout limit of 8. A driver over
the limit now gets a twin on the same input that takes the far half of its
loads (flow/clock_tree.tcl). And a fec_ready path missed setup by 0.001 ns
through a hold delay cell at the input, where the flow had read +0.071 ns.

The port budgets count from a register at the mean clock arrival, which the
constraints pick when they are read. Every stage read them on its first
estimates, so the ECO's reference register stood 0.117 ns early. The global
route stage, the ECO, the metal fill stage and the flow check now read the
constraints again once their parasitics are in, and the ECO aims at 0.1 ns of
setup slack. On the next working build the flow read the worst setup at
+0.083 ns and sign-off's slack check +0.088 ns.

Run 13
------

Run 13 passed 24 checks, among them slack (39 of 39), electrical, gatesim,
equiv and rtl, and failed two:

::

    FAIL  clocks       14 of 16 items passed, 1155 s
          fail port_skew/func/slow_1p08V_125C/clk: 0.83842 ns (at most 0.5),
          u_input.port_data[14]$_DFFE_PP_/CLK at 1.118, mean 1.957; 42 of 114 port registers over
    FAIL  parasitics   0 of 3 items passed, 599 s
          fail slow_1p08V_125C: 1 of 154732 loaded nets have no or partial parasitics
          (unrouted or open?): u_core.u_tile\[3\].u_lane_1.u_term._0355_

The twin had been added ahead of the branch balance, so it hung on the
junction in front of the delay buffers that the balance then put ahead of
the driver, and its half of the west channel branch, with the sample port
registers, was clocked 0.84 ns early. The twin is now added after the
balance (6d10e53). The run was stopped there, before drc, lvs and routing had
ended.

The net that the parasitics check names was routed and connected in the
router's own check, the flow check and the flow's extraction. OpenROAD's
extraction of the same DEF, run again outside sign-off, gave it two pieces:
the driver's pin with its via, and the other four pins. Routed once more on
its own, the net took another shape and gave the same two pieces, so no
rerouting step was kept. The layout of run 14, whose ECO made other changes,
has no such net: the same extraction outside sign-off leaves every net in
one piece. The cause was not found here; it was found after run 14: the
extraction depends on the order of the net's wiring paths in the DEF (Hold
margin at global route, and the tool row tried again, section The net that
run 13 failed on).

Metal fill on this layout
-------------------------

The fill stage kept fill 1.5 um from the 823 nets of paths within 0.25 ns of
failing setup, and took 19,062 shapes out there and 2,801 beside the pins.
The flow's reading moved as follows (reports/metal_fill_timing.txt):

================  ========  ======
worst slack (ns)  unfilled  filled
================  ========  ======
setup, slow       +0.115    +0.118
hold, slow        +0.262    +0.299
setup, fast       +1.313    +1.312
hold, fast        +0.076    +0.096
================  ========  ======

Sign-off's extraction does not see the fill (Metal fill), so its figures
describe the layout without it. Densities of the GDS, measured by ``make
density-report`` (KLayout) over the die and over 800 um windows at 400 um
steps:

=========  ==========  ============
layer      die (%)     windows (%)
=========  ==========  ============
Activ      36.1        34.4 to 38.7
GatPoly    20.9        18.9 to 22.1
Metal1     38.9        36.9 to 40.3
Metal2     35.9        29.1 to 40.4
Metal3     36.6        29.4 to 40.5
Metal4     36.7        28.8 to 41.1
Metal5     47.7        30.4 to 55.7
TopMetal1  54.1        50.9 to 55.7
=========  ==========  ============

With fewer critical nets than on the working build before it (823 against
2,878), the keep-out took less fill, and Metal2 stands 0.9 points above the
kit's global minimum of 35%.

Routing demand
--------------

The picture is drawn by ``make congestion-picture`` from run 14's final DEF
and the congestion report of its global route, coloured as in the run 10
picture (First whole sign-off, section Routing demand of run 10).

.. image:: 14-congestion.png
   :width: 600

=================  ======
excess (tracks)    gcells
=================  ======
1                  329
2                  90
3 to 5             79
6 to 11            15
=================  ======

The report lists 543 gcell edges on 513 gcells, and the router reported 645
edges over the adjusted capacity after its repair, all with free tracks. Most lie at the spine ends of the two window channels, as in
run 10.

Sign-off
--------

Run 14 took 54 minutes for the sign-off at eight jobs, after 14 minutes of
flow, views and equivalence. Every check that ran passed but drc, whose only
failing rule is the one listed with a 'tool:' reason:

::

    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  electrical   19 of 19 items passed, 701 s
    PASS  slack        39 of 39 items passed, 731 s
    PASS  clocks       16 of 16 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 2302 s
    PASS  lvs          10 of 10 items passed, 2430 s
    PASS  routing      6 of 6 items passed, 2998 s
    OPEN  drc          3 of 4 items passed, 3026 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (1259.04, 903.42) in dseq [open: tool: ...]
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dseq (not signed off): 28 passed; open: drc; not applicable: lock, frozen, levels, faults, record

=========================================  ==========  ==========
figure (sign-off)                          run 9       run 14
=========================================  ==========  ==========
setup, func, slow (ns)                     +0.141      +0.139
recovery, func, slow (ns)                  +0.235      +4.016
hold, func, fast (ns)                      +0.168      +0.073
removal, func, fast (ns)                   -           +0.537
static drop VDD / VSS (%)                  0.088 /     0.074 /
                                           0.062       0.074
power on the workload (mW)                 215.1       215.2
cell area (um2)                            2,369,210   2,359,932
wire length (um)                           7,469,710   7,443,492
=========================================  ==========  ==========

The deck ran its 590 rules and the density rules, and left markers for TM2.c
alone, so every other density rule of the kit passes on the filled GDS,
Metal5's 800 um windows among them. The own checks of ``make signoff`` passed
on run 14's build: four-state reset, insertion delay (clk at most 2.258 ns at
the slow corner, clk and axi_clk means 0.001, 0.019 and 0.014 ns apart), scan
shift through all 8 chains, integration timing, LANES = 4, sum wrap, LANES
refusal, the floorplan check and the LEF antenna check. ``make faults`` ran
afterwards on run 14's build, and every check failed on its fault input as it
should (the integration check with -0.386 ns at fec_ready).

Not run or not met
------------------

* TopMetal2's global density (TM2.c) fails on the block, which draws nothing
  on that layer. It stands in signoff/pending with a 'tool:' reason, so run
  14 is SIGNOFF OPEN and not signed off.
* Sign-off's extraction does not see the metal fill. Its slack figures are
  those of the layout without fill, and the flow's extraction, which counts
  the fill, stands in for its effect.
* The lock check printed N/A in runs 13 and 14, whose checkouts stand outside
  the workspace that holds the lock. signoff lock passed in the working
  checkout on the same limits file.
* The kit's extra DRC rules were not run on this layout.
* The cause of the net that run 13's extraction split was not found in
  this record; a later record gives it.
* Run 15, ``signoff run --release`` on run 14's build at eight jobs (56
  minutes), gave SIGNOFF FAIL: 29 checks passed, the record among them (16 of
  16 figures within 2% of runs/signoff.csv), and drc failed on TM2.c alone,
  since a release leaves nothing open. The own checks of ``make release``
  were not run again; they passed on the same build in run 14.
