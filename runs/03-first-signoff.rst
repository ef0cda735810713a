First whole sign-off
====================

Runs 7 to 10 took the routed layout through the whole sign-off command, in
the func and shift modes at the slow, typical and fast corners. Runs 7, 8 and
10 built the layout from the commit named in the run table. Run 9 reused run
8's stages up to fill, whose inputs had not changed.

Run 7: capacitance and one setup path
-------------------------------------

Run 7 (layout of 2cc285c) was stopped before the DRC and LVS decks ended. Of
the checks that finished, two failed:

::

    FAIL  electrical   17 of 19 items passed
          u_core.u_window.read_q[71] Q drives 320.9 fF against 300 (func and shift, slow)
    FAIL  slack        38 of 39 items passed
          setup/func/slow: -0.006871 ns, tap_next[19] -> u_product.im_im_high[20] (tile 3, lane 1)

The structure check also failed on the 14 AXI inputs that no register reads.
They are listed now, with their reason, in the sign-off configuration. The
fix for the other two was the ECO stage (flow/eco.tcl), which repairs
capacitance and setup on the routed database and routes only the nets that it
changed.

Run 8: recovery on the core reset
---------------------------------

Run 8 (layout of 66cfba9, with antenna diodes at the inputs) was the first
complete run, and took 42 minutes at eight threads. Every check passed except
slack:

::

    FAIL  slack        38 of 39 items passed
          recovery/func/slow_1p08V_125C: -0.12093 ns, u_rst_core.stages[1]$_DFF_PN0_/Q to
          u_core.u_tile[2].u_edge.even_write_enable$_DFF_PP0_/RESET_B; 3 of 322 endpoints miss
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL dseq (not signed off): 28 passed; failed: slack

The failing path runs from the core reset synchronizer through the scan-mode
bypass and 40 single-load buffers to a tile 2 flop (6.2 ns of data). After
placement the reset tree already has 126 buffers for 318 loads, and later
repairs add more. The chain to tile 2 turns back on itself three times on
its way east.

The ECO stage had read this path at +0.079 ns after its repair, and sign-off
read -0.121 ns. The flow extracted with the nominal rules, while sign-off
takes 1.12 times the capacitance at the slow corner, and the platform's wire
values set every via to a tenth of the resistance that the technology LEF
gives. The capacitance explains most of the gap. On the same routed
database:

=============================================  ================  ==========
extraction                                     recovery (ns)     clk setup
=============================================  ================  ==========
flow's own (platform via values, nominal)      +0.079            +0.051
LEF via resistance, nominal capacitance        +0.050            +0.046
LEF via resistance, capacitance times 1.06     -0.066            +0.01
LEF via resistance, capacitance times 1.12     -0.181            -0.03
sign-off                                       -0.121            +0.054
=============================================  ================  ==========

The ECO stage and the flow check now read the routed parasitics with the
LEF's via resistance and a copy for each corner, scaled 1.12 at slow and 0.88
at fast (flow/parasitics.tcl). This reading is worse than sign-off's by
0.06 ns on the reset path and 0.08 ns on the worst clk path, which suits a
repair target. The ECO then started from -0.253 ns, resized 14 gates and, in
its hold pass, added 1375 buffers. It rerouted 3779 nets with no DRC marker.

A tree built by grouping the reset loads by place was tried on the placed
database, and was worse. The repeaters that the repair added to it still
zig-zagged between tile 0 and the spine, and the latest tile 0 flop was
reached after 6.1 ns at placement, against 4.1 ns with the repair's own tree.
The reset tree is left to the repair, and the ECO holds its timing.

Run 9
-----

Run 9 (1ad1eac) repeated the ECO with the new reading on the routed database
of run 8, whose earlier stages had the same inputs, and passed every check.
Its figures are recorded in runs/signoff.csv.

