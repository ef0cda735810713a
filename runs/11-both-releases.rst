Both releases at one commit
===========================

At 5b8281c, rtl/, tb/, tests/, model/, constraints/ and flow/ hold release
1.0's content as released at 3917f01 (flow/ adds release 1.1's ECO script,
which release 1.0's build does not read), with no release macro, and release
1.1's source changes stand in eco/release-1.1 as two patches, which ``make
sources-1.1`` applies to a copy in build/dseq_1_1/src. Runs 38 to 41 built
and signed off both releases from one clean checkout of that commit, at 8
threads, beginning with an empty build.

Run 38
------

Run 38 is ``make release`` from a clean checkout of 5b8281c, from 04:08 to
04:55 UTC. Synthesis took 9 s and the layout about 5 minutes; the final DEF
is byte-equal to the release's (sha256 3bd59219f7b5612d). The sign-off with
the release bars passed::

    PASS  bench        15 of 15 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  gatesim      22 of 22 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 736 s
    PASS  lvs          10 of 10 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=213.89 period_ns=6.666 setup_slack_ns=0.2341 hold_slack_ns=0.11019 ...
    SIGNOFF PASS dseq: 31 passed; not applicable: frozen, levels, faults

The density configuration found TM2.c alone, the chip's rule::

    OPEN  drc          3 of 4 items passed, 1043 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

and every own check passed: the four-state reset, the LANES = 4 run, sum
wrap, LANES refusal, the floorplan check, scan shift, clock insertion delay,
the reset tree's spacing, LEF antenna data and the integration timing. The
whole target took 46 minutes 35 s, at a peak of 15.1 GB for its largest
process, and ended with exit 0.

Run 39
------

Run 39 is ``make release-1.1`` on run 38's build, from 04:55 UTC. It copied
and patched the sources (5 s), synthesized the patched RTL (7 s), found the
changed registers, copied their cones and ran the ECO (41 s), streamed the
GDS, proved the synthesized netlist against the patched RTL and the ECO's
netlist against it, and wrote release 1.1's views. The ECO's final DEF is
byte-equal to run 30's (sha256 79e62fec31ee7a2d). Its sign-off passed every
check that it finished, the bench with test=acquire_from_reset on the copy
among them::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 480 s
    make: *** [Makefile:464: release-1.1] Killed

and was then killed by the kernel's out-of-memory killer (the sign-off
process at 14.4 GB), because run 40 had been started beside it on the same
machine. Two whole sign-offs of this design do not fit in 47 GB together;
run 41 repeated the target alone.

Run 40
------

Run 40 is ``make signoff`` of release 1.0 on run 38's build, from 04:56 to
05:37 UTC, beside run 39 until that was killed. Every stage was up to date.
The sign-off passed, with the same figures as run 38::

    PASS  bench        15 of 15 items passed, 31 s
    PASS  gatesim      22 of 22 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 748 s
    PASS  lvs          10 of 10 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1267 s
    SIGNOFF PASS dseq: 31 passed; not applicable: frozen, levels, faults

The density configuration found TM2.c alone (``OPEN  drc  3 of 4 items
passed``, the open item the chip's rule), and every own check passed, as in
run 38. The whole target took 41 minutes 10 s, at a peak of 15.0 GB for its
largest process, and ended with exit 0.

Run 41
------

Run 41 is ``make release-1.1`` on run 38's build again, alone on the
machine, from 05:42 to 06:22 UTC. The copy, the ECO and the views were up to
date from run 39. The sign-off with the release bars passed::

    PASS  bench        16 of 16 items passed, 47 s
    PASS  gatesim      24 of 24 items passed, 483 s
    PASS  coverage     3 of 3 items passed, 518 s
    PASS  frozen       7 of 7 items passed, 697 s
            note: placement: frozen.except allows 119 changes
    PASS  rtl          7 of 7 items passed, 982 s
    PASS  lvs          10 of 10 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=213.9 period_ns=6.666 setup_slack_ns=0.2341 hold_slack_ns=0.11019 ...
    SIGNOFF PASS dseq_1_1: 32 passed; not applicable: levels, faults

The density configuration found TM2.c alone (``OPEN  drc  3 of 4 items
passed``), and every own check passed, those of the sources on the patched
copy (``DSEQ_SOURCES=build/dseq_1_1/src``): the four-state reset, the
LANES = 4 run, sum wrap, LANES refusal, scan shift, clock insertion delay,
the reset tree's spacing, LEF antenna data and the integration timing. The
whole target took 39 minutes 56 s, at a peak of 17.0 GB for its largest
process, and ended with exit 0.

At 5b8281c, both releases thus rebuild byte-equal from one clean checkout
and give SIGNOFF PASS with the release bars (runs 38 and 41), and release
1.0's ``make signoff`` passes too (run 40).

Beside the runs
---------------

``make faults`` on the working build of 5b8281c (run 38's layout, built the
same way) ended with exit 0 in 4 minutes: every own check failed on its fault
input, and the copy of release 1.1's sources stopped at release 1.1's first
patch with its hunk moved by 100 lines::

    patching file rtl/dseq_regs.v
    Hunk #1 succeeded at 29 (offset -100 lines).
    eco_sources: build/dseq/checks/eco_fault/offset.patch does not apply exactly

.ci/run in a fresh clone of 38b90dd (5b8281c with a tools note), with an
empty HOME, at 8 threads, passed 15 steps and failed none in 9 minutes 50 s:
release 1.0's bench (15 of 15 items) and release 1.1's design, bench (16 of
16), coverage (3 of 3) and mutants (2 of 2) on the patched copy among them.

At 45a3561
----------

45a3561 is 5b8281c with release 1.1's copy script relabelled, the test
patch's header extended, the synthesis and proof scripts without a release
macro again (as at 3917f01) and the records of runs 38 to 41. Runs 42 to 44
repeated the three targets from one clean checkout of it, at 8 threads,
beginning with an empty build, on a new machine of the same size (15 cores
at 2.0 GHz, 47 GB).

Run 42
~~~~~~

Run 42 is ``make release`` from the clean checkout, from 06:32 to 08:10 UTC;
``make ci`` (in a clone of its own) and ``make faults`` (on a third build)
ran beside it until 07:06. Synthesis took 14 s and the layout about 8
minutes; the final DEF is byte-equal to the release's (sha256
3bd59219f7b5612d). The sign-off with the release bars passed::

    PASS  bench        15 of 15 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  gatesim      22 of 22 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  rtl          7 of 7 items passed, 1494 s
    PASS  lvs          10 of 10 items passed, 2331 s
    PASS  drc          3 of 3 items passed, 2580 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=213.89 period_ns=6.666 setup_slack_ns=0.2341 hold_slack_ns=0.11019 ...
    SIGNOFF PASS dseq: 31 passed; not applicable: frozen, levels, faults

