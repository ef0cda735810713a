Release 1.1's ECO route
=======================

Release 1.1 is an ECO on release 1.0's final database (``make eco-1.1``). Its
first version rerouted the 258 nets whose pins it changed, and the frozen
check of ``signoff/dseq_1_1.toml`` then counted 618 rerouted nets: 148 new,
119 removed and 353 existing nets whose wires changed. Of those 353, 243 kept
their pins, and 113 of the 243 were clock nets. Runs 26 and 27 found why and
changed the ECO's route, judged by the frozen check and by a comparison of
each net's wires between release 1.0's final DEF and the ECO's.

Cause
-----

The incremental global route gave no untouched net new guides, so the changes
came from the detailed route. Two things drove it.

The metal fill stage of release 1.0 keeps the fill at the default spacing from
every wire, and the clock and reset trees route under a non-default rule with
up to 0.56 um of spacing. The router reads the 256 places where fill lies
inside that spacing as faults and rewires those tree nets whenever it runs. A
detailed route of release 1.0's final database with no edit changed 127 nets
(98 of them ``clknet_*``, the rest gated clock nets), and none once the fill
had been taken off first::

    [WARNING DRT-9920] The spacing of a non-default rule is not kept at 256 places; ...

The router also moves sound wires of other nets to make way for new ones. Its
first pass left 68 violations around the new cells and the long new branches
of ``rst_n`` and ``scan_mode``, which now reach a gate of the ECO at the north
edge of the spine. Marking the other nets don't-touch or routing them first
changed nothing.

Fix
---

The ECO now takes the whole fill off before the detailed route and puts it
back unchanged after it, less the 671 shapes within 1 um of a new wire. For the
route, every net whose guides cross no new cell is made special, which holds
its wires in place. Holding every untouched net left 30 pins of the new cells
with no access point, so the 594 nets over the new cells stay free. Fill drawn
again in the windows of the new routes keeps 0.6 um from the tree nets on
their own layer.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (7175636)
     - run 27 (de31b23)
   * - existing nets with new wires and the same pins
     - 243
     - 30
   * - of those, clock nets
     - 113
     - 0
   * - frozen ``nets_rerouted``
     - 618
     - 408
   * - router violations after the route, ``check_drc``
     - 0, 0
     - 0, 0
   * - places where metal lies inside a tree's rule spacing
     - 28
     - 292 (release 1.0: 256)
   * - slow setup, fast hold (ns)
     - 0.157, 0.111
     - 0.157, 0.111

The 30 nets that still change all lie among the new cells in the north of the
spine (x 890 to 1240 um, y 1690 to 1790 um), on Metal2 to Metal4, where the
router moved them for pin access. None is a clock net. The places where metal
lies inside a tree's rule spacing rose by 36 over release 1.0, because new
signal wires now pass held tree wires at the default spacing (61 places told by
the router). These are no DRC violations, and ``check_drc`` finds none.

What was run
------------

Run 27 is ``make views-1.1`` (the ECO stage, its GDS and equivalence, then the
views) with 4 threads, ``make views-commit-1.1``, ``signoff run
signoff/dseq_1_1.toml --only frozen,equiv,rebuilt`` and one own check,
``make antenna-check`` on the ECO's build::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       7 of 7 items passed, 304 s
    check_pin_antenna: 226 signal ports, 0 faults

The frozen figures are 148 cells added, 119 removed, none resized or moved,
and 408 nets rerouted, of which 377 are new, removed or have changed pins. The
ECO stage took 137 s at a peak of 3.2 GB, and ``make views-1.1`` 8 minutes at
3.2 GB. The full sign-off, the density and DRC checks and the other own checks
were not run on release 1.1.

Run 28
------

Run 28 is ``make release-1.1`` from a clean checkout of 1b81720, beginning
with an empty build, at 8 threads. Its first call, with
``SIGNOFF_FLAGS=--record``, built release 1.0's layout, the ECO and the views
and then stopped, since sign-off writes the record only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

In that build, release 1.0's final DEF is byte-equal to the release's
(sha256 3bd59219f7b5612d), and release 1.1's LEF and both Liberty models are
byte-equal to the committed ones in views/release-1.1/. ``make release-1.1``
was then called again on the same build at 15:29 UTC. Its sign-off run gave
SIGNOFF FAIL, with 30 checks passed and two failed, and make stopped there,
so the density configuration and the own checks of release 1.1 did not run::

    FAIL  electrical   18 of 19 items passed, 358 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    PASS  frozen       7 of 7 items passed, 626 s
            note: placement: frozen.except allows 119 changes
    PASS  rtl          7 of 7 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  lvs          10 of 10 items passed, 1399 s
    PASS  slack        39 of 39 items passed, 383 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dseq_1_1: run once with --record, and commit it
    SIGNOFF FAIL dseq_1_1 (not signed off): 30 passed; failed: electrical, record; not applicable: levels, faults

The first failure is the ECO's: scripts/cone_copy.py cuts the copied cones
at the port rst_n itself, so the new gate hangs on the port net beside the
port buffer, where release 1.0 reaches all its logic through that buffer.
The fix is to join the new gate to the buffer's output net (and scan_mode's
likewise, which the check did not flag, since a case-analysis input gets no
port buffer), and to route that short branch in place of the long one. The
second is a missing step: release 1.1 has no row in runs/signoff.csv, which
``make signoff-1.1 SIGNOFF_FLAGS=--record`` writes, to be committed before
the release run. Neither was done in this run.

