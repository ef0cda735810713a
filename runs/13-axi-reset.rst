The AXI slave's reset handshake
===============================

The fault
---------

When axi_rst_n fell after the middle clk edge of an axi_clk cycle in which a
write was offered, the port's awready and wready fell at once, as the
interface's Resets section wants, but the slave formed its take terms from
its readies before that gate. Its state is reset only by the clocked copy of
axi_rst_n, two axi_clk edges after the fall, so at the next axi_clk edge it
took the address and data that the port had refused and issued the write.
The register side closes its own clocked copy of the reset one clk edge
later, and applied it. ENABLE and CHAN_CFG were written alike, and a read
address was taken the same way. When the fall came before the middle clk
edge, or the valids fell with it, the register kept its value, which is
what every phase of the locked test=axi_reset did, so no bench run saw it.
Releases 1.0 and 1.1 carry the fault.

Mend and test
-------------

The fifth patch of eco/release-1.2 gates the slave's readies with its reset
(the synchronizer's output, asserted at once and released on an axi_clk
edge), so the take terms, the state and the port see one ready. The port's
outputs are unchanged in every cycle.

The sixth patch adds two phases to release 1.2's copy of test=axi_reset,
after the existing nine, so their random draws stay as they were. Each
offers a write to ENABLE (phase 9) or to the CHAN_CFG of channel LANES - 1
(phase 10) with address and data together, drops axi_rst_n 0.833 ns after
the middle clk edge, keeps the valids up to the next axi_clk edge, and reads
the register after the reset. Each stops the run unless the timing is the
intended one, and prints it::

    axi_reset phase 9: axi_rst_n fell 0.833 ns after the middle clk edge and 5.833 ns before the axi_clk edge
    axi_reset phase 9: at that edge awvalid and wvalid were high and awready and wready low

Phase 10 writes CFG_LOW. The existing phases write CFG_HIGH, whose writable
bits equal the case's setting of that channel, so a wrongly applied write of
it would not show. The case's traffic outlasts the new phases (they end at
cycle 1100 of 6563), so the generated cases do not change.

On a copy without the fifth patch (``make axi-reset-unmended-1.2``) the run
fails on phase 9::

    ERROR at cycle 1057: a write refused at the axi_clk edge after the AXI reset (phase 9) changed 0x008 from 0x000000ff to 0x0000007f
    BENCH FAIL

With phase 9 left out, the same copy fails on phase 10 (CHAN_CFG changed
from 0x1f1f0ff3 to 0x00000660). With the mend all twelve runs pass in the
simulator and in Verilator, and seeds 1 to 40 of test=axi_reset pass with
it and fail without it. These probes ran on scratch copies outside the
build.

The port traces now run release 1.1's bench on both releases' RTL, since
release 1.2's copy of the bench holds phases that release 1.1's RTL fails.
On release 1.1's bench the traces stay equal in every cycle of all twelve
runs.

Runs 51 to 53
-------------

Release 1.2's RTL changed, so it was laid out again from synthesis with the
same settings. Run 51 is ``make route-1.2``, ``gds-1.2`` and ``views-1.2``
in a working tree at c29eddc, with sign-off's slack and power checks and
the own checks on the result. Run 52 is ``signoff run --record`` on the
checks that give the recorded figures, which wrote release 1.2's row of
runs/signoff.csv (fd9d043). Run 53 is ``make release-1.2`` from a clean
checkout of 5df1558 with an empty build. Its final DEF is byte-equal to run
51's (sha256 24e6b6c69a9e3ebc).

Run 53's sign-off with the release bars passed::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  power        4 of 4 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  gatesim      24 of 24 items passed, 652 s
    PASS  rtl          7 of 7 items passed, 856 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  lvs          10 of 10 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=191.29 period_ns=6.666 setup_slack_ns=0.18445 hold_slack_ns=0.091284 ...
    SIGNOFF PASS dseq_1_2: 31 passed; not applicable: frozen, levels, faults

The mutants check caught 29 of 30 drawn mutants and 20 of 20 control
mutants, one set aside; the survivor is bit 21 of the constant-modulus
modulus stuck at 0, as in run 48. The RTL check left 4051 of 50903 compare
points to its random runs. IR drop was 0.069% on VSS. The density
configuration found TM2.c alone, the chip's rule::

    OPEN  drc          3 of 4 items passed, 1212 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

Every own check passed but the clock arrival, reported open as
signoff/pending lists it: the four-state reset, LANES = 4, sum wrap, LANES
refusal, the floorplan, scan shift through all eight chains, pin antenna
data, reset tree spacing, the integration timing, the pins against release
1.1's LEF (LEF and routed DEF) and the port traces. The whole target took
52 minutes at 8 threads, with a CI run beside it, at a peak of 14.3 GB for
its largest process, and ended with exit 0. ``make faults-1.2``, run in the
working tree on run 51's layout, saw each of its checks fail on its fault
input, the AXI reset test on the unmended copy among them.

CI in a fresh clone of 5df1558 with an empty HOME, at four threads for the
layout lane and two for each function lane, passed 26 of 26 steps in 765 s.

=============================================  ====================  ====================
figure                                         run 48 (4dc235d)      run 53 (5df1558)
=============================================  ====================  ====================
power on the workload                          190.8 mW              191.3 mW
setup slack, slow corner                       +0.184 ns             +0.184 ns
hold slack, fast corner                        +0.069 ns             +0.091 ns
cells after synthesis (sign-off's count)       124,633               124,578
wire length                                    7.25 m                7.43 m
mean register arrival of clk, slow corner      2.321 ns (+0.228)     2.410 ns (+0.317)
worst model optimism against flat timing       0.139 ns              0.085 ns
worst setup, neighbours at release 1.1's mean  +0.329 ns             +0.532 ns
worst hold, neighbours at release 1.1's mean   +0.120 ns             +0.123 ns
=============================================  ====================  ====================

The mean arrival moved 0.09 ns later. The clock tree stage balances its
zones in rounds, each padding the zones to the latest one, and the new
placement left channel_west's tree deeper: in round 3 its mean rose from
2.115 to 2.258 ns, and round 4 padded the other zones up to it, ending at
an estimate of 2.296 ns against the stage's aim of 1.993 ns. The trunk pads
that aim at release 1.1's mean only ever add delay, so none were placed.
The integration check now passes: the slow model's worst optimism fell from
0.139 ns to 0.085 ns, at s_axi_rdata[25].

Not done: the clock tree's balance was not changed, so arrival_1_2 stays
open at the new figure. The new phases drop the reset at one point of the
cycle and offer writes only; a read address, or a write's address or data
alone, held through such an edge is not tested.
