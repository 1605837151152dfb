.. ===========================================================================
.. release.rst : run R25, the release 1.0 sign-off
.. ===========================================================================

===========================
Run R25: Release 1.0
===========================

1. Run
======

R25 is ``make release`` followed by ``make handoff`` in a fresh clone at
commit fcac2af, with ``build`` a link to an empty folder outside the
checkout. It rebuilt the netlist and every layout stage to the GDS, ran the
timing ECO, built the hand-off views, ran ``signoff run signoff/dwtm.toml
--release``, where nothing may be open, and the project's own checks. The
whole run took 105 minutes, of which the sign-off command took 69 and the
scan shift simulation 9. ``make handoff`` afterwards had nothing to rebuild.

Two changes separate it from run R24. The output data registers of the
egress FIFOs take the control reset instead of the asynchronous port clear
(finding R3-4 of *dwtm Design Review*), which changed the netlist. The new
layout missed setup at SS by up to 5.8 ps on three endpoints of the shared
engine's lane-2 selection, whose logic was SLVT already but for an LVT
inverter and a rebuffer. The ECO may now take the SLVT buffers and
inverters on failing paths, as it already took the SLVT scan flops, which
closed them. The flow gave the same DEF at four and at eight threads.

2. Sign-off verdict
===================

The verdict lines of the sign-off command are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    3 of 3 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  coverage     3 of 3 items passed, 920 s
   PASS  macros       15 of 15 items passed, 1070 s
   PASS  bench        15 of 15 items passed, 1213 s
   PASS  electrical   13 of 13 items passed, 1555 s
   PASS  parasitics   3 of 3 items passed, 1557 s
   PASS  slack        42 of 42 items passed, 1563 s
   PASS  corners      11 of 11 items passed, 1563 s
   PASS  power        3 of 3 items passed, 1960 s
   PASS  exceptions   3 of 3 items passed, 2439 s
   PASS  constrained  19 of 19 items passed, 2440 s
   PASS  clocks       10 of 10 items passed, 2440 s
   PASS  sdc          20 of 20 items passed, 2441 s
   PASS  ir           2 of 2 items passed, 2720 s
   PASS  routing      6 of 6 items passed, 2836 s
   PASS  gatesim      24 of 24 items passed, 3062 s
   PASS  rtl          7 of 7 items passed, 3324 s
   PASS  mutants      2 of 2 items passed, 4074 s
   PASS  drc          3 of 3 items passed, 4109 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 719 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` found the committed LEF equal to the rebuilt one and no entry
of either Liberty model different. ``record`` compared every figure with
``runs/signoff.csv`` as run R23 recorded it and R24 confirmed it, and all 21
lay within their bounds, so the file was not renewed. ``faults`` saw each of
the eleven planted faults caught by its check. The die area is 70,425.0 um2
against the goal of 70,425.1 um2.

The project's own checks on the same layout all passed, as listed below.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Floorplan and scan check, placed    14 of 14, 66.2% of the L, 10.4% SLVT
Floorplan and scan check, ECO       14 of 14, 67.4% of the L, 10.8% SLVT, frozen
                                    outline, 5,500 sliced registers on their sites
Four-state reset simulation         FOURSTATE PASS, 604 cycles after the release
Scan shift simulation               SCAN SHIFT PASS, 16 chains (one of 1,659
                                    flops, fifteen of 1,660)
Clock report                        CLOCK REPORT PASS, SRAMs 11.2 to 24.2 ps
                                    early, port registers -9.3 to +14.7 ps
LEF check                           9 of 9
Models against flat timing          8 of 8, largest difference 1.32 ps
==================================  ==============================================

3. Timing by mode and corner
============================

The worst slack of each check at each corner, with extracted wires and 5%
OCV, is given below in ps. The shift mode runs at 5.0 ns.

==========  =====  ==========  ==========  ==========
Mode        Check  SS          TT          FF
==========  =====  ==========  ==========  ==========
func        setup  +1.1        +109.5      +155.6
func        hold   +17.3       +9.6        +2.9
shift       setup  +532.9      +578.1      +602.1
shift       hold   +17.3       +9.6        +2.9
==========  =====  ==========  ==========  ==========

The shift mode's setup figure is sign-off's ``setup_slack_shift_*_ns``. It is
set by the 680 ps maximum delay from ``rst_n`` to the two stages of the reset
synchronizer, which applies in every mode. An earlier version of this record
gave the worst slack of the register paths alone (path group ``clk``, +3571.6,
+3684.1 and +3741.9 ps), read from the same run's reports.

The static drop at the workload's 189.2 mW is 1.20% on VDD (8.4 mV) and
1.77% on VSS (12.4 mV, at a clock buffer at (117.882, 142.560) um), against
3% for each rail.

4. Against R24
==============

The figures before and after the two changes are given below.

======================================  ===========  ===========
Figure                                  R24          R25
======================================  ===========  ===========
Synthesized cells                       108,856      109,553
Placed cells                            125,885      125,052
Setup WNS, func, SS (ps)                +1.6         +1.1
Hold WNS, FF (ps)                       +4.0         +2.9
ECO's own setup WNS (ps)                -29.7        -7.1
SLVT share of cells                     11.2%        10.8%
Wire length (um)                        875,872      874,313
Power in the workload (mW)              187.8        189.2
Static drop, VDD / VSS                  1.28% /      1.20% /
                                        1.42%        1.77%
Register clock skew at SS (ps)          24.5         35.6
Global-route edges over capacity        23           33
Mutants caught, all / control           28 of 30 /   28 of 30 /
                                        18 of 20     18 of 20
======================================  ===========  ===========

The ECO's own timing, on the flow's extraction, reads setup 8 ps worse than
sign-off does on this layout and 31 ps worse on R24's. Its margin therefore
does not carry over to sign-off by a fixed amount, and the hold margin at FF
fell by 1.1 ps.

5. Worst endpoints
==================

``make endpoints`` lists the 20 worst setup endpoints at SS and the 20
worst hold endpoints at FF on sign-off's parasitics, with the worst path to
each (``scripts/endpoint_report.tcl``). In the run it timed them with the
flow's own timer, which disagreed with sign-off (below), so it was changed
to time the final DEF with sign-off's timer and run again on the build of
R25; the tables come from that second run. They are
grouped by unit below. The clock figures are the capture clock's arrival
minus the launch clock's, with the 5% derates, and the reconvergence credit
(ps) that comes back on the common part of the tree.

The setup endpoints at SS are given below.

================  =====  ===========  =========  =========  ============  ======  ================================
Unit              Count  Slack (ps)   Cells      Data (ps)  Clock (ps)    Credit  Limited by
================  =====  ===========  =========  =========  ============  ======  ================================
``u_lx_vert``     15     1.1 to 8.1   22         611 to     -48 to -47    28      Logic depth of the lane-2
                                                 624                              selection into its multiply,
                                                                                  from one select register
``u_mask``        4      7.6 to 9.8   19 to 22   594 to     -54 to -49    26-27   Logic depth of the contrast
                                                 608                              table and its part sums
``u_lx_horz``     1      9.0          22         620        -44           31      Logic depth of a lifting step
================  =====  ===========  =========  =========  ============  ======  ================================

Fifteen of the 20 run from one register, ``u_lx_vert.lane2_pick1[1]``, to
the 15 bits of ``lane2_a_p[1]``, through 22 cells, most of them SLVT. Every
path has 594 to 624 ps of logic and at most 17 ps
of wire, and none starts at an SRAM. The capture clock arrives 44 to 54 ps
before the launch clock in the derated report, and the credit gives 26 to
31 ps of it back. The level-1 lanes, which held 9 of the 20 in R24, have
none in R25.

The hold endpoints at FF are given below.

================  =====  ===========  =========  =========  ============  ======  ================================
Unit              Count  Slack (ps)   Cells      Data (ps)  Clock (ps)    Credit  Limited by
================  =====  ===========  =========  =========  ============  ======  ================================
``u_lx_horz``     11     5.2 to 6.4   1          25 to 30   +24 to +28    17-21   Scan hop (QN to SI) against skew
``u_lx_vert``     7      5.6 to 6.5   1          24 to 32   +25 to +27    15-21   Scan hop against skew
``u_lx_sched``    1      2.9          1          37         +29           8       Scan hop between units against
                                                                                  skew
``u_l1_horz``     1      6.4          1          26         +26           21      Scan hop against skew
================  =====  ===========  =========  =========  ============  ======  ================================

All 20 are scan hops, one flop's QN to the next flop's SI. The worst joins
``u_lx_horz`` to ``u_lx_sched``, two units on different clock gates, whose
common tree is short and gives only 7.5 ps of credit.

The flow's own timer, on the same layout, Liberty and parasitics, read two
level-1 endpoints (``u_l1_vert.g_lane[2].u_lane.stage1_r1_next[13]`` and
``stage1_r1[13]``) at -2.8 ps, which sign-off's timer reads above +9.8 ps.
The cause of that difference was not found, so the setup margin of the
level-1 lanes depends on the timer.

6. Not run
==========

The DRC deck ran on 145 of the die's 722 windows, as the command draws them,
and its 103,387 markers in 15 rules that stock blocks also break were not
judged. The kit has no antenna rules and no LVS deck, so LVS traced the
metal and vias to the cells' pins and extracted no device. The SRAMs are
typical-only views and LEF abstracts. The four-state simulation, the scan
shift simulation and the assertion window of the reset were not derived
again beyond what these checks do; the window of *dwtm Interface*, section
9.1, was derived on run R23. The equivalence proof of the project's own flow
(``make equiv``) ran in CI at the same commit and proved the netlist equal
to the RTL.