On the same commit, ``signoff run signoff/dseq_1_1.toml --only
lock,design,bench,coverage,mutants -j 4`` passed (SIGNOFF PARTIAL, as for
any run of some checks)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 178 s

Runs 29 and 30
--------------

Run 28's first failure is mended in 9d1977f. The cone copy still cuts the
copied cones at the ports, and the ECO stage now reads a port whose net feeds
one buffer at that buffer's output, as release 1.0's own logic reads it. The
new reset multiplexer ``eco_1_1_u_regs._0851_`` (at x 1229 um, y 1739 um)
now hangs on ``net16416``, the output of rst_n's port buffer, beside the
reset synchronizer's buffer ``rebuffer16415``; the port net keeps release
1.0's wires. scan_mode feeds four gates directly in release 1.0, with no port
buffer and no flag from sign-off's port-buffer item, and is read as before. The
ECO's figures stay 148 cells added, 119 removed and 258 nets routed again,
and the flow's routed slack is unchanged (slow setup 0.157 ns, fast hold
0.111 ns, with the fill). ``signoff run signoff/dseq_1_1.toml --only
electrical,frozen`` on the new ECO passed both, 19 of 19 and 7 of 7, with
410 nets rerouted (run 27: 408). In the renewed views (9f814d4), rst_n's
antenna data is release 1.0's again; scan_mode's differs from it as before.

Run 29 is ``make signoff-1.1 SIGNOFF_FLAGS=--record`` at 9f814d4 on the
workspace build, at 8 threads, in 43 minutes at a peak of 17.1 GB for one
process. Sign-off gave SIGNOFF PASS with 31 checks passed and wrote release
1.1's row of runs/signoff.csv (1f753a0); the density configuration found
TM2.c alone, its listed row. The own checks stopped at their first step:
the density run and a recursive make of the own checks hashed release 1.0's
content stamps at once, and one moved the other's temporary file away::

    mv: cannot stat 'build/dseq/stamps/9_clock_tree.sha256.new': No such file or directory

938353b gives each make process a temporary file of its own. ``make
own-checks-1.1`` on the same build then passed every own check.

Run 30 is ``make release-1.1`` from a clean checkout of 938353b, beginning
with an empty build, at 8 threads. The layout of release 1.0, the ECO, its
equivalence and the views were built first in the same build by ``make
views-1.1 equiv-1.1`` (7 min 50 s, peak 3.4 GB), and ``make release-1.1``
then ran sign-off with ``--release``, the density configuration and the own
checks. In that build, release 1.0's final DEF is byte-equal to the
release's (sha256 3bd59219f7b5612d), release 1.1's final DEF is byte-equal
to run 29's, and its LEF and both Liberty models are byte-equal to those
committed in views/release-1.1/.

Run 30's sign-off, with ``--release``, took 22 minutes, and the whole ``make
release-1.1`` call 42 minutes at a peak of 18.1 GB for one process::

    PASS  equiv        6 of 6 items passed, 245 s
    PASS  electrical   19 of 19 items passed, 356 s
    PASS  slack        39 of 39 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  frozen       7 of 7 items passed, 558 s
            note: placement: frozen.except allows 119 changes
    PASS  rtl          7 of 7 items passed, 811 s
            note: not a full proof: 4067 of 50876 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dseq_1_1: 32 passed; not applicable: levels, faults

The density configuration then found TM2.c alone, its listed row (``OPEN
drc 3 of 4 items passed``), and every own check passed: four-state reset,
LANES = 4, sum wrap, LANES refusal, the floorplan and routed-design checks,
clock insertion delay, scan shift through the eight chains, the reset
tree's spacing, LEF antenna data and the integration check.

Before and after, at sign-off (release 1.0: run 22; release 1.1: run 30):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow corner, func (ns)
     - +0.234
     - +0.234
   * - hold slack, fast corner (ns)
     - +0.110
     - +0.110
   * - recovery slack, slow corner, func (ns)
     - +4.023
     - +3.756 (rst_n to the first stage of the core reset synchronizer)
   * - power on the workload, typical corner (mW)
     - 213.9
     - 213.9
   * - cells after synthesis, sign-off's count
     - 125,887
     - 125,841
   * - standard-cell area (million um2, as runs/signoff.csv holds it)
     - 2.29925
     - 2.29946
   * - wire length (million um, as runs/signoff.csv holds it)
     - 7.37186
     - 7.39313
   * - frozen check: cells added, removed, resized, moved
     - -
     - 148, 119, 0, 0
   * - frozen check: nets rerouted
     - -
     - 410
   * - flow's routed slack with the fill, slow setup and fast hold (ns)
     - +0.157, +0.111
     - +0.157, +0.111

A comparison of each net between release 1.0's final DEF and run 30's finds
148 new nets, 119 removed, 110 with changed pins and 32 with the same pins and
new wires; rst_n's port net is not among them. Recovery falls by 0.27 ns
because rst_n's port buffer now also drives the 1.7 mm branch to the ECO's
reset multiplexer. Wire length grows by about 21,000 um (0.3%).

Run 32
------

Run 32 is ``make extra-rules-1.1`` at 11e2e71 on the workspace build of run
29, whose release 1.1 final DEF is byte-equal to run 30's, alone on the
machine, from 20:19 to 21:25 UTC at 8 threads. It ran sign-off's drc check of
signoff/dseq_1_1.toml with ``extra_rules = true`` on release 1.1's filled
GDS, to the end, in 65 minutes 12 s, at a peak of 7.5 GB for its largest
process::

    PASS  drc          3 of 3 items passed, 3906 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``, with no marker, as run 31 on
release 1.0's GDS. Density is judged by the density run of run 30.
