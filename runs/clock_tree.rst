.. ===========================================================================
.. clock_tree.rst : clock tree and global-route settings
.. ===========================================================================

=======================================
Runs R11 to R18: Clock Tree and Routes
=======================================

1. Cause
========

R11 repeated R10 in a folder of its own and gave the same figures. Behind
the tree the worst paths ran between the lifting stages of one level-1 lane,
such as ``stage3_d2`` to ``stage4_s2`` of lane 1, which missed by 53 ps
against 17 ps placed. The two registers stand 20 um apart in the lane's
slice, but the tree splits them right behind the engine's clock gate, so
three levels of buffers (about 150 ps) are not common to launch and capture.
The derates on those levels cost 23 ps and the tree's own skew 8 ps:

.. code-block:: text

   291.2 ^ u_l1_vert.g_lane[1].u_lane.stage3_d2[6]/CLK    launch, late
   919.2 ^ u_l1_vert.g_lane[1].u_lane.stage4_s2[14]/CLK   capture, early
    21.1   clock reconvergence pessimism
   -53.2   slack (VIOLATED)

Most of the 80 worst registers lost 10 to 33 ps this way. The sliced
registers also have slow cells, because they are fixed at their sites and
the repair never changes them: 4,875 of the 5,336 are RVT, with 76 to 119 ps
of clock-to-output at the slow corner against 64 ps for the LVT registers
that the repair sized elsewhere.

2. Runs
=======

R12 bounded the tree's skew to 15 ps. R13 gave the sliced RVT registers
within 20 ps of a miss, at their input or output, the LVT cell of the same
footprint before the repair behind the tree (566 registers). R14 to R17
changed the reserve of global routing on top of R13, and R18 took the LVT
registers out of R15 again.

The tree of each setting is given below.

==========================  ===========  ===========  ========  ===========
Tree                        Insertion    Skew (ps)    Buffers   Timer's
                            (ps)                                spread (ps)
==========================  ===========  ===========  ========  ===========
Bound 30 ps (R11)           263 to 283   20.1         615       65.1
Bound 15 ps (R12 to R18)    306 to 315   8.5          967       53.5
==========================  ===========  ===========  ========  ===========

The figures at the slow corner (setup) and the fast corner (hold) are given
below. The placed figures of every run are those of R10 (-17.1 ps, -0.68 ns).

=====  ============  ============  ============  =========  ==========  ======
Run    Tree (ps,     Routed WNS    Routed TNS    Hold       Edges over  Router
       ns)           (ps)          (ns)          (ps)       capacity    errors
=====  ============  ============  ============  =========  ==========  ======
R11    -58.9, -27.0  -49.1         -15.0         8.6        101         0
R12    -57.0, -29.7  -37.8         -6.8          9.3        79          0
R13    -62.6, -108   -34.8         -6.4          5.8        94          0
R14    as R13        -38.0         -10.5         6.1        21          0
R15    as R13        -32.1         -6.6          6.5        1           0
R16    as R13        -32.1         -6.6          6.5        1           0
R17    as R13        -44.2         -16.6         5.6        3           0
R18    as R12        -39.4         -7.4          9.2        1 (12)      0
=====  ============  ============  ============  =========  ==========  ======

The edges are counted at the first global route, and in brackets after the
repair on its wires where that count differs.

3. Findings
===========

The bound of 15 ps adds one level of buffers and 35 ps of insertion, and
still gains 11 ps of routed slack and halves the routed TNS (R12), because
the critical pairs are further apart in the tree than its skew. A bound of
10 ps gave the same tree. Trials on the placed layout of R11 with BUFx12f
and BUFx16f alone, with a slew aim of 30 ps, and with 20 ps of useful skew
under the bound of 30 ps gave no better tree (the last gave the same one).

The LVT registers gained 3 ps (R13 on R12) and 7 ps (R15 on R18), but the
repair behind the tree then stopped at once, on the ``scan_en`` path to the
clock gates that the flow alone times, and removed none of the 7,000 buffers
that it removed in R12. The routed cells grew by 450 um2 to 68.3% of the L,
which fails the utilization check after routing (64 +- 4). They are not
kept.

A reserve of 0.10 on M4 to M7 leaves one edge over capacity, at the north
corner of ``u_lx_line0``. More congestion rounds did not move it (R16), and
less reserve on M2 and M3 gave three (R17). The detailed router ended clean
in every run.

Slack after routing moves by up to 12 ps between runs that differ only in
the global-route estimates (R15 and R17), so a single run cannot tell
settings apart by less than that.

The settings kept are those of R18: the skew bound of 15 ps and the reserve
of 0.10 on M4 to M7. Its SRAM clocks lead their registers by 18.3 to
28.4 ps, and ``scripts/check_floorplan.py`` passed all 13 checks on its
routed DEF, with 67.4% of the L and 12.1% SLVT cells.

4. Not run
==========

The repair after detailed routing on extracted wires, and timing-driven
placement settings, were not tried. No run was repeated with another seed,
and no sign-off run was made on these layouts. The committed scripts were
not run once more as a whole after the LVT step was taken out of the tree
stage, which R18 had switched off by its margin.