::

    PASS  slack        39 of 39 items passed
          recovery/func/slow_1p08V_125C: 0.23528 ns, u_rst_core.stages[1] to u_tile[2].u_edge.even_write_enable
          setup/func/slow_1p08V_125C: 0.14134 ns, u_tile[0].u_lane_1.tap_next[16] to u_product.im_re_high[21]
          hold/func/fast_1p32V_m40C: 0.16765 ns, scan_in[1] to u_input.g_channel[1] FIFO word 3 (SCD)
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed      0 of 155750 signal nets open, 0 shorts, 0 violations
    PASS  lvs          10 of 10 items passed    compared 301512 instances, 155752 nets and 228 ports
    PASS  drc          3 of 3 items passed      ran 590 KLayout rules
    PASS  coverage     3 of 3 items passed      lines 98.616 %, branches 96.381 %
    PASS  mutants      2 of 2 items passed      30 of 30 caught
    figures: synth_cells=1.2589e+05 cell_area_um2=2.3692e+06 power_mw=215.11 setup_slack_ns=0.14134
             hold_slack_ns=0.16765
    SIGNOFF PASS dseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ==============  ==============  ==============
figure                                run 8           run 9           limit
====================================  ==============  ==============  ==============
recovery, func, slow                  -0.121 ns       +0.235 ns       >= 0
setup, func, slow                     +0.054 ns       +0.141 ns       >= 0
hold, fast                            +0.134 ns       +0.168 ns       >= 0
standard-cell area                    2,364,580 um2   2,369,210 um2   -
power, workload, typical corner       214.97 mW       215.11 mW       -
verdict                               FAIL (slack)    PASS            PASS
====================================  ==============  ==============  ==============

The project's own checks on the same layout (make own-checks, flow-check and
faults) passed: insertion delay on the routed parasitics (clk at most 2.242 ns
at the slow corner, the mean arrivals of the two clocks 0.003, 0.020 and
0.023 ns apart at slow, typical and fast), the scan shift through all eight
chains, the four-state reset run, the LANES = 4 run, the sum wrap test, the
LANES refusal, the floorplan check and the flow check. Each of their fault
inputs failed as it should.

Run 10: the rebuild from a clean checkout
-----------------------------------------

Run 10 was ``make signoff`` in a fresh clone of 019cd59, which feeds the
static drop check at the crossings of a chip grid and carries run 9's
recorded figures. It rebuilt every stage from synthesis, and its final DEF
equals run 9's byte for byte. It took 53 minutes at eight threads.

::

    PASS  ir           2 of 2 items passed      drop 0.087917 % on VDD, 0.061917 % on VSS (at most 3)
    PASS  record       16 of 16 items passed
    figures: synth_cells=1.2589e+05 power_mw=215.11 setup_slack_ns=0.14134 hold_slack_ns=0.16765
    SIGNOFF PASS dseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that the target runs (four-state reset, insertion delay,
scan shift, LANES = 4, sum wrap, LANES refusal and the floorplan check) all
passed.

Routing demand of run 10
------------------------

The picture is drawn by ``make congestion-picture`` from run 10's final DEF
and the congestion report of its global route (layout of commit 019cd59). The
placement density is grey, darker where denser, and each gcell that the report
gives above its capacity is coloured by the excess: yellow for 1 track, orange
for 2, dark orange for 3, red for 4 and dark red for 5 or more. The report
comes from the first global route of the stage, before the repair and its
incremental route. The run had no overflow, so, as in run 6, the entries are
over the router's adjusted capacity and not over the tracks.

.. image:: 10-congestion.png
   :width: 600

=================  ======
excess (tracks)    gcells
=================  ======
1                  452
2                  122
3 to 5             105
6 to 12            9
=================  ======

The report lists 735 gcell edges (414 vertical, 321 horizontal) on 688
gcells. Of these, 159 lie in the west window channel and 115 in the east, most
of them at the channel's spine end, where the nets named in the report are
mainly window read data (u_core.u_window.read_q). The 350 in the spine are
spread out, all but 12 at 1 or 2 tracks. Of the nine gcells 6 to 12 tracks over, eight are in
the gcell column at the west die edge beside the sample port pins (y 806 to
965 um) and one is at the east end of tile 0's odd tap SRAM (x 792, y 1080
um).

Not run
-------

The kit's extra DRC rules were left out of every whole run (``extra_rules =
false``). Afterwards a DRC-only run on run 10's GDS, with them switched on in
a working copy of the configuration, passed (``PASS drc 3 of 3 items passed,
8429 s`` at four jobs). The decks did not check density, since the block has
no metal fill. The static drop was computed with ideal supplies at the 33 TopMetal1 pin
shapes of each rail, not with the chip's grid. The RTL check proved all but
4061 of 50876 compare points, which rest on 20,000 random cycles. LVS treats
the SRAMs as black boxes.
