.. ===========================================================================
.. release_1_0_1.rst : run R26, the release 1.0.1 sign-off
.. ===========================================================================

=============================
Run R26: Release 1.0.1
=============================

1. Run
======

R26 is ``make release`` followed by ``make handoff`` in a fresh clone at
commit 1fe7a6d, with ``build`` a link to an empty folder outside the
checkout. It rebuilt the netlist and every layout stage to the GDS, ran the
timing ECO, built the hand-off views, ran ``signoff run signoff/dwtm.toml
--release``, where nothing may be open, and the project's own checks. The
whole run took 107 minutes, of which the sign-off command took 77 and the
scan shift simulation 9. ``make handoff`` afterwards had nothing to rebuild.
The machine's memory in use, sampled every 15 s, peaked at 24.1 GB of 47 GB.

Three changes separate it from run R25 (finding R4-3 and the rest of R4-4
of *dwtm Design Review*). The lane-2 tap of ``u_lx_vert`` is registered
from the SRAM read data. The router's timer times inputs that carry one
signal as separate arcs, as sign-off's timer does. The ECO brings every
SRAM clock lead back into its window after routing and buffers scan inputs
that hold a failing path's cells back (*dwtm Floorplan and Constraints*,
section 10). The routed DEF is the same as trial T5's, which was built in
another clone with its synthesis taken from an earlier trial.

2. Sign-off verdict
===================

