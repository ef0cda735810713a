Reset reach and release 1.2's clock arrival
===========================================

The fault
---------

Release 1.2's fifth patch put the slave's reset, the output of the
asynchronously asserted synchronizer u_rst_axi, into awready, wready and
arready, so that the take terms follow the port's handshake. The take terms
also loaded request_toggle, request_write, request_address, request_data and
request_strobe, which clk captures. A fall of axi_rst_n inside their setup
window could leave the toggle and each payload bit to resolve on its own,
and the register side, whose clocked copy of the reset closes one clk edge
later, could serve a request with mixed bits. The dseq specification,
section Clocks and resets, keeps every reset edge away from such flops and
the logic that feeds them. Zero-delay simulation cannot show it, and
sign-off's timing does not propagate clear arcs.

The check
---------

``make reset-reach`` (scripts/reset_reach.tcl, run by the layout tool on the
synthesized netlist in functional mode) follows rst_n and axi_rst_n forward
through every asynchronous clear to the register's outputs, lists each
register, clock gate and SRAM whose data, enable or scan input is reached,
and fails where such a register, or one cleared at once, feeds the other
clock. On run 53's netlist it failed on the five request registers::

    u_axi.request_toggle (register, axi_clk, 1 of 1) reached from axi_rst_n
      reset: axi_rst_n > u_rst_axi.stages[1]/RESET_B > _2204_ > _2205_ > _2212_ > u_axi._243_ > ... > u_axi.request_toggle/D
      capture: u_axi.request_toggle > u_regs._0777_ > u_regs.acknowledge_toggle/D

It also found two paths that releases 1.0 and 1.1 carry, on the clk side
(``make reset-reach``, ``make reset-reach-1.1``)::

    u_regs.core_ready (register, clk, 1 of 1) reached from rst_n
      reset: rst_n > u_rst_core.stages[1]/RESET_B > _2302_ > u_core.u_issue.core_busy/RESET_B > _2303_ > u_regs._1210_ > u_regs.core_ready/D
      capture: u_regs.core_ready > _2246_ > u_axi._386_ > u_axi.open/D
    FAIL: 277 groups of 4324 cells reached, 4321 on clk and 3 on axi_clk, 2 failing groups of 17 cells

The second is response_data[15:0], which took STATUS and DROPS straight
from FIFO flags, restart flags and drop counters that a core reset clears at
once. core_ready's path is open in the clk cycle after a restart ends, where
core_ready and core_busy are both low, which the RTL's comment had missed.

Mend
----

Patch 05 now keeps the reset gate in the take terms, which set only flops
that stay in axi_clk (held address and data, read grant, busy, response and
a new launch flag), and the request is launched from the launch flag one
axi_clk cycle later. The payload loads on the ready alone. Every response
comes one axi_clk cycle later than in releases 1.0 and 1.1. Patch 07 gives
core_ready a clocked copy of core_busy and reads STATUS and DROPS from a
16-bit copy taken on every clk edge. All twelve bench runs pass on the new
copy, phases 9 and 10 of test=axi_reset included, and ``make
axi-reset-unmended-1.2`` still fails on phase 9. The port traces are now
compared with release 1.1's RTL carrying patches 05 and 07, and are equal
in every cycle of all twelve runs. On the mended copy the check passes::

    PASS: 349 groups of 3757 cells reached, 3744 on clk and 13 on axi_clk, 0 failing groups of 0 cells

``make faults-1.2`` synthesizes a copy whose payload loads on the take terms
again, and the check fails there on request_address, request_data and
request_strobe.

The clock arrival
-----------------

The clock tree stage balanced its zones in rounds, each padding every zone
up to the latest of that round. The first pad ahead of a branch driver
drives the driver's large input and gives about twice a chained pad's delay,
so each round overshot and the next padded all zones up again (run 53: an
estimate of 2.296 ns against an aim of 1.993 ns). The latest zone was itself
late for a reason of its own: the spine's 7,500 gated registers sit behind
the branch driver, the gates' driver, a tree to 104 gates, the gate and a
second tree.

With balance_fixed_target, release 1.2's flow takes the latest zone of the
first reading as the target and leaves it alone. Every other zone takes one
pad a round while half its measured next step fits below the target, and
the pad beside its driver is then sized among buf_1 to buf_8. hub_gate_zones
hangs the gates' drivers of the spine halves and the west window channel on
the hub, and balances their gated registers as zones of their own, and the
trees to the gates use inv_8 and inv_16. Release 1.0's flow sets none of
these; its clock tree database rebuilt byte-equal with the new script.

At the clock tree stage of the mended RTL::

    clock tree: round 1 tile_2 mean arrival 2.049 ns against 2.049 ns
    clock tree: spine_north_gates has 1 pads and a mean arrival of 2.038 ns against 2.049 ns
    clock tree: clk registers mean arrival 2.041 ns

=============  ========  ==================  ==================  ==================
corner         clock     release 1.1         run 53              run 56
=============  ========  ==================  ==================  ==================
slow           clk       2.093               2.410 (+0.317)      2.131 (+0.038)
slow           axi_clk   2.086               2.393 (+0.307)      2.131 (+0.045)
typical        clk       1.358               1.559 (+0.201)      1.390 (+0.032)
typical        axi_clk   1.332               1.497 (+0.165)      1.325 (-0.007)
fast           clk       0.942               1.078 (+0.136)      0.967 (+0.025)
fast           axi_clk   0.922               1.015 (+0.093)      0.890 (-0.032)
=============  ========  ==================  ==================  ==================

Every figure is within the 50 ps, and arrival_1_2 left signoff/pending.

Runs 54 to 57
-------------

