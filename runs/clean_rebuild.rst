.. ===========================================================================
.. clean_rebuild.rst : run R24, make signoff from a fresh checkout
.. ===========================================================================

============================================
Run R24: Clean Rebuild on the Frozen Outline
============================================

1. Run
======

R24 is ``make signoff`` in a fresh clone at commit c0c1d68, the first commit
whose floorplan takes the frozen outline as settings, with ``build`` a link
to an empty folder outside the checkout. It rebuilt the netlist and every
layout stage to the GDS, ran the timing ECO, the early check, the whole
sign-off command and the project's own checks. Synthesis and layout took
4 minutes on eight cores, the sign-off command 62 minutes, and the whole
target 83 minutes. Run R23 had read a layout built in another flow folder,
and its ``record`` check had nothing to compare with. R24 compared its
figures with ``runs/signoff.csv`` as R23 recorded them.

The layout came out the same as R23's. The DEFs of the floorplan, power
grid, slice, detailed placement, routing and ECO stages are equal to R23's
line for line but for the header comment, and the GDS differs only in the
dates of its library and structure headers. The ECO repeated on R24's
routed database with four threads in place of eight, in a third folder,
wrote the same DEF again. Its result therefore depends neither on the
folder's name nor on the thread count, and ``runs/signoff.csv`` was not
renewed, since no figure moved.

2. Sign-off verdict
===================

The verdict lines of the sign-off command are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 575 s
   PASS  crossings    3 of 3 items passed, 676 s
   PASS  equiv        6 of 6 items passed, 822 s
   PASS  electrical   13 of 13 items passed, 932 s
   PASS  parasitics   3 of 3 items passed, 935 s
   PASS  slack        42 of 42 items passed, 939 s
   PASS  corners      11 of 11 items passed, 939 s
   PASS  bench        15 of 15 items passed, 1101 s
   PASS  coverage     3 of 3 items passed, 1255 s
   PASS  exceptions   3 of 3 items passed, 1616 s
   PASS  constrained  19 of 19 items passed, 1617 s
   PASS  clocks       10 of 10 items passed, 1617 s
   PASS  sdc          20 of 20 items passed, 1617 s
   PASS  power        3 of 3 items passed, 1694 s
   PASS  macros       15 of 15 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  rtl          7 of 7 items passed, 1991 s
   PASS  routing      6 of 6 items passed, 2553 s
   PASS  gatesim      24 of 24 items passed, 2808 s
   PASS  mutants      2 of 2 items passed, 3555 s
   PASS  drc          3 of 3 items passed, 3742 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals read as below.

.. code-block:: text

   goals die_area_um2            | 70425 (at most 70425)
   goals bench_in_idle_in_lines  | 0 (at most 0)
   goals bench_line_end_idle_max | 0 (at most 16)
   goals bench_l1_latency_max    | 25 (at most 27)

The die area is that of the bounding box, 375.30 x 187.65 um or
70,425.0 um2, against the goal of 70,425.1 um2. The project's own checks on
the same layout all passed, as listed below.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Floorplan and scan check, placed    14 of 14, 66.3% of the L, 7.1% SLVT
Floorplan and scan check, ECO       14 of 14, 67.4% of the L, 11.2% SLVT, frozen
                                    outline, 5,500 sliced registers on their sites
Four-state reset simulation         FOURSTATE PASS, 604 cycles after the release
Scan shift simulation               SCAN SHIFT PASS, 16 chains of 1,660 or 1,661
Clock report                        CLOCK REPORT PASS, SRAMs 11.8 to 28.3 ps
                                    early, port registers -9.7 to +10.3 ps
==================================  ==============================================

3. Timing by mode and corner
============================

The worst slack of each check at each corner, with extracted wires and 5%
OCV, is given below in ps. The shift mode runs at 5.0 ns.

==========  =====  ==========  ==========  ==========  ==========
Mode        Check  SS          TT          FF          Limit
==========  =====  ==========  ==========  ==========  ==========
func        setup  +1.6        +111.4      +154.6      0
func        hold   +12.4       +8.7        +4.0        0
shift       setup  +3575.5     +3679.7     +3738.9     0
shift       hold   +12.4       +8.7        +4.0        0
==========  =====  ==========  ==========  ==========  ==========

The static drop at the workload's 187.8 mW is 1.28% on VDD (8.98 mV, at a
clock buffer at (136.944, 36.990) um) and 1.42% on VSS (9.95 mV, at
(116.883, 185.220) um), against 3% for each rail.

4. Against R23
==============

