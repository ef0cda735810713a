Release 1.0
===========

Run 19's layout passed every check but the kit's global TopMetal2 density
rule (TM2.c), and run 21, the release run on it, failed on that rule alone.
The rule is the chip's: the block's supply pins are its TopMetal1 straps, and
the chip draws its grid and fill over the block on TopMetal2. The fault lay
in the release configuration, which asked sign-off for the kit's density
deck, a deck that holds the chip's rules. This record covers runs 22 to 25 and 31:

* run 22, ``make signoff`` from a clean checkout of 3917f01 in the
  workspace, beginning with an empty build;
* run 23, ``make release`` on run 22's build;
* run 24, ``make extra-rules`` on the same build, alone on the machine;
* run 25, ``make extra-rules`` again from a clean checkout, stopped;
* run 31, ``make extra-rules`` on a rebuilt release 1.0 layout, alone, to
  the end.

Density judged as a block
-------------------------

signoff/dseq.toml, the release configuration, no longer asks for the density
deck. signoff/dseq_density.toml includes it and adds the deck, and ``make
signoff`` runs it with only the drc check, beside the own checks, once the
main sign-off run has ended. Its one listed row is TM2.c, under the name
dseq_density, with the reason that the layer is the chip's. Any other density
marker fails the run. ``make release`` runs on the same layout and does not
run the deck again.

Run 22
------

The clean checkout rebuilt every stage from synthesis to the views in 14
minutes. Its final DEF is byte-equal to run 19's (sha256 3bd59219f7b5612d),
so run 19's figures, views and records stand for it. The GDS differs from
run 19's in its bytes only, because the stream carries its date. Sign-off
took 44 minutes:

::

    PASS  rtl          7 of 7 items passed, 1505 s
    PASS  routing      6 of 6 items passed, 1882 s
    PASS  ir           2 of 2 items passed, 2058 s
    PASS  lvs          10 of 10 items passed, 2296 s
    PASS  drc          3 of 3 items passed, 2611 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_symbol=3 synth_cells=1.2589e+05 die_area_um2=4.5498e+06
    core_area_um2=4.4567e+06 cell_area_um2=2.2993e+06 wire_length_um=7.3719e+06 power_mw=213.89
    period_ns=6.666 setup_slack_ns=0.2341 hold_slack_ns=0.11019 timed_endpoints=81766
    exceptions=8 excepted_endpoints=1217 max_delays_ns=46.666
    SIGNOFF PASS dseq: 31 passed; not applicable: frozen, levels, faults

The density run took 39 minutes and found TM2.c alone:

::

    OPEN  drc          3 of 4 items passed, 2361 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (1259.04, 903.42) in dseq [open: the kit's density deck holds the chip's rules, ...]
    SIGNOFF PARTIAL dseq_density (not signed off): 0 passed; open: drc; not run: ...

Every own check passed: the four-state reset, the LANES = 4 run, sum wrap,
LANES refusal, the floorplan and routed-design checks, scan shift through
all 8 chains, clock insertion delay (mean clk to axi_clk difference 0.006,
0.025 and 0.019 ns at the slow, typical and fast corners), the reset tree's
spacing (nearest other wire 0.46 um), LEF antenna data on 226 ports and the
integration timing (worst setup +0.233 ns at fec_ready). ``make signoff``
ended with exit 0 after 98 minutes.

Run 23
------

``make release`` on run 22's build, from the same checkout, found every stage
up to date and ran the sign-off with its release bars, which leave nothing
open, in 46 minutes. It passed, and the own checks passed again:

::

    PASS  lvs          10 of 10 items passed, 2408 s
    PASS  drc          3 of 3 items passed, 2754 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dseq: 31 passed; not applicable: frozen, levels, faults

report.json gives the verdict PASS with release set and no check left out.
Every figure equals run 22's and run 19's, so runs/signoff.csv, recorded by
run 19 with ``--record``, holds the release's figures, and neither run
renewed it. ``make release`` ended with exit 0 after 52 minutes.

============================  ==========  ==========  ==========
figure                        run 19      run 22      run 23
============================  ==========  ==========  ==========
verdict                       OPEN        PASS        PASS
checks passed                 29          31          31
setup slack, slow (ns)        +0.234      +0.234      +0.234
hold slack, fast (ns)         +0.110      +0.110      +0.110
power (mW)                    213.9       213.9       213.9
static drop, worse rail (%)   0.076       0.076       0.076
placed cells                  148,331     148,331     148,331
density run                   in drc      TM2.c only  (not run)
============================  ==========  ==========  ==========

Not run or not met
------------------

* The density run is SIGNOFF PARTIAL by its nature (only drc), with TM2.c
  open as the chip's rule.
* Sign-off's extraction does not see the metal fill, as in run 19.
* ``make faults`` was not run again on run 22's build, whose layout is run
  19's; it passed there.

Extra DRC rules
---------------

Run 24, ``make extra-rules`` on run 22's build, alone on the machine, began
at 09:33 UTC, after run 23 had ended. The machine was shut down before
10:02 UTC, at most 29 minutes into the run, and its log, its memory samples
and its build folder were lost with the machine, so how far it got and what
memory it took are not known. It gave no verdict.

Run 25 began the same target from a clean checkout of 757353f (whose layout
is 3917f01's), beginning with an empty build, at 14:15 UTC, alone on the
machine. The flow rebuilt the layout in about three minutes, and the drc
check had begun to export the layout when the run was stopped at 14:20 UTC,
before any rule deck ran, to give the machine to release 1.1's run (run 28),
which could not wait for a run of several hours.

Run 31 is ``make extra-rules`` at 489024f on the workspace build, whose
release 1.0 final DEF is byte-equal to the release's (sha256
3bd59219f7b5612d), alone on the machine, from 18:58 to 19:59 UTC. The target
streamed the GDS and ran sign-off's drc check of signoff/dseq.toml with
``extra_rules = true``, at 8 threads. Sign-off split the extra rules into
six decks beside its tiled, front, back and well decks, four of them
running at a time when looked at; the longest, one extra deck, took 56 minutes and 6.2 GB. The whole run
took 61 minutes 21 s; its largest process peaked at 7.5 GB, and the machine
showed 17 GB in use at 15 minutes in::

    PASS  drc          3 of 3 items passed, 3656 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL dseq_extra (not signed off): 1 passed; not run: ...

The deck item reads ``ran 862 KLayout rules`` (590 without the extra rules),
with no marker. Density is judged by the density run of ``make signoff``
(run 22). The kit's extra rules have now run to the end on release 1.0's
filled layout; run 32 ran them on release 1.1's GDS (Release 1.1's ECO
route).

