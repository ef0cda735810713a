dseq design review
==================

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked step by step. A second reading of
the plan added two cases (S1 and S2), and the sign-off runs of the layout
added six (L1 to L6). Release 1.2 changes the architecture with clock gates
on the pipeline and a new layout, and its reading added nine (P1 to P9). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs (``test=NAME``). Where the covering
test is not yet run or not yet passing, the status column says so, and
signoff/pending lists it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - At LANES = 4 a tap write three cycles after its read meets the read of
       another group in the same single-port bank, and the loop has no spare
       cycle.
     - serious
     - The write comes 24/LANES cycles after its read. The SRAM wrapper
       asserts that a read and a write never meet. The loop at LANES = 8 is
       held to 21 cycles.
     - LANES = 4 run (``make sim-lanes4``) with the wrapper assertion, and the
       loop assertion at the error store in every bench run
     - passes: LANES = 4 run and loop assertion in every bench run
   * - R2
     - With every tap cleared, y = 0 and the constant-modulus error stays 0 for
       good. A re-enabled channel resumes with stale state.
     - serious
     - A restart that travels with the slot writes the initial taps (w_7 =
       1.0) and clears the channel's other state. Core reset release and
       channel enable both use it.
     - ``test=acquire``, ``test=restart``
     - passes
   * - R3
     - A pair for a disabled or absent channel fills its FIFO and blocks the
       shared sample port for every channel.
     - serious
     - Such pairs are accepted, dropped and counted per tag. Disabling a
       channel flushes its FIFO.
     - ``test=mixed``, LANES = 4 run with a pair tagged 6
     - passes
   * - R4
     - A reset asserted asynchronously in one domain reaches flops of the
       other domain inside their setup window, so a register takes a mix of
       old and new bits, or an address is taken and never answered.
     - serious
     - Each reset is brought into both domains. Flops that feed the other
       domain are reset through a synchronizer whose assertion is clocked
       too (S2). A transfer caught by a core reset completes with SLVERR.
       Reset ports are bounded by set_max_delay.
     - ``test=core_reset``, ``test=axi_reset``
     - passes
   * - R5
     - scan_en held constant in both modes leaves its tree untimed.
     - serious
     - Shift mode holds only scan_mode. scan_en is a timed input under the
       8.0 ns budget and the flow leaves it free.
     - shift-mode constraints; sign-off items constrained and slack in both
       modes
     - passes: constrained 19 of 19 in runs 8 and 9, and every shift-mode
       slack item in run 9
   * - R6
     - The locked limits carry neither the 3.0 ns insertion delay nor a tight
       cell ceiling.
     - serious
     - No change to the limits. The project's own script measures insertion
       delay over every sink of both clocks. The cell count is recorded at
       the first synthesis against the 140,000-cell trigger.
     - cell count in runs/; insertion-delay script on the routed layout
     - passes: 124,510 cells at the first synthesis and 125,899 at RTL
       freeze. Run 9: clk at most 2.242 ns at the slow corner, and the mean
       arrivals of clk and axi_clk 0.003, 0.020 and 0.023 ns apart at the
       slow, typical and fast corners
   * - R7
     - Group 1 cannot update taps 6 and 7 from its own read, because their
       previous samples are in pair 4.
     - minor
     - Pair 4 is held one cycle in the spine, so each group sees five pairs.
     - ``test=directed``
     - passes
   * - R8
     - The window advances before the visit is decided, so a disable at the
       slot's start loses a symbol.
     - minor
     - The whole slot is decided once at issue, before the window write.
     - ``test=enable_offsets``
     - passes
   * - R9
     - A mode switch lets one update mix two symbols' configurations.
     - minor
     - The stored error carries its symbol's mode and steps. A configuration
       write takes effect from the first slot issued after it.
     - ``test=switch``
     - passes
   * - R10
     - 32-bit sums can overflow, and a tree adds in another order than a
       serial model.
     - minor
     - Every 32-bit sum wraps modulo 2^32, so the order does not matter.
     - ``make sum-wrap``: the lanes, tiles and combiner at LANES = 8 and 4,
       on operands whose totals pass +-2^31 and on lane results of any
       32-bit value, every sum and y checked bit-exact
     - passes: at LANES = 8 with seed 1, 900 totals of products pass
       +-2^31. Of the sums of lane results, 3250 tile sums and 1712 totals
       pass it, and 983 of those totals wrap into the range that y shows
       unsaturated
   * - R11
     - The throughput figure depends on the source and on pipeline fill.
     - minor
     - The workload supplies one pair per channel each round in channel order,
       and the figure is taken between outputs over whole rounds.
     - ``test=workload`` (FIGURE cycles_per_symbol)
     - passes: 3.000 cycles per symbol
   * - R12
     - SRAM figures taken from the best table entry and the wrong corner.
     - minor
     - Read data goes straight into flops. The SRAM clock lead is scripted in
       the clock-tree stage, and hold is repaired at the slow corner.
     - setup and hold reports to the SRAM pins of the routed and filled
       layout (metal fill stage), and sign-off slack
     - passes: run 19, routed parasitics with fill. SRAM inputs +3.389 ns
       setup (slow) and +0.152 ns hold (fast), read data +0.884 ns setup
       (slow) and +1.542 ns hold (fast)
   * - R13
     - LANES = 6 is refused although the requirements accept 4 to 8.
     - minor
     - None. Mixed groups need a per-lane choice of operand and step, and the
       twelve SRAMs fix the release at 8.
     - ``make lanes-refused``: elaboration of dseq at LANES = 6, 5 and 9,
       after LANES = 8 elaborates
     - passes: each value stops at dseq_lanes_must_be_4_or_8 in the
       simulator. Synthesis is not part of the check
   * - R14
     - The hardened-tile fallback did not split the 3% drop.
     - minor
     - 1% for the tile and 2% for dseq if the fallback is taken.
     - static drop at both levels in that case
     - not taken
   * - S1
     - A channel returned from decision-directed to constant-modulus mode
       without a restart keeps its feedback taps, which can block
       reacquisition.
     - serious
     - In every symbol whose own mode is CM the lanes use and write zero for
       all feedback taps (dseq specification, section Tap update).
     - ``test=switch`` (switch back without a restart)
     - passes
   * - S2
     - A synchronous reset of crossing flops driven by a synchronizer with
       asynchronous assertion still asserts inside their setup window.
     - serious
     - A second synchronizer with clocked assertion and release resets every
       flop that feeds the other domain and the logic feeding it. The reset
       pulse is at least 4 axi_clk cycles. From release 1.2 on, no
       asynchronous assertion reaches such a flop's logic by any path: the
       slave's take terms set only axi_clk flops and the request leaves a
       cycle later, and the clk side reads core_busy, STATUS and DROPS
       through clocked copies.
     - ``test=core_reset``, ``test=axi_reset``, and ``make reset-reach`` on
       each release's synthesized netlist
     - passes on release 1.2 (run 56). Releases 1.0 and 1.1 fail the reach
       check at core_ready and response_data[15:0] and keep both paths
       (signoff/pending, reset_reach)
   * - L1
     - The core reset reaches tile 2 through a chain of about 40 buffers that
       turns back on itself, and misses recovery by 0.121 ns at sign-off
       (run 8) and by 0.253 ns on routed parasitics before the ECO (run 9).
     - serious
     - The placement stage builds the reset tree from the loads' places, by
       the bands between SRAM rows and a trunk in the spine, with repeaters
       every 250 um, double spacing and no later repair.
     - recovery at the slow corner after the clock tree and before the ECO
       (stage reports), sign-off slack and make ndr-spacing, run 19
     - passes: recovery +3.984 ns after the clock tree, +4.021 ns before the
       ECO, +4.023 ns at sign-off; no other wire within 0.42 um of the tree
   * - L2
     - The ECO adds 1,375 hold buffers and routes 3,779 nets again, padding
       1,898 ends that met hold by 0.094 ns or more to the global route
       stage's 0.2 ns margin (run 9).
     - minor
     - The ECO first repairs hold at its own margin of 0.05 ns, which the
       hold pass behind its setup repair then takes.
     - hold buffers of each stage and sign-off hold, run 19
     - passes: 125 hold buffers and 342 nets in the ECO (run 14: 4 and 107,
       see L4), sign-off hold +0.110 ns
   * - L3
     - The block carries no metal fill, so a chip fill step after sign-off
       changes its parasitics, and a fill that respects the LEF's
       obstructions leaves the die empty against the density rules.
     - serious
     - A fill stage after the ECO fills Metal1 to TopMetal1 in the database,
       away from pins and critical nets, and sign-off runs the kit's density
       rules.
     - the density run of make signoff, and the flow's slack before and
       after the fill, runs 14, 19 and 22
     - passes: every density rule of the block's layers passes; TopMetal2's
       global rule is the chip's (L5)
   * - L4
     - The global route stage pads 9,846 ends to its 0.2 ns hold margin with
       7,916 buffers, most of which met hold by 0.1 ns, and the routed design
       then misses setup by 0.110 ns before the ECO (run 14).
     - minor
     - The margin is 0.15 ns, from sign-off's hold slack of run 14's ends
       against the global route estimates (96% of the ends under 0.2 ns at
       sign-off stood within 0.06 ns of the estimate).
     - hold buffers of each stage, setup before the ECO and sign-off slack,
       run 19
     - passes: 2,383 buffers for 2,757 ends at global route, setup +0.068 ns
       before the ECO, sign-off setup +0.234 ns and hold +0.110 ns
   * - L5
     - The release configuration asks sign-off for the kit's density deck,
       whose global TopMetal2 rule (TM2.c, at least 25% over the die) is a
       rule of the chip. The block draws nothing on TopMetal2, so drc fails
       on TM2.c alone: SIGNOFF OPEN in run 19, and SIGNOFF FAIL at the
       release bars in run 21.
     - serious
     - The release configuration leaves the density deck out. A second
       configuration, dseq_density, includes it, adds the deck and is run
       by make signoff with only the drc check, TM2.c listed in
       signoff/pending as the chip's rule, so any other density marker
       fails it.
     - make signoff (run 22) and make release (run 23) from a clean
       checkout of 3917f01
     - passes: SIGNOFF PASS in both; the density run finds TM2.c alone
   * - L6
     - Release 1.0 resets CHAN_CFG to mu_ff 10, mu_fb 12, kp 4, ki 12.
       Software that enables a channel and later sets only the mode bit for
       decision-directed mode gets no lock: in the bench run
       test=acquire_from_reset on release 1.0's RTL and netlist, channel 0
       does not acquire (error power 52,640 to 61,539, 87 to 116 decision
       errors).
     - serious
     - Release 1.1 resets CHAN_CFG to the model's constant-modulus
       acquisition setting (mu_ff 6, mu_fb 7, kp 3, ki 12), made as an ECO
       on release 1.0's final database (make eco-1.1). Its change to the
       RTL, the model, the bench and the case generator is a patch in
       eco/release-1.1 that make applies to a copy of the sources; release
       1.0's sources stay as released, without the new run.
     - bench run test=acquire_from_reset on release 1.1's patched copy;
       make release and make release-1.1 from a clean checkout of 45a3561
       (runs 42 and 43; 5b8281c in runs 38 and 41), after run 28 failed on
       rst_n reaching the ECO's gate with no port buffer and on a missing
       record row
     - passes on release 1.1's RTL and netlist (error power 409 to 458, no
       decision error), and both releases give SIGNOFF PASS with the
       release bars at one commit (runs 42 and 43; release 1.1 first in run
       30). The run fails on release 1.0's RTL and netlist (run 35), which
       stays that release's known fault
   * - P1
     - A stage's clock gate enabled by the issuing slot's valid bit never
       opens in the first round after rst_n releases, which is eight restart
       slots with no symbol, so the centre tap 1.0 is never written. In
       traffic a symbol's tap write-back and accumulation fall in the next
       slot's cycles, so a bubble after a symbol would drop them.
     - serious
     - Each stage's enable is decoded from the symbol and restart flags of
       the slot that the stage holds, taken from the issue chain at the
       stage's cycle, and an assertion compares it with those flags counted
       in cycles from issue.
     - every bench run on release 1.2's RTL and netlists, and the port
       traces of every run against release 1.1's RTL with release 1.2's two
       AXI timing patches
     - passes: 16 of 16 bench items on the RTL and 24 of 24 on the
       netlists (run 56), and equal port traces on all twelve runs of
       release 1.1's bench
   * - P2
     - test=workload keeps all eight channels supplied, so nearly every slot
       carries a symbol and gating on bubbles alone saves almost nothing on
       the figure that power_mw is taken from.
     - serious
     - The gates close in the cycles of a slot in which a stage holds no new
       value (two of three in the back end and the error broadcast, one of
       two for the tap read registers), the clock tree is built with fewer
       and larger leaf drivers, and the target is 10% (192 mW). The dseq
       specification, section Power, derives each saving from release 1.1's
       power by group and unit.
     - sign-off power on the workload, release 1.1 against release 1.2
       (runs, Power of release 1.1 and release 1.2)
     - passes: 190.4 mW against 213.9 mW (run 56), 192 mW allowed
   * - P3
     - A new clock tree can move the mean clock arrival at the registers from
       which the port budgets count. A chip built for release 1.1 clocks the
       neighbours at release 1.1's mean, so a mean 0.3 ns earlier cuts
       fec_ready's 2.14 ns inside the block to 1.84 ns.
     - serious
     - The tree stage balances its zones to a fixed target without
       overshoot, drives the gates of the spine and the west window channel
       from the hub, and pads its root to a target mean. The mean arrival of
       clk and of axi_clk at each corner must stay within 50 ps of release
       1.1's, read from a reference written from release 1.1's final
       database.
     - make insertion-delay-1.2, and the integration check from release
       1.2's views
     - passes: within 45 ps at every corner for both clocks (run 56). In a
       chip built for release 1.1 the views meet every neighbour's budget
       (fec_ready +0.675 ns setup, s_axi_rdata[1] +0.042 ns hold)
   * - P4
     - The locked bench allows no new run and nothing inside dut, so a mutant
       of the gating logic that changes no port value (a gate open in every
       cycle) is seen by no bench test.
     - serious
     - Each gate enable has an assertion in release 1.2's RTL. A mutant that
       the assertions cannot answer is recorded with its reason.
     - sign-off's mutants check on release 1.2's copy, and hand-made mutants
       of the enables
     - passes: the mutants check catches 49 of 51 (run 56), one set
       aside at a gate's test pin; the survivor, a bit of the
       constant-modulus modulus that no run reaches, is data, not gating
       logic. Hand-made mutants of the enables fail on their assertions
   * - P5
     - CI built and checked only release 1.0's layout, so a landing with an
       unrouted gated clock or a failing gate enable in release 1.2's layout
       would pass.
     - serious
     - CI runs release 1.2's flow through routing, its early sign-off run,
       its floorplan, routed-design and pin checks, its clock arrival check
       and the equivalence of its routed netlist. Release 1.0's flow leaves
       CI, since make release rebuilds its DEF byte-equal.
     - the CI run
     - passes: a CI run in a fresh clone of 5df1558 ran release 1.2's
       flow and checks, 26 of 26 steps passing, the clock arrival step
       with P3's listed miss reported open
   * - P6
     - A gated register that misses a restart slot keeps a stale error, sum
       or tap read, so a channel restarted or enabled in mid-traffic
       resumes from wrong state.
     - serious
     - Every stage gate opens on restart slots as on symbol slots.
     - test=restart, test=enable_offsets, test=acquire_from_reset
     - passes on release 1.2's RTL and netlists (run 56)
   * - P7
     - With no output credit for many rounds every slot is a bubble, and the
       gated stages hold the last symbol's values until traffic resumes.
     - minor
     - Nothing reads a held value for a bubble slot. The first symbol after
       the stall loads every stage in its own cycles.
     - test=backpressure (two seeds), port traces against release 1.1
     - passes on release 1.2's RTL and netlists (run 56)
   * - P8
     - In scan shift a closed gate would stop its registers and break the
       chains.
     - serious
     - Every gate is the dseq_clock_gate wrapper with scan_en on its test
       enable, so it is open while the chains shift.
     - scan shift simulation through every chain of release 1.2's layout
       (make own-checks-1.2)
     - passes: scan shift through all eight chains of run 56's
       layout
   * - P9
     - A reset of one domain alone must leave the gated registers in a state
       from which the next slot is correct, and an access in the first cycle
       after each reset must see it.
     - serious
     - The gated registers hold no control state, and the enables come from
       the issue chain, whose flags are reset, so after rst_n releases the
       gates open only for the restart slots.
     - test=core_reset, test=axi_reset, the four-state reset check on
       release 1.2's copy
     - passes (run 56, and the four-state reset check)
