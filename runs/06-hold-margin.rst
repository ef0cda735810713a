Hold margin at global route, and the tool row tried again
=========================================================

Run 14's layout met every check but the kit's TopMetal2 density rule, with
hold closed at the clock tree and global route stages and a small ECO. Three
things were left: the global route stage padded about 8,300 ends for hold,
the routed design missed setup by 0.110 ns before the ECO, and the cause of
the net that run 13's extraction split was not known. This record covers
runs 16 to 21:

* run 16, ``signoff run --only drc`` on run 14's build, tries the TopMetal2
  density row again;
* run 17, the kit's extra DRC rules on run 14's filled GDS, stopped when
  run 19's layout replaced it;
* run 18, a working build with the global route stage's hold margin at
  0.15 ns in place of 0.2 ns, judged by ``signoff run --only
  slack,electrical,parasitics``;
* run 19, ``make all views equiv`` from a clean checkout of 3b6a338 in the
  workspace, whose flow is that of c4a713b, then ``make views-commit``
  (2c30c4a, the views alone) and ``make signoff SIGNOFF_FLAGS=--record`` on
  that build; the extra DRC rules ran beside it on the same GDS;
* run 20, ``make release`` on run 19's build, killed by the machine's
  memory limit after 37 minutes, while the extra rules ran beside it: 25
  checks had passed and none had failed, and it gave no verdict;
* run 21, ``make release`` again on the same build, alone: SIGNOFF FAIL on
  TM2.c alone.

Hold margin at global route
---------------------------

The clock tree stage repairs hold to 0.1 ns and the global route stage,
on its routed wire estimates, to a larger margin, because the routed reading
at the fast corner, with 0.88 of the extracted capacitance, is lower. At 0.2
ns that stage padded 9,846 ends with 7,916 buffers in run 14, most of them
ends that already met hold by 0.1 ns or more.

For the margin's size, run 14's global routing was repeated on its
10_global_route database and the hold slack of every input pin was read on
the estimates, and compared with sign-off's hold slack of the same ends at
the fast corner (func and shift modes, the worse of the two). Of the 2,175
ends that sign-off read under 0.2 ns, 96% stood at most 0.06 ns below the
estimate (the median 0.01 ns). The 24 ends that read more than 0.1 ns worse at
sign-off, by up to 0.36 ns, had 0.27 ns or more on the estimates, above
either margin, so the margin does not bear on them. Scaling the estimates'
wire capacitance per corner as sign-off does (1.12 and 0.88) moved the
reading by about 0.02 ns on average and was not kept.

c4a713b sets the margin to 0.15 ns. Run 18 built the flow of 4cb057d with
that margin from the RTL, and run 19 built c4a713b's flow from a clean
checkout: the two layouts are the same DEF.

.. list-table::
   :header-rows: 1

   * - hold buffers added
     - run 14
     - run 19
   * - clock tree stage
     - 1,023
     - 1,023
   * - global route stage
     - 8,278
     - 2,745
   * - ECO
     - 4
     - 125
   * - nets routed again by the ECO
     - 107
     - 342

.. list-table::
   :header-rows: 1

   * - worst slack (ns), flow
     - run 14
     - run 19
   * - setup, slow, after the clock tree
     - +0.164
     - +0.164
   * - setup, slow, after global route
     - (not kept)
     - +0.204
   * - setup, slow, routed, before the ECO
     - -0.110
     - +0.068
   * - hold, fast, after the clock tree
     - +0.055
     - +0.055
   * - hold, fast, after global route
     - +0.163
     - +0.137
   * - hold, fast, routed, before the ECO
     - +0.108
     - +0.063
   * - recovery, slow, routed, before the ECO
     - +4.012
     - +4.021
   * - setup, slow, after the ECO and fill
     - +0.118
     - +0.157
   * - hold, fast, after the ECO and fill
     - +0.096
     - +0.111

With fewer hold buffers, setup is met on the routed design before the ECO,
where run 14 relied on the ECO for 9 ends. The ECO now adds 125 hold
buffers: its hold repair at 0.05 ns found no end that missed, and the layout
tool padded 158 ends that met hold by less than its own allowance for
coupling and variation. The standard-cell and SRAM area that the flow reports fell from 2,965,802
to 2,905,121 um2 (-2.0%), and sign-off counts 148,331 placed cells against
153,742.

The metal fill stage kept fill away from 173 nets of paths within 0.25 ns of
failing setup (823 in run 14), and took 9,405 shapes out beside them and
2,859 at the pins. The flow's reading (reports/metal_fill_timing.txt):

================  ========  ======
worst slack (ns)  unfilled  filled
================  ========  ======
setup, slow       +0.154    +0.157
hold, slow        +0.233    +0.226
setup, fast       +1.367    +1.364
hold, fast        +0.111    +0.111
================  ========  ======

Routing demand
--------------

``make congestion-picture`` drew run 19's final DEF with the congestion report
of its global route, coloured as in the earlier pictures (First whole
sign-off, section Routing demand of run 10).

