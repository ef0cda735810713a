Metal fill
==========

Runs 11 and 12 added metal fill to the signed-off layout of run 10. The metal
fill stage (flow/metal_fill.tcl) reads the ECO database, fills Metal1 to
TopMetal1 by the project's rules (flow/fill_rules.json) and writes
14_metal_fill.odb and final.def. The ECO stage ran again at four threads,
because it no longer writes the DEF, and gave a 13_eco.odb equal byte for
byte to run 10's. Nothing before the ECO was rebuilt. Both runs were made on a working branch
of e89d021, whose fill stage and Metal5 rule landed as e55dc88 and 978b7e2.
Run 11 kept Metal5 fill 1.0 um from other metal, and run 12 0.45 um.

Density
-------

Densities were measured with KLayout over the die and over 800 x 800 um
windows at 400 um steps. Without fill, run 10's GDS met the kit's global
density on Activ (36.1%) and GatPoly (20.8%) through the filler cells, which
carry both, and had 13% to 30% on Metal1 to Metal5 against the kit's 35%.
Its Activ windows held 34.4% to 38.7% against 25% to 65%, so neither Activ
nor GatPoly takes fill.

Fill confined to the core, at 0.45 um from other metal, left Metal2 at 34.6%.
The fill area is therefore the die less 2 um at its edge, and Metal2 and
Metal3 take the kit's minimum space of 0.42 um. Fill within 5 um of a signal
pin is removed afterwards (2761 shapes).

Run 11's GDS held 23.3% of Metal5 in the window from (800, 400) to
(1600, 1200) um over the spine, where the Metal4 and Metal5 wires leave
little room, against the kit's 25%. Run 12 fills Metal5 to 0.45 um from
other metal, which lifts that window to 29.0%. The figures of run 12
(metal_fill.txt and the KLayout measurement):

=========  =========  ===========  ============  =========  ============
layer      drawn (%)  fill shapes  fill (um2)    total (%)  windows (%)
=========  =========  ===========  ============  =========  ============
Metal1     30.3       76,126       390,298       38.9       36.9 to 40.2
Metal2     13.0       172,502      1,026,469     35.5       28.9 to 40.1
Metal3     15.5       124,944      935,770       36.1       28.9 to 39.9
Metal4     15.7       87,488       929,603       36.1       28.3 to 40.0
Metal5     13.5       146,453      1,514,852     46.8       29.0 to 55.3
TopMetal1  15.5       17,374       1,689,025     52.7       50.9 to 54.2
=========  =========  ===========  ============  =========  ============

Timing
------

The flow's extraction takes the fill shapes as grounded metal. The first
trial, with 0.45 um spaces on every layer and no other exception, took the
flow's worst setup slack at the slow corner from +0.049 to -0.074 ns and the
recovery slack from +0.190 to -0.005 ns. With wider spaces on Metal1, Metal4
and Metal5 it gave -0.041 ns. The worst path ran into
u_core.u_window.memory_write_data[140] through an inv_1 (rebuffer23967) that
drives 0.235 pF, where the fill beside and under the long wire added the
most. The stage therefore keeps fill 1.5 um away from every net on a path
with less than 0.25 ns of setup slack before the fill (1422 nets), on the
net's own layer and the layers next to it, which removed 29,791 shapes.

The flow's own reading (metal_fill_timing.txt and final_summary.txt, the
kit's nominal rules with 1.12 and 0.88 times the capacitance):

======================  ========  ==============  ==============
worst slack (ns)        unfilled  filled, run 11  filled, run 12
======================  ========  ==============  ==============
setup, slow             +0.049    +0.050          +0.051
recovery, slow          +0.190    +0.193          +0.193
hold, slow              +0.388    +0.379          +0.377
setup, fast             +1.305    +1.306          +1.306
hold, fast              +0.176    +0.171          +0.169
======================  ========  ==============  ==============

The total wire capacitance of the nominal extraction rose from 1180.6 pF to
1247.1 pF in run 11 and 1255.2 pF in run 12 (6.3%).

Sign-off's extraction does not see the fill. On run 10's DEF and on run 11's
filled DEF its SPEF held the same total capacitance (1135.24 pF before the
corner scaling), and the slack check gave the same figures in both runs
(build/signoff/unfilled-slack and build/signoff/fill-signoff):

==========================  ========  ========
func mode (ns)              unfilled  filled
==========================  ========  ========
setup, slow                 +0.141    +0.141
recovery, slow              +0.235    +0.235
hold, slow                  +0.392    +0.392
setup, typical              +0.963    +0.963
hold, typical               +0.268    +0.268
setup, fast                 +1.356    +1.356
hold, fast                  +0.168    +0.168
==========================  ========  ========

The sign-off figures therefore stand for the layout without fill, and the
flow's reading above is the only measure of the fill's effect.

Sign-off of the filled layout
-----------------------------

``signoff run signoff/dseq.toml --only drc,lvs,routing,antenna,slack,parasitics``
ran on run 11's DEF and GDS at four threads, with ``decks.density = true`` and
the extra rules left out:

::

    PASS  antenna      1 of 1 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 777 s
    PASS  slack        39 of 39 items passed, 799 s
    PASS  lvs          10 of 10 items passed, 2305 s
    PASS  routing      6 of 6 items passed, 3030 s

The routing check traces fill for shorts, and found none. The drc check
failed on density alone:

::

    FAIL  drc          3 of 5 items passed, 4718 s
          fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio
          for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 800.00) in dseq
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (1259.04, 903.42) in dseq

The kit's main deck, which holds the filler rules of sections 5.6, 5.9, 5.18
and 5.23, left no marker in its front-end, back-end and well parts. The
density deck gave the same global figures as the KLayout measurement, to two
decimals, and marked the Metal5 window from (800, 400) to (1600, 1200) um at
23.324%, the window that run 12 lifts to 29.0%. TM2.c fails on 0% of
TopMetal2, which the requirements give to the chip, so the block can't meet
it. It is listed in signoff/pending as a rule that the command judges on the
block although the chip owns the layer.

The same command on run 12's DEF and GDS (build/signoff/fill-decks, at three
threads) passed antenna, parasitics and slack (39 of 39), with the same
timing reports as the unfilled run. Its lvs, routing and drc checks were
stopped unfinished, since run 13 (Closure at the cause) judged the fill of
the new layout in full.

On run 12's database the flow check passed (worst setup +0.051 ns, hold
+0.169 ns, no router DRC marker), and the insertion delay check passed with
clk at most 2.249 ns at the slow corner and the mean of clk and axi_clk
within 0.034 ns of each other. The scan shift simulation passed on every
chain, the netlist written from 14_metal_fill.odb equals that of 13_eco.odb
and was proved equal to the synthesized netlist, and ``make views`` wrote the
hand-off views from the filled database.

Not checked
-----------

* Sign-off's drc, lvs and routing verdict on run 12 (above). Its window
  figures come from the KLayout measurement, whose windows matched the deck's
  on run 11.
