.. ===========================================================================
.. trial_layouts.rst : trial layouts T1 to T5 after release 1.0
.. ===========================================================================

===================================================
Lane-2 Tap and Timer Settings on the Release Layout
===================================================

1. Purpose
==========

Two changes were tried on the release 1.0 design, each as a whole layout
run in a scratch build from the floorplan on (synthesis reused where the RTL
was unchanged). T1 registers the lane-2 alpha tap of ``u_lx_vert`` from the
SRAM read data one stage ahead, so that the multiply no longer starts behind
a select (finding R4-3). T2 turns off the flow's timing of inputs that carry
one signal as switching together (finding R4-4, run record *Setup at SS:
Flow's Timer and Sign-Off's*). T3 takes both. T4 repeats T2 with the tree's
SRAM clock lead target raised from 25 to 30 ps. None of T1 to T4 was taken
into release 1.0. T5 (section 6) takes T3 with two repairs in the ECO and
became the layout of release 1.0.1.

2. Lane-2 tap
=============

The 16 tap bits of each lane-2 column were picked from the two registered
read words by select registers, and the pick fanned out into the half-step.
In T1 the tap is picked from the SRAM read data and registered in the cycle
that the read registers load. It is the value the old select took, so no
latency moves and the cycle model's figures hold. A cycle without a pair
loads a zero tap. The change adds 32 registers and removes 4. The engine's
unit testbench passed 66 tiles one by one, 66 back to back and 7 against the
cycle model's job starts, and the top-level bench passed 15 of 15 items.

3. Results
==========

The figures below are from the flow's own report and from sign-off's timer
on sign-off's parasitics of each trial (``signoff run --only slack,clocks``
for T2, T3 and T4, the worst-endpoint report for T1).

==================================  ========  ========  ========  ========  ========
Figure                              R25       T1        T2        T3        T4
==================================  ========  ========  ========  ========  ========
Lane-2 tap registered               no        yes       no        yes       no
Joint switching in the flow timer   on        on        off       off       off
SRAM clock lead target (ps)         25        25        25        25        30
ECO's own setup WNS (ps)            -7.1      -23.2     -4.0      -10.2     -3.5
Setup WNS at SS, sign-off (ps)      +1.1      -14.5     +4.2      -5.9      +6.7
Hold WNS at FF, sign-off (ps)       +2.9      -2.2      +8.2      +5.2      +7.9
Placed cells after the ECO          125,052   123,652   124,173   125,106   124,218
SLVT share                          10.8%     13.1%     13.4%     12.0%     14.0%
Smallest SRAM clock lead (ps)       11.2      8.5       9.0       n/a       8.4
Own clock report                    pass      fail      fail      not run   fail
==================================  ========  ========  ========  ========  ========

In T1 the lane-2 paths left the 20 worst: the best of them, from
``lane2_tap[1][3]`` into ``lane2_a_p``, had +10.5 ps against +1.1 in R25.
All 20 worst endpoints were then in the level-1 lanes (-14.5 to -3.5 ps),
from ``stage1_r1`` into ``stage2_s1``, logic that the change does not
touch. In T3 the worst path is again in a level-1 lane, from
``g_lane[3].stage1_r1[6]`` to ``stage2_s1_next[12]``. The level-1 lanes are
placed by script and their margin moves by several picoseconds from one
placement of the rest to the next.

T2 passed sign-off's slack and clock checks with more margin than R25 on
both setup and hold. The project's clock report failed it on one SRAM:
``u_l1_line0`` was clocked 9.0 ps ahead of its registers against a floor of
10 ps. The tree step had set that lead to 23.5 ps, and routing took 14.5 ps
of it. The same report failed T1 on ``u_lx_line1`` (8.5 ps) and
``u_lx_line3`` (9.9 ps). With the target raised to 30 ps, T4 kept
``u_l1_line0`` at 18.8 ps, passed sign-off's slack and clock checks with
+6.7 ps of setup and +7.9 ps of hold, and failed the report on
``u_mask_row0`` instead (8.4 ps, and -1.3 ps at FF), while ``u_mask_row2``
reached 33.8 ps. The leads that the tree step sets move by up to 22 ps in
routing, so no target alone holds all 16 SRAMs between 10 and 40 ps. A
step after routing that resizes the stubs of the SRAMs whose lead has left
that window is needed first.

4. Engine clock at capture
==========================

In T1's clock report, the registers of ``u_lx_vert``, ``u_lx_sched`` and
``u_lx_horz`` are clocked at 278 to 283 ps on average at SS with the early
derate and 324 to 330 ps with the late one. A path inside one of them thus
sees its capture clock 46 to 48 ps before its launch clock, of which the
reconvergence credit returns about 34 ps. Other units show 44 to 48 ps. The
early capture of R25's worst paths is this 5% derate on about 300 ps of
insertion, and not a fault of the engine's gated branches.

5. Outcome
==========

Neither change was taken into release 1.0. The setting of T2 and T4 and a
step after routing that brings every SRAM lead back into its window go into
the next layout together, and the split-step lane 2 of *dwtm Levels 2 to 5 Engine*,
section 8.5, registers every tap a stage ahead of its half-step, as T1 did.
Coverage, mutants, equivalence and the other sign-off checks were not run
on any trial.

6. Layout T5
============

T5 took T1's lane-2 tap and T2's timer setting together, with two changes
to the ECO (*dwtm Floorplan and Constraints*, section 10). The ECO first
brings every SRAM lead back into its window on the routed wires, routing
each changed stub again and measuring once more. It then gives a scan input
its own buffer where the scan hop on a failing path's net held that path's
cells back by the hold margin. Both changes answer what T1 to T4 showed.
In T1 and T3 the last misses ran from one level-1 register whose buffered
output also fed a scan input with 6.6 ps of hold slack, so the swaps never
touched that buffer.

The layout ran in a scratch clone at the commits of the three changes,
with synthesis reused from T1, whose RTL it shares. The ECO mended three
SRAMs in two passes. ``u_lx_line1``, ``u_lx_line2`` and ``u_lx_line3`` had
leads of 3.5, 6.7 and 3.4 ps on the routed wires, and the first pass fed
all three one level higher, which overshot ``u_lx_line3`` to 41.5 ps.
The second pass resized it to 30.1 ps. Four scan inputs were buffered.

==================================  ========  ========
Figure                              R25       T5
==================================  ========  ========
ECO's own setup WNS (ps)            -7.1      -4.5
Setup WNS at SS, sign-off (ps)      +1.1      +3.7
Hold WNS at FF, sign-off (ps)       +2.9      +5.5
Worst lane-2 endpoint (ps)          +1.1      +10.2
Placed cells after the ECO          125,052   125,110
SLVT share                          10.8%     12.0%
SRAM clock leads (ps)               11.2 to   16.4 to
                                    24.2      28.5
Own clock report                    pass      pass
==================================  ========  ========

The ECO's last miss is a path from ``scan_en`` into a clock gate's test
enable, which the flow times because it leaves ``scan_en`` free and which
sign-off holds constant in both modes. ``signoff run --only slack,clocks``
passed slack (42 of 42) and clocks. In sign-off's timer the 20 worst setup
endpoints lie in the level-1 lanes, the masking unit, the row pipes and the
main lane, from +3.7 to +9.8 ps. T5 became the release 1.0.1 layout (run
R26, *Run R26: Release 1.0.1*).