Every figure that sign-off records is the same as in R23, as shown below.

======================================  ===========  ===========
Figure                                  R23          R24
======================================  ===========  ===========
Setup WNS, func, SS (ps)                +1.6         +1.6
Hold WNS, FF (ps)                       +4.0         +4.0
Die area (um2)                          70,425.0     70,425.0
Cell area (um2)                         19,614.4     19,614.4
Synthesized cells                       108,856      108,856
Wire length (um)                        875,872      875,872
Power in the workload (mW)              187.8        187.8
Static drop, VDD / VSS                  1.28% /      1.28% /
                                        1.42%        1.42%
Mutants caught, all / control           28 of 30 /   28 of 30 /
                                        18 of 20     18 of 20
Line latency, most (cycles)             25           25
======================================  ===========  ===========

5. Worst endpoints
==================

``make endpoints`` lists the 20 worst setup endpoints at SS and the 20
worst hold endpoints at FF on sign-off's parasitics, with the worst path to
each (``scripts/endpoint_report.tcl``). They are grouped by unit below. The
clock figures are the capture clock's arrival minus the launch clock's,
with the 5% derates, and the reconvergence credit (ps) that comes back on the
common part of the tree.

The setup endpoints at SS are given below.

================  =====  ===========  =========  =========  ============  ======  ================================
Unit              Count  Slack (ps)   Cells      Data (ps)  Clock (ps)    Credit  Limited by
================  =====  ===========  =========  =========  ============  ======  ================================
``u_lx_horz``     4      1.5 to 10.0  18 to 22   596 to     -50 to -48    15-26   Logic depth of a lifting step
                                                 606                              (multiply, add, round) and skew
``u_l1_vert``     9      2.4 to 10.3  17 to 25   600 to     -54 to -44    27-39   Logic depth of the level-1
                                                 625                              lifting steps and skew
``u_egress_l1``   5      5.4 to 10.2  12         334 to     -46 to -38    0       ``l1_tready`` input budget of
                                                 340                              240 ps and 50 ps of wire across
                                                                                  the FIFO's data registers
``u_mask``        2      10.2         17 to 20   576 to     -63 to -46    22-31   Logic depth of the contrast
                                                 603                              sums and epsilon product
================  =====  ===========  =========  =========  ============  ======  ================================

Every setup path but the port paths runs 17 to 25 cells and 576 to 625 ps
of logic, with at most 25 ps of wire. No path starts at an SRAM. In each,
the capture clock arrives 38 to 63 ps before the launch clock in the
derated report, and the credit gives 15 to 39 ps of it back, so 10 to 41 ps
count against the path. Most of that is the 5% derate on the parts of the
two clock paths that are not shared, and the rest is skew that the tree's
bound of 15 ps, met on the flow's own estimate, leaves on these pairs. The
level-1 paths are the ones whose depth the 27-cycle latency bound fixes. The
port paths from ``l1_tready`` have no credit, because their launch is the
reference register of the port budget.

The hold endpoints at FF are given below.

================  =====  ===========  =========  =========  ============  ======  ================================
Unit              Count  Slack (ps)   Cells      Data (ps)  Clock (ps)    Credit  Limited by
================  =====  ===========  =========  =========  ============  ======  ================================
``u_l1_horz``     10     4.5 to 7.0   1          26 to 31   +25 to +28    18-22   Scan hop (QN to SI) against skew
``u_lx_vert``     5      5.7 to 7.0   1          24 to 32   +24 to +26    16-26   Scan hop against skew
``u_lx_horz``     3      4.0 to 6.4   1          27 to 37   +25 to +27    9-21    Scan hop against skew
``u_ingress``     1      4.3          1          36         +30           9       Scan hop against skew
``u_mask``        1      7.0          1          27         +28           24      Scan hop against skew
================  =====  ===========  =========  =========  ============  ======  ================================

All 20 are scan hops, one flop's QN to the next flop's SI, where the capture
register is clocked 24 to 30 ps after the launch register with the derates
and the credit gives 9 to 26 ps of it back. The hold repair of the flow
stopped at its margin of 10 ps on the flow's own parasitics, which
sign-off's extraction reads as 4.0 to 7.0 ps.

6. Not run
==========

``record`` was compared, not renewed. The faults check and the committed
views did not exist at c0c1d68, so ``faults`` and ``rebuilt`` had nothing to
judge. The DRC deck ran on 145 of the die's 722 windows, as the command
draws them. The equivalence proof of the project's own flow (``make
equiv``) is part of CI and was not repeated in this run.
