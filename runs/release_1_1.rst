.. ===========================================================================
.. release_1_1.rst : runs R27 and R28, the release 1.1 sign-off
.. ===========================================================================

=====================================
Runs R27 and R28: Release 1.1
=====================================

1. Runs
=======

Release 1.1 replaces the levels 2 to 5 engine with the two-column schedule
of *dwtm Levels 2 to 5 Engine*, which needs no LL1 queue and no LL row
buffer macro, so the block holds 15 SRAM macros. The RTL, its cycle model
and its unit testbenches were built together, the layout was tried four
times (section 2), and the design was signed off twice from fresh clones.

R27 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit
78b5cac, with ``build`` a link to an empty folder and an empty ``HOME``. It
rebuilt the netlist and every layout stage to the GDS, ran the timing ECO,
built the hand-off views, ran ``signoff run signoff/dwtm.toml --record``
and the project's own checks, and wrote the sign-off figures to
``runs/signoff.csv``, which commit a202586 took over. Its routed DEF is the
same file as trial T9's (SHA-256 95ea455d...), which was built in a copy of
the working tree.

R28 is ``make release`` followed by ``make handoff`` in a fresh clone at
commit a202586 in the same way (section 7). The release commit, eb178fd,
adds to it only documents and the mended script of the worst-endpoint
report.

2. Trial layouts
================

Four trial layouts led to the release layout. Each ran the flow to the ECO
in a copy of the working tree at eight threads, and the last two were timed
by the sign-off command's slack and electrical checks alone (``signoff run
--only slack,electrical``). Their figures are in ``runs/runs.csv``.

======  =====================================  ==========  ==========  ==========  ==========
Trial   RTL                                    Routed      ECO setup   Sign-off    Sign-off
                                               setup (ps)  (ps)        setup (ps)  hold (ps)
======  =====================================  ==========  ==========  ==========  ==========
T6      First build of the two-column engine   -41.7                               
T7      Scheduler with its choice pipelined    -46.3       -16.7
T8      T7 with the row pipe's input register  -45.9       -13.7       +8.5        +3.9
T9      Final RTL of release 1.1               -32.7       -3.7        +2.4        +6.8
======  =====================================  ==========  ==========  ==========  ==========

T6 showed the block at 100,224 synthesized cells and 50.3% of the core rows
after routing, against 52.1% for release 1.0.1, with the worst paths in
the level-1 lanes as before. T7's ECO stopped at -16.7 ps on one path, from
the lane's output register in ``u_lx_vert`` into the first multiply of the
row pipe in ``u_lx_horz``:

.. code-block:: text

   Startpoint: u_lx_vert.u_lx_lane.out_value[0][5]$_DFF_P_
   Endpoint: u_lx_horz.u_pipe.g_step[0].u_step.g_odd.wait_lower[14]$_DFFE_PP_
    345.7  345.7   clock network delay (propagated)
    266.8  946.8   clock network delay (propagated)
    -16.7   slack (VIOLATED)

The data path of about 600 ps is an ordinary half-step, but the two units
hang on different gated branches of the tree, and the launch came 79 ps
after the capture with the derates. The clock report of T7 gave the
registers next to the engine's line SRAMs a mean arrival of 306.0 to 306.7
ps at SS against 294.9 ps for all registers, so the lane's branch is about
11 ps late, and the rest is the 5% derate on about 300 ps of insertion. ``lx_horz`` now registers the lane's
pairs before the pipe, on its own branch, which made the row pipe 14 cycles
and was taken into the cycle model and the unit benches. T8 closed at
sign-off with +8.5 ps of setup and +3.9 ps of hold. The flow's ECO still
read -13.7 ps there, on the path from ``scan_en`` to the test enable of the
masking unit's clock gate, which sign-off's functional mode holds at 0. T9
carries the last RTL changes of the scheduler and ``lx_vert`` (the free-job
choice formed both for a cycle without an LL1 pair and for a row's last
pair, and registered buffer releases and row-done flags). Its worst setup
path at sign-off is in the level-1 lanes, which did not change:

.. code-block:: text

   Startpoint: u_l1_vert.g_lane[1].u_lane.stage1_r1_next[3]$_DFF_P_
   Endpoint: u_l1_vert.g_lane[1].u_lane.stage2_qn[12]$_DFF_P_
                                           0.0024   slack (MET)

3. Sign-off verdict
===================

