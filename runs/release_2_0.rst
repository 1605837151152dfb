.. ===========================================================================
.. release_2_0.rst : run R31, the release 2.0 sign-off
.. ===========================================================================

=============================
Run R31: Release 2.0
=============================

1. Run
======

Release 2.0 is the two-lane block at RTL freeze (commit caf697e) on its
derived outline, 350.46 x 175.23 um with a 157.734 x 87.750 um notch, now
bounded by the locked limits (die area at most 61,411.2 um2). Its release
commit is fac92ea.

R31 is ``make release`` followed by ``make handoff`` in a fresh clone at
commit fac92ea, with ``build`` a link to an empty folder and an empty
``HOME``. It rebuilt the netlist and every layout stage to the GDS, ran the
timing ECO, built the hand-off views, ran ``signoff run signoff/dwtm.toml
--release`` and the project's own checks. Against run R30 (*Runs T10 to
R30: The Two-Lane Block*), commit fac92ea adds the locked limits of the
two-lane outline, the reset assertion window in both timing models and the
``func`` hand-off SDC with its check, the restart run of the levels 2 to 5
engine's unit bench, ``l1_vert``'s four-lane drain without a wait register,
the single sign-off run of CI's layout checks, the routed track usage map,
and documents. The synthesized netlist is byte-equal to R30's (SHA-256
c9624f1e...), and the routed DEF is the same file as R29's and R30's
(SHA-256 cc968a74...), so every figure of the layout equals theirs. Later
commits add documents only.