.. image:: 19-congestion.png
   :width: 600

Gcells by the largest excess of their edges:

=================  ========  ========
excess (tracks)    run 14    run 19
=================  ========  ========
1                  329       316
2                  90        66
3 to 5             79        91
6 to 12            15        10
gcells             513       483
gcell edges        543       500
=================  ========  ========

As in runs 10 and 14, most lie at the spine ends of the two window channels;
two of the three edges with 12 tracks over lie at the west pins in the
window channel, and one in the spine. The router's check on the routed
design is clean.

The TopMetal2 density rule tried again
--------------------------------------

Run 16 ran sign-off's drc check alone on run 14's build with the same
sign-off command (1.6d) and the committed configuration. It gave the same
result as run 14, 3,054 s at eight jobs:

::

    OPEN  drc          3 of 4 items passed, 3054 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 590 KLayout rules, density; markers in build/signoff/drc-retry/drc
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (1259.04, 903.42) in dseq [open: tool: ...]

The configuration has no key that leaves a layer out of the density deck,
and the limits keep TopMetal2 for the chip (routing.top_supply_layer is
TopMetal1; the requirements give TopMetal2 to the chip). The row stays in
signoff/pending with its 'tool:' reason, and it fails run 19 the same way.

Extra DRC rules
---------------

Run 17 ran the drc check with ``[decks] extra_rules = true`` on run 14's GDS,
at six jobs, from a copy of signoff/dseq.toml that differs in that line
alone, kept outside the repository. It was stopped after 62 minutes, when
run 19's layout replaced run 14's; one of the six parts of the extra rules
had ended, with no marker. The same check on run 19's GDS, at two jobs
beside run 19's sign-off, ran the main rules, the density rules and the well
rules without a marker but TM2.c, and had not ended the extra rules, which
ran as one part on one core, when it was stopped after 2 hours 18 minutes so
that run 21 could have the memory (section Sign-off). The kit's extra rules have
therefore not been run to the end on a filled layout; they passed on run
10's GDS, before the fill.

The reset tree's spacing
------------------------

The global router reports, in both runs, that it set the reset tree's
non-default rule aside in its capacity count for six of the tree's trunk
and spine nets, and sign-off's routing check notes that it holds nets with a
non-default rule to the LEF's spacing, not to the rule's. The routed DEF
keeps the rule on all 137 tree nets. ``make ndr-spacing``
(scripts/ndr_spacing.py, 818fbda and 4a0e014) holds each wire piece of those
nets to the rule's 0.42 um against every other net's wire pieces on the same
layer. On run 19's DEF it judged 1,647 pieces (about 19,600 um) and found
the nearest other wire 0.46 um away; run 14's gives the same. The router
writes the tree's wire next to cell pins as taper, which keeps the default
rule by definition: 852 pieces (about 890 um) in run 19, counted and not
judged. Via pads, patches and corners are not judged either. In ``make
faults`` the check judges a logic net as if it carried the rule and fails
on its 0.22 um neighbour.

Timing views
------------

The sign-off command's notes now warn that a timing view written with
several corners loaded gets the slow corner's clock-to-output in its fast
model. ``make views`` already writes each Liberty model in a session with
its own corner alone (scripts/views_corner.tcl). In run 19's models the
clock-to-output of fec_valid at the smallest load and transition is 2.692 ns
in dseq_slow.lib and 1.172 ns in dseq_fast.lib.

The net that run 13 failed on
-----------------------------