The verdict lines of the sign-off command are given below.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  crossings    3 of 3 items passed, 283 s
   PASS  bench        15 of 15 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 491 s
   PASS  parasitics   3 of 3 items passed, 906 s
   PASS  electrical   13 of 13 items passed, 906 s
   PASS  slack        42 of 42 items passed, 912 s
   PASS  corners      11 of 11 items passed, 912 s
   PASS  rtl          7 of 7 items passed, 1375 s
   PASS  macros       15 of 15 items passed, 1536 s
   PASS  routing      6 of 6 items passed, 1991 s
   PASS  exceptions   3 of 3 items passed, 2100 s
   PASS  constrained  19 of 19 items passed, 2102 s
   PASS  clocks       10 of 10 items passed, 2102 s
   PASS  sdc          20 of 20 items passed, 2102 s
   PASS  gatesim      24 of 24 items passed, 2569 s
   PASS  power        3 of 3 items passed, 2627 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  mutants      2 of 2 items passed, 3798 s
   PASS  drc          3 of 3 items passed, 3878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 752 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` found the committed LEF and both Liberty models, renewed at
commit 1fe7a6d from a hand-off of the same layout, equal to the rebuilt
ones. The LEF is the one of release 1.0. ``record`` found all 21 figures
within their bounds of ``runs/signoff.csv``, so the file was not renewed.
``faults`` saw each of the twelve planted faults caught, the gate check's
among them. The mutant check drew the same 50 changes as in R25, under the
same numbers and with the same verdicts, and the same four survive.

The project's own checks on the same layout all passed, as listed below.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Floorplan and scan check, placed    14 of 14, 65.7% of the L, 8.6% SLVT
Floorplan and scan check, ECO       14 of 14, 67.4% of the L, 12.0% SLVT, frozen
                                    outline, 5,500 sliced registers on their sites
Four-state reset simulation         FOURSTATE PASS, 604 cycles after the release
Clock gate check                    GATE CHECK PASS, 12 runs
Scan shift simulation               SCAN SHIFT PASS, 16 chains of 1,662 flops
Clock report                        CLOCK REPORT PASS, SRAMs 16.4 to 28.5 ps
                                    early, port registers -6.1 to +6.6 ps
LEF check                           9 of 9
Models against flat timing          8 of 8, largest difference 3.37 ps (input
                                    setup of ``scan_in[2]`` at FF), bound 4 ps
==================================  ==============================================

3. Timing by mode and corner
============================

The worst slack of each check at each corner, with extracted wires and 5%
OCV, is given below in ps. The shift mode runs at 5.0 ns, and its setup
figure is set by the 680 ps maximum delay from ``rst_n`` to the reset
synchronizer.

==========  =====  ==========  ==========  ==========
Mode        Check  SS          TT          FF
==========  =====  ==========  ==========  ==========
func        setup  +3.7        +111.1      +155.7
func        hold   +15.4       +9.5        +5.5
shift       setup  +554.6      +592.5      +612.5
shift       hold   +15.4       +9.5        +5.5
==========  =====  ==========  ==========  ==========

The static drop at the workload's 188.5 mW is 1.32% on VDD (9.2 mV) and
1.33% on VSS (9.3 mV), against 3% for each rail.

4. Against R25
==============

The figures before and after the three changes are given below.

======================================  ===========  ===========
Figure                                  R25          R26
======================================  ===========  ===========
Synthesized cells                       109,553      108,602
Placed cells                            125,052      125,110
Setup WNS, func, SS (ps)                +1.1         +3.7
Hold WNS, FF (ps)                       +2.9         +5.5
Worst lane-2 endpoint, SS (ps)          +1.1         +10.2
ECO's own setup WNS (ps)                -7.1         -4.5
SLVT share of cells                     10.8%        12.0%
Wire length (um)                        874,313      883,126
Power in the workload (mW)              189.2        188.5
Static drop, VDD / VSS                  1.20% /      1.32% /
                                        1.77%        1.33%
SRAM clock leads, SS (ps)               11.2 to      16.4 to
                                        24.2         28.5
Register clock skew at SS (ps)          35.6         27.8
Global-route edges over capacity        33           34
Mutants caught, all / control           28 of 30 /   28 of 30 /
                                        18 of 20     18 of 20
======================================  ===========  ===========

The ECO's last miss on its own extraction is a path from ``scan_en`` into
the test enable of the masking unit's clock gate. The flow leaves
``scan_en`` free so that repair sees the shift paths, and sign-off holds
it constant in both modes, so sign-off does not time that path. The ECO
mended ``u_lx_line1``, ``u_lx_line2`` and ``u_lx_line3`` in two passes
and buffered four scan inputs.

5. Worst endpoints
==================

``make endpoints`` lists the 20 worst setup endpoints at SS and the 20
worst hold endpoints at FF on sign-off's parasitics and with sign-off's
timer. They are grouped by unit below. The clock figures are the capture
clock's arrival minus the launch clock's, with the 5% derates, and the
reconvergence credit (ps) that comes back on the common part of the tree.

The setup endpoints at SS are given below.

================  =====  ===========  =========  =========  ============  ======  ================================
Unit              Count  Slack (ps)   Cells      Data (ps)  Clock (ps)    Credit  Limited by
================  =====  ===========  =========  =========  ============  ======  ================================
``u_l1_vert``     6      3.7 to 9.3   20 to 26   609 to     -55 to -49    30-37   Beta half-step of a level-1
                                                 617                              lane, from ``stage1_r1``
``u_mask``        4      5.4 to 9.3   17 to 21   595 to     -53 to -49    26-42   Contrast table and its part
                                                 610                              sums
``u_lx_horz``     8      7.8 to 9.4   21 to 23   603 to     -50 to -48    31-37   Logic depth of a lifting step
                                                 615
``u_lx_vert``     2      9.6 to 9.8   23 to 25   615 to     -50 to -46    34-38   Main lane, beta half-step and
                                                 620                              write-back word
================  =====  ===========  =========  =========  ============  ======  ================================

No lane-2 endpoint is among them. The hold endpoints at FF are all scan
hops, one flop's QN to the next flop's SI, at +5.5 to +7.6 ps, in
``u_l1_vert`` (7), ``u_lx_vert`` (5), ``u_l1_horz`` (4), ``u_lx_horz`` (3)
and ``u_mask`` (1).

6. Not run
==========

The DRC deck ran on 145 of the die's 722 windows, as the command draws them,
and its 104,986 markers in 15 rules that stock blocks also break were not
judged. The kit has no antenna rules and no LVS deck, so LVS traced the
metal and vias to the cells' pins and extracted no device. The SRAMs are
typical-only views and LEF abstracts. The assertion window of the reset in
*dwtm Interface*, section 9.1, was derived on run R23 and not again. The
equivalence proof of the project's own flow (``make equiv``) runs in CI.