The verdict lines of run R27's sign-off command are given below.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  equiv        6 of 6 items passed, 908 s
   PASS  crossings    3 of 3 items passed, 986 s
   PASS  electrical   13 of 13 items passed, 1306 s
   PASS  parasitics   3 of 3 items passed, 1308 s
   PASS  slack        42 of 42 items passed, 1316 s
   PASS  corners      11 of 11 items passed, 1316 s
   PASS  rtl          7 of 7 items passed, 1479 s
   PASS  macros       15 of 15 items passed, 1754 s
   PASS  coverage     3 of 3 items passed, 1807 s
   PASS  exceptions   3 of 3 items passed, 2113 s
   PASS  constrained  19 of 19 items passed, 2115 s
   PASS  clocks       10 of 10 items passed, 2115 s
   PASS  sdc          20 of 20 items passed, 2115 s
   PASS  bench        15 of 15 items passed, 2233 s
   PASS  power        3 of 3 items passed, 2564 s
   PASS  routing      6 of 6 items passed, 2634 s
   PASS  ir           2 of 2 items passed, 2850 s
   PASS  gatesim      24 of 24 items passed, 2965 s
   PASS  mutants      2 of 2 items passed, 4009 s
   PASS  drc          3 of 3 items passed, 4180 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 798 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dwtm: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` found the LEF and both Liberty models, committed at af31b17
from trial T9's hand-off, equal to the rebuilt ones. The faults check saw
all 15 planted faults caught, the three new ones among them (LL1 rows cut
short, a sixteenth macro, a LEF pin moved from release 1.0's place). The
mutant check caught 29 of 30 mutants over all modules and 17 of 20 in
control logic. Its four survivors are listed in *dwtm Verification*,
section 6.

The project's own checks on the same layout are listed below. The report
of the worst endpoints stopped at FF with ``STA-0511``, because it escaped
the brackets of an SRAM's bus pin (``u_lx_line0.u_macro/wd_in[103]``), so
``make signoff`` ended with an error after every check had passed. The
script was mended at commit eb178fd and gave both lists on R27's build.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Floorplan and scan check, placed    15 of 15, 63.6% of the L, 15 macros, 6.9% SLVT
Floorplan and scan check, ECO       15 of 15, 65.7% of the L, 10.8% SLVT, frozen
                                    outline, 5,500 sliced registers on their sites
Four-state reset simulation         FOURSTATE PASS
Clock gate and LL1 source check     GATE CHECK PASS, 12 runs
Scan shift simulation               SCAN SHIFT PASS, 16 chains of 1,618 flops
Clock report                        CLOCK REPORT PASS, SRAMs 15.4 to 28.8 ps
                                    early, port registers -13.2 to +12.2 ps
LEF check                           9 of 9
LEF against release 1.0             LEF COMPARE PASS, size, outline and 922 pin
                                    lines equal
Models against flat timing          8 of 8, largest difference 0.86 ps (input
                                    setup of ``l1_tready`` at FF), bound 4 ps
Reset assertion window              37.9 to 209.2 ps, run afterwards on R27's
                                    build by ``make reset-window``
==================================  ==============================================

4. Timing by mode and corner
============================

The worst slack of each check at each corner, with extracted wires and 5%
OCV, is given below in ps. The shift mode runs at 5.0 ns, and its setup
figure is set by the 680 ps maximum delay from ``rst_n`` to the reset
synchronizer.

==========  =====  ==========  ==========  ==========
Mode        Check  SS          TT          FF
==========  =====  ==========  ==========  ==========
func        setup  +2.4        +96.8       +144.4
func        hold   +16.7       +11.9       +6.8
shift       setup  +498.4      +557.3      +589.0
shift       hold   +16.7       +11.9       +6.8
==========  =====  ==========  ==========  ==========

The static drop at the workload's 177.8 mW is 1.36% on VDD and 1.48% on VSS
(10.4 mV), against 3% for each rail.

5. Against R26
==============

The figures of release 1.0.1 and release 1.1 are given below.

======================================  ===========  ===========
Figure                                  R26          R27
======================================  ===========  ===========
SRAM macros                             16           15
Synthesized cells                       108,602      100,873
Registers                               26,594       25,890
Placed cells                            125,110      122,936
Utilization over the L, routed          67.4%        65.7%
Setup WNS, func, SS / TT / FF (ps)      +3.7 /       +2.4 /
                                        +111.1 /     +96.8 /
                                        +155.7       +144.4
Hold WNS, func, SS / TT / FF (ps)       +15.4 /      +16.7 /
                                        +9.5 / +5.5  +11.9 / +6.8
Setup WNS, shift, SS (ps)               +554.6       +498.4
ECO's own setup WNS (ps)                -4.5         -3.7
SLVT share of cells                     12.0%        10.8%
Wire length (um)                        883,126      864,672
Power in the workload (mW)              188.5        177.8
SRAM power, estimates (mW)              85.0         80.4
Static drop, VDD / VSS                  1.32% /      1.36% /
                                        1.33%        1.48%
SRAM clock leads, SS (ps)               16.4 to      15.4 to
                                        28.5         28.8
Register clock skew at SS (ps)          27.8         36.7
Global-route edges over capacity        34           36
Workload drain and tile gap (cycles)    2,033 and    1,809 and
                                        2,035        1,811
Mutants caught, all / control           28 of 30 /   29 of 30 /
                                        18 of 20     17 of 20
======================================  ===========  ===========

The worst setup endpoint lies in a level-1 lane, which did not change, and
the lanes of the new engine start at +9.8 ps. The ECO's last miss on its own
extraction is the path from ``scan_en`` into a clock gate's test enable,
which sign-off holds constant.

6. Worst endpoints
==================

``make endpoints`` lists the 20 worst setup endpoints at SS and the 20
worst hold endpoints at FF on sign-off's parasitics and with sign-off's
timer, here on R27's build with the mended script. They are grouped by
unit below.

================  =====  ============  =========  ==========  ====================================
Unit              Count  Slack (ps)    Cells      Data (ps)   Limited by
================  =====  ============  =========  ==========  ====================================
``u_l1_vert``     12     2.4 to 10.7   18 to 25   603 to 626  Alpha and beta half-steps of a
                                                              level-1 lane
``u_mask``        5      8.0 to 10.7   18 to 21   584 to 600  Epsilon part products and the 3x3
                                                              sums
``u_ingress``     1      6.3           9          226         ``in_tvalid`` from the port to
                                                              ``in_tready``
``u_lx_horz``     1      8.9           22         611         First odd step of the row pipe,
                                                              from its input register
``u_lx_vert``     1      9.8           18         611         Gamma half-step of the lane
================  =====  ============  =========  ==========  ====================================

The hold endpoints at FF are scan hops, one flop's QN to the next flop's
SI, at +6.8 to +8.2 ps, in ``u_lx_vert`` (11), ``u_lx_horz`` (3),
``u_l1_vert`` (2), ``u_l1_horz`` (1) and ``u_mask`` (1), and two data
inputs of ``u_lx_line0`` at +7.5 and +8.3 ps.

7. Run R28
==========

R28 ran ``make release`` and then ``make handoff`` in a fresh clone at
commit a202586, which holds the ``runs/signoff.csv`` of R27. Its routed
DEF is the same file as R27's and T9's. The verdict of the sign-off command
with the release bars is given below, in the order of completion.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  crossings    3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 1066 s
   PASS  electrical   13 of 13 items passed, 1066 s
   PASS  slack        42 of 42 items passed, 1074 s
   PASS  corners      11 of 11 items passed, 1074 s
   PASS  coverage     3 of 3 items passed, 1259 s
   PASS  bench        15 of 15 items passed, 1468 s
   PASS  rtl          7 of 7 items passed, 1805 s
   PASS  power        3 of 3 items passed, 1950 s
   PASS  exceptions   3 of 3 items passed, 1995 s
   PASS  clocks       10 of 10 items passed, 1996 s
   PASS  constrained  19 of 19 items passed, 1997 s
   PASS  sdc          20 of 20 items passed, 1997 s
   PASS  ir           2 of 2 items passed, 2311 s
   PASS  macros       15 of 15 items passed, 2372 s
   PASS  routing      6 of 6 items passed, 2659 s
   PASS  gatesim      24 of 24 items passed, 3352 s
   PASS  mutants      2 of 2 items passed, 4148 s
   PASS  drc          3 of 3 items passed, 4270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 788 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna, levels

Every figure of sections 4 and 5 came out the same as in R27, and
``record`` found all 21 within their bounds. The mutant draw and its four
survivors were those of R27. The project's own checks
passed again on the same layout: both floorplan and scan checks, the
four-state reset simulation, the clock gate and LL1 source check (12 runs),
the scan shift (16 chains, 540 s), the clock report, the LEF check, the
comparison with release 1.0's LEF, both models against flat timing (largest
difference 0.86 ps), and ``make reset-window``, which now runs inside ``make
signoff`` and gave 37.9 to 209.2 ps, so the stated 40 to 200 ps passed. The
worst-endpoint report stopped at FF as in R27, so ``make release`` ended
with an error after every check had passed. ``make handoff`` then had
nothing to rebuild. The report was run again with the script of commit
eb178fd on R28's build and gave the same two lists as on R27's build.

``make release`` took 118.5 minutes. The machine's memory in use, sampled
every 15 s, peaked at 28.2 GB of 47 GB while the last checks of R27 still
ran beside it, and at 24.7 GB in the rest of the run.

8. Not run
==========

The DRC deck ran on 145 of the die's 722 windows, as the command draws them,
and its 107,097 markers in 17 rules that stock blocks also break were not
judged. The kit has no antenna rules and no LVS deck, so LVS traced the
metal and vias to the cells' pins and extracted no device. The SRAMs are
typical-only views and LEF abstracts. The machine's memory was not sampled
during R27. No scan capture patterns were made.
