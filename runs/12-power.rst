Power of release 1.1 and release 1.2
====================================

Release 1.1 by group and unit
-----------------------------

Sign-off's power check of run 43 (``make release-1.1`` at 45a3561) ran
test=workload on release 1.1's final netlist with its extracted parasitics at
the typical corner and gave 213.9 mW. ``scripts/power_report.py`` groups the
check's table of instances (power/instances.tsv) by kind of cell and by unit
of the hierarchy. Cells that the layout adds outside the hierarchy are
counted by their name: the clock tree (clkbuf and clock prefixes) and the
repair buffers (rebuffer, fanout, hold and the other repair prefixes). Filler
and decap cells draw nothing and are left out.

::

    power by group
                            cells        mW   share
    registers               15819     92.45   43.2%
    clock gates                88      0.24    0.1%
    clock network            4775     28.11   13.1%
    SRAMs                      12     51.88   24.3%
    repair buffers          18421     12.97    6.1%
    combinational logic    109257     28.26   13.2%
    total                  148372    213.90

    power by unit
                                        cells        mW   share
    u_core.u_tile[*].u_lane             81070     69.67   32.6%
    clock tree                           4775     28.11   13.1%
    u_core.u_tile[*].u_tap_mem_odd        828     19.53    9.1%
    u_core.u_tile[*].u_tap_mem_even       829     19.53    9.1%
    flat layout cells                   18809     13.03    6.1%
    u_core.u_tile[*].u_edge              4512     12.86    6.0%
    u_core.u_win_mem_*                    894     12.81    6.0%
    u_core.u_window                      4734      9.08    4.2%
    u_core.u_cm_error                    5520      4.40    2.1%
    u_core.u_rotate_back                 4040      3.31    1.5%
    u_input                              3014      3.29    1.5%
    u_core.u_derotator                   3800      2.85    1.3%
    17 more units                       15547     15.42    7.2%

    registers by unit
    u_core.u_tile[*].u_lane              5979     49.85 mW    8.34 uW each
    u_core.u_tile[*].u_edge              1469     12.16 mW    8.27 uW each
    u_core.u_window                      1307      8.04 mW    6.15 uW each
    u_input                              1773      3.11 mW    1.76 uW each
    u_core.u_cm_error                     357      2.96 mW    8.28 uW each
    u_core.u_combiner                     352      2.62 mW    7.44 uW each
    u_output                              790      2.25 mW    2.85 uW each
    u_core.u_rotate_back                  265      2.23 mW    8.40 uW each
    u_core.u_carrier                      561      1.91 mW    3.41 uW each

The workload keeps every channel in decision-directed mode on a nearly flat
channel, so the taps and the lane products hardly move: the activity that
the check annotated gives the lanes' product registers and the tap read
registers fewer than 0.02 toggles a cycle. A register therefore draws its
clock pin's energy and little else. The registers that a clock gate holds
(decision history 0.73 uW, input FIFO 1.02 uW, error store 1.78 uW each)
draw a tenth of an ungated one in the lanes (6.5 to 11 uW each). Of the
clock network, the leaf drivers (1,376 sg13g2_inv_4 and 628 sg13g2_inv_8,
one for every eight registers) draw 12.9 mW, mostly the switching of the
registers' clock pins and the leaf wires, and the 1,471 cells above the
leaves 13.8 mW. The SRAMs draw their access energy, 39.1 pJ for a read and 50.5 pJ
for a write at the typical corner, and every access is needed.

The saving therefore has to come from registers that are clocked in cycles
in which they hold no new value, from the clock tree above the leaves, and
from repair buffers that buy slack which the design does not need. The
dseq specification, section Power, derives the saving of each change.