Run 54 is ``make acquisition-sweep`` at 4989a8b (seeds 1 to 1300 of the
reference model's channel generator, both DD steps, four processes, under
ten minutes)::

    qam   DD step             acquired   missed   worst mean abs(u)^2 of the acquired
    64    sequence (mu_ff 6)      1300        0   447
    64    model (mu_ff 7)         1300        0   794
    256   sequence (mu_ff 6)      1294        6   664
    256   model (mu_ff 7)         1296        4   1450

The sequence missed 256-QAM on seeds 13, 257, 673, 715, 939 and 1137 (mean
abs(u)^2 2,814 to 11,739), and the model's own DD step on seeds 673, 715,
1156 and 1299.

Run 55 is ``make route-1.2 gds-1.2`` in a working tree at 624defb with the
clock tree change uncommitted, with ``make insertion-delay-1.2`` and
sign-off's slack and power checks on the result: setup +0.199 ns, hold
+0.111 ns, 190.4 mW. Run 56 is ``make signoff-1.2 SIGNOFF_FLAGS=--record``
at f8b843d, which laid the design out again (the settings' comment had
changed), byte-equal to run 55 (final DEF sha256 beee7c526dd5e81d), and
renewed release 1.2's row of runs/signoff.csv.

The neighbours' budgets at release 1.1's mean arrivals came from the
integration check's timing step on run 56's views and flat readings, run by
hand in a scratch folder with the latencies set to release 1.1's means:
worst setup +0.675 ns at fec_ready (slow), worst hold +0.042 ns at
s_axi_rdata[1] (fast). The check as ``make own-checks-1.2`` runs it, at
release 1.2's own means, gave +0.646 ns and +0.074 ns, with the models
within 0.082 ns of flat timing.

Run 57 is ``make release-1.2`` from a clean checkout of 24a3dad with an
empty build. Its final DEF is byte-equal to run 56's, and its sign-off with
the release bars passed::

    PASS  gatesim      24 of 24 items passed, 703 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  rtl          7 of 7 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  lvs          10 of 10 items passed, 1419 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=190.4 period_ns=6.666 setup_slack_ns=0.19916 hold_slack_ns=0.11105 ...
    SIGNOFF PASS dseq_1_2: 31 passed; not applicable: frozen, levels, faults

The density configuration found TM2.c alone, the chip's rule, and every
own check passed: the four-state reset, LANES = 4, sum wrap, LANES refusal,
the clock arrival, scan shift through all eight chains, reset tree spacing,
pin antenna data, the integration timing, the port traces, the reset reach
and the pins against release 1.1's LEF (LEF and routed DEF). The whole
target took 55 minutes at 8 threads, with a CI run beside it, and ended with
exit 0.

The mutants check caught 29 of 30 drawn mutants and 20 of 20 control
mutants, one set aside; the survivor is bit 21 of the constant-modulus
modulus stuck at 0, as before. The RTL check left 4061 of 50960 compare
points to its random runs. IR drop was 0.130% on VDD, at a clock buffer of
tile 1. ``make faults-1.2`` on run 56's build saw each of its checks fail on
its fault input, the reset reach check among them.

The first CI run, in a fresh clone of 9644558, failed one step of 27:
port-trace-1.2 wrote its reference copy's log into release 1.2's checks
folder, which an empty build does not have yet. With that folder made first
(40216e4), CI in a fresh clone with an empty HOME passed 27 of 27 steps in
721 s, beside run 57's sign-off.

=============================================  ====================  ====================
figure                                         run 53 (5df1558)      run 57 (24a3dad)
=============================================  ====================  ====================
power on the workload                          191.3 mW              190.4 mW
setup slack, slow corner                       +0.184 ns             +0.199 ns
hold slack, fast corner                        +0.091 ns             +0.111 ns
cells after synthesis (sign-off's count)       124,578               124,705
wire length                                    7.43 m                7.29 m
clock tree sg13g2_inv_16                       2,143                 2,315
mean register arrival of clk, slow corner      2.410 ns (+0.317)     2.131 ns (+0.038)
worst model optimism against flat timing       0.085 ns              0.082 ns
worst setup, neighbours at release 1.1's mean  +0.532 ns             +0.675 ns
worst hold, neighbours at release 1.1's mean   +0.123 ns             +0.042 ns
=============================================  ====================  ====================

Run 57's figures at release 1.1's mean clock the AXI master at release
1.1's axi_clk mean as well; with it at release 1.2's own mean the worst hold
is +0.074 ns at the same pin, s_axi_rdata[1].

Not checked: the reset reach check reads the synthesized netlist in
functional mode and starts at the reset ports, so shift mode, reset
release, layout buffers and a master's valids dropped by its own reset are
outside it. The status copy returns the addressed register only because the
slave holds the address a cycle before it launches the request, which the
bench's STATUS and DROPS reads cover but no assertion states.

Patch 07 and the readies
------------------------

Run 58 compared release 1.2's port traces with release 1.1's RTL carrying
patch 05 alone (``make port-trace-1.2
R12_TIMING_PATCHES=eco/release-1.2/05-axi-reset-handshake.patch``). Every one
of the twelve runs first differs at axi_clk cycle 38, after the restart that
follows power-up::

    test=workload: first difference at axi cycle 38: s_axi_awready 1 -> 0, s_axi_wready 1 -> 0
    PORT TRACE FAIL

core_ready now follows a clocked copy of core_busy, so it rises one clk
cycle later after a restart, and where that moves its rise past an axi_clk
edge the readies rise one axi_clk cycle later. They still rise within the
100 clk cycles that the dseq interface allows. With patches 05 and 07 in the
reference the traces are equal, so the interface's list of release 1.2's
differences and the integration notes now name this one too.