The verdict of the sign-off command with the release bars is given below,
in the order of completion.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  crossings    3 of 3 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 915 s
   PASS  electrical   13 of 13 items passed, 1103 s
   PASS  parasitics   3 of 3 items passed, 1107 s
   PASS  slack        42 of 42 items passed, 1116 s
   PASS  corners      11 of 11 items passed, 1116 s
   PASS  rtl          7 of 7 items passed, 1387 s
   PASS  power        3 of 3 items passed, 1775 s
   PASS  exceptions   3 of 3 items passed, 1994 s
   PASS  constrained  19 of 19 items passed, 1996 s
   PASS  clocks       10 of 10 items passed, 1996 s
   PASS  sdc          20 of 20 items passed, 1996 s
   PASS  ir           2 of 2 items passed, 2073 s
   PASS  routing      6 of 6 items passed, 2166 s
   PASS  macros       15 of 15 items passed, 2167 s
   PASS  bench        15 of 15 items passed, 2360 s
   PASS  gatesim      24 of 24 items passed, 2922 s
   PASS  drc          3 of 3 items passed, 3770 s
   PASS  mutants      2 of 2 items passed, 3854 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 598 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` found the committed LEF and both timing models equal to the
rebuilt ones, and they are byte-equal. ``record`` found every one of the 21
main figures at its value in ``runs/signoff.csv``, and ``goals`` gave a
die area of 61,411 um2 against the locked 61,411.2. The mutant draw and its
five survivors were R30's. The faults check saw all 16 planted faults
caught.

The project's own checks on the same layout are listed below.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Floorplan and scan check, placed    15 of 15, 65.8% of the L, 15 macros
Floorplan and scan check, ECO       15 of 15, 67.4% of the L, 8.0% SLVT, frozen
                                    outline, 2,902 sliced registers on their
                                    scripted sites
Four-state reset simulation         FOURSTATE PASS
Clock gate, step and LL1 check      GATE CHECK PASS, 12 runs
Scan shift simulation               SCAN SHIFT PASS, 16 chains of 1,351 flops
Clock report                        CLOCK REPORT PASS, 21,618 registers, 15 SRAMs
LEF check                           9 of 9
LEF against release 1.0             LEF COMPARE PASS, pin edges and order
Models against flat timing          8 of 8, largest difference 1.25 ps (input
                                    setup of ``l1_tready`` at FF), bound 4 ps
Reset window in the models          Both models fail a fall at 100 and 300 ps
                                    and pass one at 120, 200 and 290 ps
Reset window on the layout          115.3 to 292.8 ps derived, 120 to 290 ps
                                    stated
Worst endpoints, track usage        Written (sections 4 and 5)
==================================  ==============================================

``make release`` ended with status 0 after 6,206 s (103 minutes), and
``make handoff`` then had nothing to rebuild (2 s). The machine's memory in
use, sampled every 15 s, peaked at 32.2 GB of 47 GB while trial T12
(section 7) still ran beside it, and at 16.6 GB once it had stopped.

2. Exit criteria
================

The exit criteria of the two-lane block are given below with the figures of
R31.

==========================================  ==========================================
Criterion                                   R31
==========================================  ==========================================
Setup at SS, ``func``                       +8.8 ps (TT +113.9, FF +159.6)
Hold at FF, ``func``                        +9.9 ps (TT +15.9, SS +24.7)
Setup at SS, ``shift`` (5.0 ns)             +3,617.3 ps, and +580.2 ps of recovery on
                                            the ``rst_n`` path bounded at 680 ps
Static drop, VDD / VSS                      1.39% / 1.17% of 0.7 V, bound 3%
SLVT share                                  8.0% of 95,282 cells, bound 25%
Signal layers                               M2 to M7, none above M7
Die area                                    61,411.1 um2, bound 61,411.2 um2
Utilization over the L                      64.0% floorplan, 65.8% placed, 67.4%
                                            routed
Netlists against the model                  Bit-exact: gate-level simulation of the
                                            12 runs, 24 of 24 items
Throughput and line latency (workload)      0 idle cycles within lines, at most 1 at
                                            a line end, latency 21 cycles (bound 27)
Tile of the workload (512 x 128)            36,848 cycles, drain 3,553 cycles
Sliced registers                            2,902 of 2,902 at their scripted sites in
                                            the ECO's routed database
Power in the workload                       148.5 mW, of it 80.3 mW SRAM estimates
==========================================  ==========================================

3. Timing by mode and corner
============================

The worst slack of each check at each corner, with extracted wires and 5%
OCV, is given below in ps.

==========  ========  ==========  ==========  ==========
Mode        Check     SS          TT          FF
==========  ========  ==========  ==========  ==========
func        setup     +8.8        +113.9      +159.6
func        hold      +24.7       +15.9       +9.9
func        recovery  +580.2      +613.9      +631.8
shift       setup     +3,617.3    +3,720.1    +3,772.8
shift       hold      +24.7       +15.9       +9.9
shift       recovery  +580.2      +613.9      +631.8
==========  ========  ==========  ==========  ==========

The recovery check is that of ``rst_n`` at the reset synchronizer, on the
680 ps maximum delay that the constraints give that wire in both modes.

4. Worst endpoints
==================

``make endpoints`` listed the 20 worst setup endpoints at SS and the 20
worst hold endpoints at FF on sign-off's parasitics, the same two lists as
on R30's build. They are grouped below, with the places of their registers
in the routed DEF.

================  =====  ============  ========  ==========  ========================================
Unit              Count  Slack (ps)    Cells     Data (ps)   Stage and place
================  =====  ============  ========  ==========  ========================================
``u_lx_vert``     13     8.8 to 11.0   21 to 23  604 to 610  The one-column lane, s1 to s2 and s3 to
                                                             s4, at x 42 to 66 um, y 146 to 168 um,
                                                             west of ``u_lx_line0``
``u_lx_horz``     4      10.3 to 11.0  19 to 22  609 to 618  Steps 2 and 3 of the row pipe, at x 32
                                                             to 53 um, y 124 to 133 um
``u_l1_vert``     2      10.0, 11.0    19, 21    599, 605    Lane 0, the K scaling and the delta
                                                             step, in its sliced column at x 49.2 um
``u_mask``        1      11.1          22        602         A 20-bit sum of lane 0's contrast, south
                                                             of the notch corner
================  =====  ============  ========  ==========  ========================================

Every one of them is a register-to-register path inside one lifting or
contrast stage. The data take 599.5 to 617.7 ps of the 680 ps period, and
the wire only 2.3 to 8.6 ps of that. The worst stage of the lane is one
half-step, a constant multiply with its add, rounding and saturation, and
18 of its 22 gates are already SLVT. After the pessimism removal the clock
costs these paths 0.6 to 27.5 ps. The repair and the ECO stop at their
margin, so the endpoints form a wall rather than a few outliers: 29
endpoints lie below 12 ps, 76 below 15 ps and 214 below 20 ps, 197 of them
in the lifting stages of ``u_lx_vert``, ``u_lx_horz``, ``u_l1_vert`` and
``u_l1_horz``. More setup margin would have to come from the RTL, by
splitting the multiply from the add and saturation, and not from the
layout.

.. code-block:: text

   8.8   u_lx_vert.u_lx_lane.g_column[0].s1_alpha_tap[3] -> s2_beta[4]/D       23 cells, 605.2 ps data, 3.1 ps wire
   10.0  u_l1_vert.g_lane[0].u_lane.stage3_high[0] -> stage4_other[10]/D     19 cells, 605.1 ps data, 4.3 ps wire
   11.1  u_mask...u_contrast.part_low[2] -> u_contrast.sum_low[18]/D         22 cells, 602.0 ps data, 2.3 ps wire

The 20 worst hold endpoints at FF, +9.9 to +10.9 ps, are all scan hops, one
flop's QN into the next flop's SI, with 23.6 to 37.0 ps of data and under
1 ps of wire, spread over eight units. The hold repair brought every
endpoint to its 10 ps margin on the flow's timer, so the hops that it left
alone sit just above it. The 56 endpoints below 12 ps are all scan inputs,
and the first functional endpoints lie between 12 and 15 ps.

5. Routed track usage
=====================

``make route-density`` bins the signal wires of the routed DEF by 10 um
tile and layer, against the tracks that each tile's free part offers, and
draws the map below (``runs/route_density.png``, the largest usage of any
layer in the first panel and one panel a layer). Its wire lengths by layer
equal the router's own totals, and the router ended with no violation.

.. image:: route_density.png

=====  =========  =======  ======  ======
Layer  Wire (um)  Mean     99th    Most
=====  =========  =======  ======  ======
M2     90,522     9.9%     21.9%   45.8%
M3     164,140    18.1%    53.5%   59.1%
M4     143,880    21.0%    56.5%   73.9%
M5     93,086     9.3%     68.1%   74.3%
M6     109,055    14.7%    64.9%   82.7%
M7     41,173     5.5%     52.3%   62.4%
=====  =========  =======  ======  ======

Routing is light on average and moderate at its peaks, and no tile is
full. The busiest tiles lie on M6 over ``u_lx_line0`` and ``u_lx_line1``
(78 to 83% in the top strip of tiles, 61 to 69% at y 90 to 110 um). The
placer put the shared engine's lane west of ``u_lx_line0`` (x 34 to 71 um)
while its read registers and the SRAM pins stay in the channel between
``u_lx_line1`` and ``u_lx_line2``, so the read data cross the pair on M6
above the macros' M1 to M4 obstructions. M5 reaches 68 to 74% in the two
level-1 lane channels, along the sliced register columns, and M4 74% in
the corridor between the level-1 and the shared engine's SRAMs. None of
the 20 worst setup endpoints lies in a hot tile. The two ``u_l1_vert``
endpoints run along lane 0's column, one or two tiles above the hot ones,
and still spend under 1.5% of their path in wire.

6. Review findings
==================

The findings of the review of the two-lane first pass, R6-1 to R6-5, are
the table "Findings on the two-lane first pass" of *dwtm Design Review*.
R31 and the CI run of its commit cover them as follows.

- R6-1: both models carry the reset assertion window, and the check of
  each model in R31 failed a fall at 100 and 300 ps and passed one at 120,
  200 and 290 ps. The ``func`` hand-off SDC carries the window as input
  delays of the fall of ``rst_n``.
- R6-2: the design documents give R31's figures, which equal R30's.
- R6-3: the restart run of the levels 2 to 5 engine's unit bench catches
  survivor 107, which the held bench still leaves alive (its draw is R30's).
- R6-4: with the four-lane drain of ``l1_vert`` free of the wait register,
  ``l1_vert`` is proven equal to release 1.1's. The synthesized two-lane
  netlist of R31 is byte-equal to R30's.
- R6-5: CI at the release commit took 965 s (section 8).

7. Trial T12
============

T12 was ``make release`` in a fresh clone at commit 899cd7e, the commit
that took the locked limits over, before any of the changes of R6-1 to
R6-5. It was run to find what the release bars would fail while those
changes were made. Its flow built the same routed DEF, and its sign-off run
ended ``SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna,
levels`` with ``record`` 21 of 21 and ``faults`` 16 of 16. Its own checks
were stopped after the gate check, to leave the machine to R31, so T12 is
no sign-off of its commit.

8. Continuous integration
=========================

CI's two sign-off runs of the routed layout, the constraint checks and the
physical checks, each exported, extracted and timed the layout, and the
constraint run's three processes held its two single-threaded audits one
after the other. They are now one run of eight processes, ``make
signoff-layout``, and no check was dropped. A fresh clone at the release
commit fac92ea, with an empty ``HOME`` and ``build``, ran ``.ci/run``, and
its flow built the same routed DEF as R31. The parts are given below.

====================  ========  ===========  ==================
Part                  Time (s)  Exit status  Done after (s)
====================  ========  ===========  ==================
``flow-layout``       205       0            205
``equiv``             87        0            292
``early``             236       0            441
``test``              615       0            615
``signoff-layout``    760       0            965
====================  ========  ===========  ==================

CI took 965 s, against 1,773 s at commit 311f7d4, where the two layout runs
took 1,559 s and 750 s side by side.

9. Not run
==========

The DRC deck ran on 130 of the die's 648 windows, as the command draws
them, and its 88,413 markers in 15 rules that stock blocks also break were
not judged. The kit has no antenna rules and no LVS deck, so LVS traced the
metal and vias to the cells' pins and extracted no device. The SRAMs are
typical-only views and LEF abstracts. No scan capture patterns were made.
The proof of the whole block at four lanes against release 1.1 gives no
answer (*dwtm Verification*, section 13.4), and the held bench has no case
that resets between two complete tiles, so the sign-off's mutant draw
keeps survivor 107.
