The releases at the head
========================

Release 1.0 was signed off at 3917f01 (runs 22 and 23), before the bench run
test=acquire_from_reset existed. Release 1.1 added that run, which fails on
release 1.0's RTL and netlists by design (its CHAN_CFG reset value does not
acquire), and signoff/dseq.toml, release 1.0's configuration, listed the
run's bench and gatesim rows as open. Runs 35 and 36 rebuilt release 1.0 at
the head from a clean checkout to see what its sign-off gives there, and
run 37 built and signed off release 1.1 on the same build.

Run 35
------

Run 35 is ``make release`` from a clean checkout of 6430518, beginning with
an empty build, from 22:39 to 23:08 UTC at 8 threads. The flow rebuilt every
stage from synthesis to the GDS, the views and the equivalence proofs; the
final DEF is byte-equal to the release's (sha256 3bd59219f7b5612d). The
sign-off with the release bars failed, as a release may leave nothing open::

    FAIL  bench        15 of 16 items passed, 29 s
            fail run/test=acquire_from_reset: BENCH FAIL, after: difference at cycle 229:
            channel 0 symbol 4 (item 4): ... [open: release 1.0's CHAN_CFG reset value ...]
    ERROR coverage     1 of 2 items passed, 30 s
            error run: run test=acquire_from_reset of dseq_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 57 s
            error run: with no mutant on, run test=acquire_from_reset of dseq_tb does not pass ...
    FAIL  gatesim      22 of 24 items passed, 399 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dseq (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, levels, faults

Every other check passed, and the figures equal run 22's (setup +0.234 ns,
hold +0.110 ns, 213.9 mW); the committed views are held (rebuilt, 3 of 3).
The coverage and mutant checks need every bench run to pass unmutated, so on
release 1.0's RTL they stop at the new run, and their rows were not listed:
at the head, ``make signoff`` of release 1.0 would have ended in SIGNOFF FAIL
and not OPEN. b64b400 lists both rows in signoff/pending under dseq, with
that reason. ``make release`` stopped at the sign-off, so the density run
and the own checks did not run.

Run 36
------

Run 36 is ``make signoff`` on run 35's build, in the same checkout brought to
b64b400, from 23:25 UTC to 00:06 UTC at 8 threads. Every stage was up to
date. Sign-off listed the four rows as open and nothing else::

    OPEN  bench        15 of 16 items passed, 32 s
    OPEN  coverage     1 of 2 items passed, 37 s
    OPEN  mutants      0 of 1 items passed, 46 s
    OPEN  gatesim      22 of 24 items passed, 386 s
    SIGNOFF OPEN dseq (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, levels, faults

The density run found TM2.c alone, the chip's rule, and every own check
passed: the four-state reset, the LANES = 4 run, sum wrap, LANES refusal,
the floorplan and routed-design checks, scan shift, clock insertion delay,
the reset tree's spacing, LEF antenna data and the integration timing. The
whole target took 40 minutes 15 s, at a peak of 14.9 GB for its largest
process, and ended with exit 0.

Release 1.0 thus rebuilds unchanged at the head, and its sign-off there is
open on the one case that release 1.1 fixes and on the two checks that stop
at it. Its release bars can only be met again at its own commit.

Run 37
------

Run 37 is ``make release-1.1`` on run 35's build, in the same checkout
brought to ad73eea, from 00:14 to 01:02 UTC at 8 threads. The ECO stage ran
again on the rebuilt release 1.0 database (synthesis 8 s, the ECO 46 s, the
GDS 16 s), and its final DEF is byte-equal to run 30's (sha256
79e62fec31ee7a2d). The sign-off with the release bars passed::

    PASS  frozen       7 of 7 items passed, 600 s
            note: placement: frozen.except allows 119 changes
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dseq_1_1: 32 passed; not applicable: levels, faults

Its figures equal run 30's. The density run found TM2.c alone, the chip's
rule, and every own check passed, the integration check included. The whole
target took 47 minutes 25 s, at a peak of 18.1 GB for its largest process,
and ended with exit 0. Release 1.1 thus signs off at the head as it did at
938353b.
