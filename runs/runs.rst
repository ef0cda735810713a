Runs
====

One row per layout run that decided something. Slack is in ns at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, hold at the
fast corner. Area is the standard-cell area without fill. A dash means the run
did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 45cb4ae
     - detailed placement, ideal clocks
     - +0.068
     - 0
     - -
     - -
     - -
     - 2,145,076
     - `First synthesis and placement <01-first-placement.rst>`_
   * - 2 to 5
     - (scratch)
     - clock tree to routing, tree and repair trials
     - -0.479 to +0.289
     - 0
     - -0.030 to +0.008
     - 0
     - 0 to 5,313
     - -
     - `Clock trees and routing <02-clock-tree-and-routing.rst>`_
   * - 6
     - (scratch)
     - routed and filled; trial sign-off of slack and electrical
     - +0.082 (sign-off)
     - 0
     - -0.005 (sign-off)
     - 0
     - 0
     - 2,905,032 (with SRAMs)
     - `Clock trees and routing <02-clock-tree-and-routing.rst>`_
   * - 7
     - 2cc285c
     - routed, filled, GDS; whole sign-off, stopped before DRC and LVS
     - -0.007 (sign-off)
     - -
     - -
     - 0
     - 0
     - 2,964,847 (with SRAMs)
     - `First whole sign-off <03-first-signoff.rst>`_
   * - 8
     - 66cfba9
     - routed, ECO, GDS; whole sign-off, fails slack (recovery)
     - -0.121 (sign-off)
     - -0.343
     - +0.134 (sign-off)
     - 0
     - 0
     - 2,970,450 (with SRAMs)
     - `First whole sign-off <03-first-signoff.rst>`_
   * - 9
     - 1ad1eac
     - routed, ECO, GDS; whole sign-off, SIGNOFF PASS
     - +0.141 (sign-off)
     - 0
     - +0.168 (sign-off)
     - 0
     - 0
     - 2,975,080 (with SRAMs)
     - `First whole sign-off <03-first-signoff.rst>`_
   * - 10
     - 019cd59
     - make signoff from a clean checkout; SIGNOFF PASS, own checks pass
     - +0.141 (sign-off)
     - 0
     - +0.168 (sign-off)
     - 0
     - 0
     - 2,975,080 (with SRAMs)
     - `First whole sign-off <03-first-signoff.rst>`_
   * - 11
     - e89d021 with the fill stage, landed as e55dc88
     - run 10's layout with metal fill; sign-off of drc, lvs, routing, antenna and slack, drc fails M5Fil.h and TM2.c
     - +0.141 (sign-off), +0.050 (flow, filled)
     - 0
     - +0.168 (sign-off)
     - 0
     - 0
     - 2,975,080 (with SRAMs)
     - `Metal fill <04-metal-fill.rst>`_
   * - 12
     - e89d021 with the fill stage and Metal5 rule, landed as 978b7e2
     - run 11 with Metal5 fill 0.45 um from other metal
     - +0.051 (flow, filled)
     - 0
     - +0.169 (flow, filled)
     - 0
     - 0
     - 2,975,080 (with SRAMs)
     - `Metal fill <04-metal-fill.rst>`_
   * - 13
     - 4d0062c
     - make signoff from a clean checkout, banded reset tree, ECO hold margin,
       metal fill; stopped after clocks (port skew) and parasitics (one net)
       failed, 24 checks passed
     - slack 39 of 39 items passed (sign-off)
     - 0
     - slack 39 of 39 items passed (sign-off)
     - 0
     - 0
     - 2,964,760 (with SRAMs)
     - `Closure at the cause <05-closure.rst>`_
   * - 14
     - 6d10e53, views 9b4464f
     - make signoff from a clean checkout with the twin after the branch
       balance; SIGNOFF OPEN, 28 passed, open drc (TM2.c, 'tool:' row), own
       checks pass
     - +0.139 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0
     - 2,965,802 (with SRAMs)
     - `Closure at the cause <05-closure.rst>`_
   * - 15
     - 9b4464f
     - signoff run --release on run 14's build; SIGNOFF FAIL, 29 passed,
       drc fails TM2.c, which a release may not leave open
     - +0.139 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0
     - 2,965,802 (with SRAMs)
     - `Closure at the cause <05-closure.rst>`_
   * - 16
     - 4cb057d
     - signoff run --only drc on run 14's build, the TopMetal2 row tried
       again; drc OPEN on TM2.c alone, as in run 14
     - -
     - -
     - -
     - -
     - 0
     - 2,965,802 (with SRAMs)
     - `Hold margin at global route <06-hold-margin.rst>`_
   * - 17
     - 4cb057d
     - the drc check with the kit's extra rules on run 14's GDS; stopped
       after an hour when run 19 replaced the layout
     - -
     - -
     - -
     - -
     - -
     - 2,965,802 (with SRAMs)
     - `Hold margin at global route <06-hold-margin.rst>`_
   * - 18
     - (scratch)
     - working build with the global route hold margin at 0.15 ns;
       signoff run --only slack,electrical,parasitics passes
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - -
     - 2,905,121 (with SRAMs)
     - `Hold margin at global route <06-hold-margin.rst>`_
   * - 19
     - 3b6a338, views 2c30c4a
     - make signoff from a clean checkout with the 0.15 ns margin;
       SIGNOFF OPEN, 29 passed, open drc (TM2.c, 'tool:' row), own checks
       pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Hold margin at global route <06-hold-margin.rst>`_
   * - 20
     - 3919773
     - make release on run 19's build, beside the extra rules; killed by the
       memory limit after 37 minutes, 25 checks passed, no verdict
     - -
     - -
     - -
     - -
     - -
     - 2,905,121 (with SRAMs)
     - `Hold margin at global route <06-hold-margin.rst>`_
   * - 21
     - 8733adf
     - make release on run 19's build, alone; SIGNOFF FAIL, 30 passed,
       record 16 of 16, drc fails TM2.c, which a release may not leave open
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Hold margin at global route <06-hold-margin.rst>`_
   * - 22
     - 3917f01
     - make signoff from a clean checkout, beginning with an empty build;
       final DEF equal to run 19's; SIGNOFF PASS, 31 passed; the density
       run finds TM2.c alone (the chip's); own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Release 1.0 <07-release-1.0.rst>`_
   * - 23
     - 3917f01
     - make release on run 22's build; SIGNOFF PASS with the release bars,
       31 passed, record 16 of 16; own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Release 1.0 <07-release-1.0.rst>`_
   * - 24
     - 757353f
     - make extra-rules on run 22's build, alone; stopped by the machine's
       shutdown at most 29 minutes in, log lost; no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.0 <07-release-1.0.rst>`_
   * - 25
     - 757353f
     - make extra-rules from a clean checkout, alone; stopped at 14:20 UTC,
       before any rule deck ran, to give the machine to run 28
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.0 <07-release-1.0.rst>`_
   * - 26
     - 7175636
     - make eco-1.1 on run 19's build (release 1.1); frozen passes with
       618 nets rerouted, 243 of them untouched by the ECO
     - +0.157
     - 0
     - +0.111
     - 0
     - 0
     - -
     - `Release 1.1's ECO route <08-release-1.1-eco.rst>`_
   * - 27
     - de31b23, views 95ae2de
     - make views-1.1 and views-commit-1.1 (release 1.1), fill set aside
       and untouched wires held; frozen, equiv and rebuilt pass, 408 nets
       rerouted, 30 untouched
     - +0.157
     - 0
     - +0.111
     - 0
     - 0
     - -
     - `Release 1.1's ECO route <08-release-1.1-eco.rst>`_
   * - 28
     - 1b81720
     - make release-1.1 from a clean checkout (release 1.1): release 1.0's
       DEF equal to the release's, views equal to the committed ones;
       SIGNOFF FAIL, 30 passed: electrical (rst_n reaches the ECO's gate
       with no port buffer) and record (no runs/signoff.csv row)
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.1's ECO route <08-release-1.1-eco.rst>`_
   * - 29
     - 9f814d4
     - make signoff-1.1 SIGNOFF_FLAGS=--record on the workspace build
       (release 1.1, rst_n read behind its port buffer): SIGNOFF PASS, 31
       passed, row written (1f753a0); density TM2.c alone; the own checks
       stopped by a stamp race, then passed alone
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,326 (with SRAMs)
     - `Release 1.1's ECO route <08-release-1.1-eco.rst>`_
   * - 30
     - 938353b
     - make release-1.1 from a clean checkout (release 1.1): release 1.0's
       DEF equal to the release's, views equal to the committed ones;
       SIGNOFF PASS with the release bars, 32 passed, record 16 of 16;
       density TM2.c alone; own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,326 (with SRAMs)
     - `Release 1.1's ECO route <08-release-1.1-eco.rst>`_
   * - 31
     - 489024f
     - make extra-rules on the workspace build (release 1.0's final DEF),
       alone: the drc check with the kit's extra rules ran 862 rules to the
       end in 61 minutes, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Release 1.0 <07-release-1.0.rst>`_
   * - 32
     - 11e2e71
     - make extra-rules-1.1 on run 29's build (release 1.1's final DEF),
       alone: the drc check with the kit's extra rules ran 862 rules to the
       end in 65 minutes, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Release 1.1's ECO route <08-release-1.1-eco.rst>`_
   * - 33
     - 4c73811
     - antenna probe on the workspace build's release 1.1 GDS: the kit's
       antenna deck read strictly (protection only where joined at or below
       each layer), 31 minutes, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Antenna probe <09-antenna-probe.rst>`_
   * - 34
     - 4c73811
     - the same probe on release 1.0's GDS, 31 minutes, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Antenna probe <09-antenna-probe.rst>`_
   * - 35
     - 6430518
     - make release from a clean checkout (release 1.0 at the head): final
       DEF byte-equal to the release's; SIGNOFF FAIL on
       test=acquire_from_reset, listed, and on coverage and mutants, which
       stop at it and were not listed
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `The releases at the head <10-releases-at-head.rst>`_
   * - 36
     - b64b400
     - make signoff on run 35's build, the coverage and mutant rows listed:
       SIGNOFF OPEN on the four listed rows alone, density TM2.c alone, own
       checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `The releases at the head <10-releases-at-head.rst>`_
   * - 37
     - ad73eea
     - make release-1.1 on run 35's build: ECO final DEF byte-equal to run
       30's; SIGNOFF PASS with the release bars, 32 passed, frozen 7 of 7;
       density TM2.c alone; own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,326 (with SRAMs)
     - `The releases at the head <10-releases-at-head.rst>`_
   * - 38
     - 5b8281c
     - make release from a clean checkout, release 1.0's sources as
       released: final DEF byte-equal to the release's; SIGNOFF PASS with
       the release bars, 31 passed; density TM2.c alone; own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 39
     - 5b8281c
     - make release-1.1 on run 38's build, from the patched copy: ECO final
       DEF byte-equal to run 30's; sign-off killed for memory after 19
       checks had passed, with run 40 beside it
     - -
     - -
     - -
     - 0
     - -
     - 2,905,326 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 40
     - 5b8281c
     - make signoff of release 1.0 on run 38's build: SIGNOFF PASS, 31
       passed; density TM2.c alone; own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 41
     - 5b8281c
     - make release-1.1 on run 38's build, alone: SIGNOFF PASS with the
       release bars, 32 passed, frozen 7 of 7; density TM2.c alone; own
       checks pass on the patched copy
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,326 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 42
     - 45a3561
     - make release from a clean checkout on a new machine, release 1.0's
       sources as released: final DEF byte-equal to the release's; SIGNOFF
       PASS with the release bars, 31 passed; density TM2.c alone; own
       checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 43
     - 45a3561
     - make release-1.1 on run 42's build, from the patched copy: ECO final
       DEF byte-equal to run 30's; SIGNOFF PASS with the release bars, 32
       passed, frozen 7 of 7; density TM2.c alone; own checks pass on the
       patched copy
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,326 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 44
     - 45a3561
     - make signoff of release 1.0 on run 42's build: SIGNOFF PASS, 31
       passed; density TM2.c alone; own checks pass
     - +0.234 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     - 0
     - 2,905,121 (with SRAMs)
     - `Both releases at one commit <11-both-releases.rst>`_
   * - 45
     - 2ca24ee, release 1.0's layout settings
     - release 1.2's RTL patches 1 to 3 (46 clock gates), synthesis to GDS
       in a scratch folder; sign-off power alone: 199.0 mW; mean clk
       arrival 0.29 ns later than release 1.1's at the slow corner
     - +0.083
     - 0
     - +0.111
     - 0
     - 0
     - 2,902,136 (with SRAMs)
     - `Power of release 1.1 and release 1.2 <12-power.rst>`_
   * - 46
     - 3f532f3, release 1.0's layout settings
     - release 1.2's RTL patches 1 to 4 (57 clock gates), synthesis to GDS
       in a scratch folder; sign-off power alone: 191.5 mW
     - +0.128
     - 0
     - +0.086
     - 0
     - 0
     - 2,902,439 (with SRAMs)
     - `Power of release 1.1 and release 1.2 <12-power.rst>`_
   * - 47
     - 3f532f3 with an earlier form of release 1.2's layout settings
     - release 1.2's RTL, synthesis to GDS in a scratch folder, inv_16 barred
       from the tree; sign-off power alone: 186.9 mW
     - +0.102
     - 0
     - +0.111
     - 0
     - 0
     - 2,841,829 (with SRAMs)
     - `Power of release 1.1 and release 1.2 <12-power.rst>`_
   * - 48
     - 4dc235d
     - make release-1.2: release 1.2 from synthesis to GDS with its layout
       settings; SIGNOFF FAIL on record alone (no row for release 1.2 in
       runs/signoff.csv), 30 passed, power 190.8 mW; own checks pass but the
       clock arrival (0.228 ns late) and the integration model, both listed
     - +0.184 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0
     - 2,909,007 (with SRAMs)
     - `Power of release 1.1 and release 1.2 <12-power.rst>`_
   * - 49
     - 9e4ce19
     - signoff run --record on the checks that give the recorded figures,
       run 48's layout: 14 figures written to runs/signoff.csv
     - +0.184 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0
     - 2,909,007 (with SRAMs)
     - `Power of release 1.1 and release 1.2 <12-power.rst>`_
   * - 50
     - 9e4ce19
     - sign-off of release 1.2 with the release bars on run 48's layout:
       SIGNOFF PASS, 31 passed; density TM2.c alone
     - +0.184 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0
     - 2,909,007 (with SRAMs)
     - `Power of release 1.1 and release 1.2 <12-power.rst>`_
   * - 51
     - c29eddc
     - release 1.2 with the AXI slave's mend (patches 5 and 6), synthesis to
       GDS and views in a working tree; sign-off slack and power: 191.3 mW;
       own checks pass but the clock arrival (0.317 ns late, listed)
     - +0.184 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 2,878,917 (with SRAMs)
     - `The AXI slave's reset handshake <13-axi-reset.rst>`_
   * - 52
     - c29eddc
     - signoff run --record on the checks that give the recorded figures,
       run 51's layout: release 1.2's row of runs/signoff.csv renewed
     - +0.184 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 2,878,917 (with SRAMs)
     - `The AXI slave's reset handshake <13-axi-reset.rst>`_
   * - 53
     - 5df1558
     - make release-1.2 from a clean checkout with an empty build, final DEF
       byte-equal to run 51's: SIGNOFF PASS with the release bars, 31
       passed; density TM2.c alone; own checks pass but the clock arrival
     - +0.184 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 2,878,917 (with SRAMs)
     - `The AXI slave's reset handshake <13-axi-reset.rst>`_
   * - 54
     - 4989a8b
     - make acquisition-sweep: the reference model's acquisition on seeds 1
       to 1300, no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - `Reset reach and release 1.2's clock arrival <14-reset-reach.rst>`_
   * - 55
     - 624defb
     - release 1.2 with the reset reach mended, routed and filled, the clock
       tree change uncommitted; clock arrival check and sign-off's slack and
       power
     - +0.199 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0
     - 0
     - 2,881,022 (with SRAMs)
     - `Reset reach and release 1.2's clock arrival <14-reset-reach.rst>`_
   * - 56
     - f8b843d
     - make signoff-1.2 SIGNOFF_FLAGS=--record, final DEF byte-equal to run
       55's; every check but rebuilt passed, which passed on the recommitted
       views; own checks pass
     - +0.199 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0
     - 0
     - 2,881,022 (with SRAMs)
     - `Reset reach and release 1.2's clock arrival <14-reset-reach.rst>`_
   * - 57
     - 24a3dad
     - make release-1.2 from a clean checkout with an empty build, final DEF
       byte-equal to run 56's: SIGNOFF PASS with the release bars, 31
       passed; density TM2.c alone; every own check passes
     - +0.199 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0
     - 0
     - 2,881,022 (with SRAMs)
     - `Reset reach and release 1.2's clock arrival <14-reset-reach.rst>`_
   * - 58
     - 18aaaf9
     - make port-trace-1.2 against release 1.1's RTL with patch 05 alone:
       fails at axi cycle 38 in all twelve runs (readies after the restart),
       no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - `Reset reach and release 1.2's clock arrival <14-reset-reach.rst>`_