The density configuration found TM2.c alone, the chip's rule::

    OPEN  drc          3 of 4 items passed, 2416 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

and every own check passed: the four-state reset, the LANES = 4 run, sum
wrap, LANES refusal, the floorplan check, scan shift, clock insertion delay,
the reset tree's spacing, LEF antenna data and the integration timing. The
whole target took 1 hour 37 minutes 50 s, at a peak of 15.1 GB for its
largest process, and ended with exit 0. It took twice as long as run 38:
sign-off's drc check and the density deck took twice their time of run 38,
the density deck with only the own checks beside it.

Run 43
~~~~~~

Run 43 is ``make release-1.1`` on run 42's build, alone on the machine,
from 08:10 to 09:39 UTC. It copied and patched the sources (11 s),
synthesized the patched RTL (16 s), found the changed registers, copied
their cones and ran the ECO (114 s), streamed the GDS, proved the
synthesized netlist against the patched RTL and the ECO's netlist against
it, and wrote release 1.1's views. The ECO's final DEF is byte-equal to run
30's (sha256 79e62fec31ee7a2d). The sign-off with the release bars passed::

    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  gatesim      24 of 24 items passed, 927 s
    PASS  frozen       7 of 7 items passed, 1167 s
            note: placement: frozen.except allows 119 changes
    PASS  rtl          7 of 7 items passed, 1687 s
    PASS  lvs          10 of 10 items passed, 2544 s
    PASS  drc          3 of 3 items passed, 2715 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=213.9 period_ns=6.666 setup_slack_ns=0.2341 hold_slack_ns=0.11019 ...
    SIGNOFF PASS dseq_1_1: 32 passed; not applicable: levels, faults

The density configuration found TM2.c alone::

    OPEN  drc          3 of 4 items passed, 2086 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

and every own check passed, those of the sources on the patched copy: the
four-state reset, the LANES = 4 run, sum wrap, LANES refusal, the
floorplan check, scan shift, clock insertion delay, the reset tree's
spacing, LEF antenna data and the integration timing. The whole target took
1 hour 28 minutes 50 s, at a peak of 18.5 GB for its largest process, and
ended with exit 0.

Run 44
~~~~~~

Run 44 is ``make signoff`` of release 1.0 on run 42's build, alone on the
machine, from 09:39 to 10:53 UTC. Every stage was up to date. The sign-off
passed, with the same figures as run 42::

    PASS  bench        15 of 15 items passed, 55 s
    PASS  gatesim      22 of 22 items passed, 1032 s
    PASS  rtl          7 of 7 items passed, 1344 s
    PASS  lvs          10 of 10 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2264 s
    SIGNOFF PASS dseq: 31 passed; not applicable: frozen, levels, faults

The density configuration found TM2.c alone (``OPEN  drc  3 of 4 items
passed, 2132 s``, the open item the chip's rule), and every own check
passed, as in run 42. The whole target took 1 hour 14 minutes 39 s, at a
peak of 15.1 GB for its largest process, and ended with exit 0.

At 45a3561, both releases thus rebuild byte-equal from one clean checkout
and give SIGNOFF PASS with the release bars (runs 42 and 43), and release
1.0's ``make signoff`` passes too (run 44).

Beside runs 42 to 44
~~~~~~~~~~~~~~~~~~~~

.ci/run in a fresh clone of 45a3561, with an empty HOME, at 8 threads,
beside run 42, installed xvfb (this machine had none) and passed 15 steps
and failed none in 17 minutes 14 s: release 1.0's lock and bench (15 of 15
items) and release 1.1's design, bench (16 of 16), coverage (3 of 3) and
mutants (2 of 2) on the patched copy among them.

``make faults`` on a working build of 45a3561, from an empty build, ended
with exit 0 in 16 minutes 7 s, the layout and views included: every own
check failed on its fault input, and the copy of release 1.1's sources
stopped at release 1.1's first patch with its hunk moved by 100 lines::

    Hunk #1 succeeded at 29 (offset -100 lines).
    eco_sources: build/dseq/checks/eco_fault/offset.patch does not apply exactly