Run 13's parasitics check failed on one net,
u_core.u_tile[3].u_lane_1.u_term._0355_, which OpenROAD's extraction read in
two pieces: the driver's pin with its via, and the other four pins (Closure
at the cause, section Run 13). scripts/net_def.py writes a DEF that holds
that net alone, with its wiring and its five cells, from run 13's DEF
(runs/split-net/net.def, run from run 13's checkout), and
scripts/extract_net.tcl runs OpenROAD's extraction on such a DEF with the
platform's technology and cell LEFs and the kit's extraction rules:

::

    python3 scripts/net_def.py build/dseq/final.def \
        'u_core.u_tile\[3\].u_lane_1.u_term._0355_' net.def
    python3 scripts/net_def.py build/dseq/final.def \
        'u_core.u_tile\[3\].u_lane_1.u_term._0355_' swapped.def --swap 3 4
    DEF=net.def SPEF=net.spef openroad -exit scripts/extract_net.tcl

On the net alone the extraction gives the same two pieces as in the whole
layout:

::

    *RES
    1 *3:Y *1:6 21.1968
    2 *6:B *1:22 21.4784
    3 *1:22 *5:B 20.7216
    4 *1:22 *4:A 20
    5 *1:22 *2:A 22.2352

The net's wiring lists two Metal2 paths in one column: from the junction at
(1776.48, 501.06) up to the driver's via at (1776.48, 503.58), and after it
from (1776.48, 496.86) up to that junction. runs/split-net/swapped.def holds
the same shapes with these two paths in the other order, and the extraction
then joins all five pins at one node. The layout tool's own extraction joins
them in either order. So OpenROAD's extraction depends on the order in which
a net's paths are written; the rule inside it that drops the link was not
traced. The wires touch, and the router's check, the flow check and the
layout tool's extraction all read the net as one.

Sign-off's parasitics check finds such a net, as it did in run 13, so a
layout with one is not signed off. The flow writes the DEF's paths in the
order that the router leaves them, so a later layout can meet the same
fault.

Sign-off
--------

Run 19 took 65 minutes for the sign-off at eight jobs, with the extra DRC
rules running beside it at two jobs, after 17 minutes of flow, views and
equivalence. Every check passed but drc, whose only failing rule is the one
listed with a 'tool:' reason, and the lock check passed, since the checkout
stood in the workspace:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  parasitics   3 of 3 items passed, 940 s
    PASS  slack        39 of 39 items passed, 953 s
    PASS  clocks       16 of 16 items passed, 1483 s
    PASS  rtl          7 of 7 items passed, 2142 s
    PASS  routing      6 of 6 items passed, 3060 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 3241 s
    PASS  lvs          10 of 10 items passed, 3418 s
    OPEN  drc          3 of 4 items passed, 3894 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (1259.04, 903.42) in dseq [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dseq (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

=========================================  ==========  ==========
figure (sign-off)                          run 14      run 19
=========================================  ==========  ==========
setup, func, slow (ns)                     +0.139      +0.234
recovery, func, slow (ns)                  +4.016      +4.023
hold, func, fast (ns)                      +0.073      +0.110
removal, func, fast (ns)                   +0.537      +0.530
static drop VDD / VSS (%)                  0.074 /     0.074 /
                                           0.074       0.076
power on the workload (mW)                 215.2       213.9
cell area (um2)                            2,359,932   2,299,251
placed cells                               153,742     148,331
wire length (um)                           7,443,492   7,371,855
RTL compare points on random cycles        4,071       4,053
=========================================  ==========  ==========

The own checks of ``make signoff`` passed on run 19's build: four-state
reset, insertion delay (clk at most 2.270 ns at the slow corner, clk and
axi_clk means 0.006, 0.025 and 0.019 ns apart at the slow, typical and fast
corners), scan shift through all 8 chains, integration timing (worst setup
+0.233 ns at fec_ready, hold +0.063 ns at the s_axi outputs, the model at
most 0.086 ns more optimistic than the flat reading), LANES = 4, sum wrap,
LANES refusal, the floorplan check and the LEF antenna check. The reset
tree's spacing check was added after 2c30c4a and was run on the same build
(section The reset tree's spacing).

``make faults`` ran afterwards on run 19's build, from 818fbda's Makefile,
and every check failed on its fault input as it should: the four-state
reset, insertion delay, scan shift, sum wrap and LANES refusal checks, the
LEF antenna check on both bad LEFs, the LEF and GDS read-backs, the
integration check (-0.267 ns at fec_ready, 0.478 ns from the flat reading
at the slow corner) and the reset tree's spacing check (0.22 um).


Run 20, ``make release`` on run 19's build, was killed by the machine's
memory limit after 37 minutes, while the extra rules ran beside it: 25
checks had passed, none had failed, and the rtl check was the last to end.
It gave no verdict, and its own checks did not run.

Run 21 ran ``make release`` again on the same build, alone, from the clean
checkout brought to 8733adf (records, documents and the spacing check's
taper count after 2c30c4a; no layout input changed, and no stage ran again).
It took 46 minutes and gave SIGNOFF FAIL, because a release leaves nothing
open:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lvs          10 of 10 items passed, 2176 s
    FAIL  drc          3 of 4 items passed, 2731 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (1259.04, 903.42) in dseq [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dseq (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

make stopped at the sign-off's failure, so the own checks of ``make
release`` did not run; they passed on the same build in run 19.

Not run or not met
------------------

* TopMetal2's global density (TM2.c) fails on the block, which draws nothing
  on that layer. It stands in signoff/pending with a 'tool:' reason, so run
  19 is SIGNOFF OPEN and not signed off.
* Sign-off's extraction does not see the metal fill. Its slack figures are
  those of the layout without fill, and the flow's extraction, which counts
  the fill, stands in for its effect.
* The kit's extra DRC rules were not run to the end on a filled layout
  (runs 17 and 19, section Extra DRC rules).
* Run 20 was killed by the memory limit and gave no verdict; a sign-off of
  this size beside the extra rules does not fit in the machine's 47 GB. Run
  21 repeated it alone and failed on TM2.c alone, and its own checks did not
  run after that failure.
* OpenROAD's extraction can split a net by the order of its wiring paths
  (section The net that run 13 failed on); the flow does not prevent it.
* The ECO adds 125 hold buffers, for ends that the layout tool pads although
  they meet the ECO's 0.05 ns margin (run 14: 4).

CI
--

``.ci/run`` from a fresh clone of 8733adf with an empty HOME and four
threads: 12 steps passed and none failed, the reset tree's spacing check
among them, in 20 minutes.
