.. ===========================================================================
.. eco.rst : threshold swaps and sizing on the routed layout
.. ===========================================================================

================================
Runs R20 and R21: Timing ECO
================================

1. Cause
========

R20 ran the whole flow with the power grid and port buffers of *Run R19:
Power Grid and Port Buffers*, from the netlist synthesized with the
low-threshold library first (89,922 cells, 12.3% SLVT). The router left no
violation, and the extracted layout missed setup at the slow corner by
28.9 ps, with 5.63 ns of TNS over 699 endpoints. Hold at the fast corner had
6.2 ps to spare. The last repair of the flow works on global-route estimates,
so nothing acted on the extracted wires.

Most of the misses lay in the shared engine (``u_lx_horz`` 270 endpoints,
``u_lx_vert`` 209) and in the level-1 vertical lanes (149).

2. Fix
======

R21 is the new ECO stage on R20's routed database, as described in
*dwtm Floorplan and Constraints*, section 10. It extracts the routed wires,
moves the cells on every path below 5 ps of slack one threshold flavour
faster in each round, and re-times between rounds. Where the swaps left a
miss, it sized cells up into free sites beside them, legalized them with
every other cell locked and routed their nets again.

3. Results
==========

The figures at the slow corner (setup) and the fast corner (hold) are given
below, from the stage's own timing on extracted wires.

======================================  ============  ============  ============
Figure                                  R20 routed    After swaps   R21 final
======================================  ============  ============  ============
Setup WNS (ps)                          -28.9         -28.9         -28.7
Setup TNS (ns)                          -5.63         -2.32         -2.05
Failing endpoints                       699                         202
Hold WNS at the fast corner (ps)        6.2           6.2           6.2
SLVT share                              14.1%                       15.0%
Cells moved to LVT                                    309           309
Cells moved to SLVT                                   963           963
Cells sized up                                                      115
Nets routed again                                                   301
Router violations                       0                           0
======================================  ============  ============  ============

Four swap rounds and two sizing rounds ran, and one swapped cell went back
to its flavour for hold. The stage took under a minute on seven cores. A new
session on the written database and its extraction reads the same figures.
``scripts/check_floorplan.py`` passed all 13 checks on the ECO's DEF, with
67.6% of the L and 15.0% SLVT cells.

The swaps removed 59% of the TNS, but not the worst miss. The worst path
now runs from ``stage1_r1[3]`` to ``stage2_s1[15]`` of level-1 lane 1,
through 24 cells that were all SLVT already, between LVT registers, which
have no SLVT cell in the library set. Only eight of its cells have a larger
size, and none of them was kept. The launch register is also clocked 35 ps
after the capture register, of which 22 ps come back as reconvergence
credit. The remaining 202 endpoints lie in the level-1 vertical lanes (89),
``u_lx_horz`` (63) and ``u_lx_vert`` (34), and closing them needs fewer
logic levels in those lifting steps or a clock tree that clocks their
capture registers later. Neither is within reach of an ECO.

4. Sign-off
===========

Sign-off ran the items slack, electrical and routing on R21's DEF and GDS,
and the item slack alone on R20's DEF, each from a scratch copy of the
sign-off configuration that names them. Its own extraction gives the figures
below, at SS for setup and FF for hold in the functional mode.

======================================  ============  ============
Figure                                  R20           R21
======================================  ============  ============
Setup WNS (ps)                          -23.4         -23.7
Setup TNS (ns)                          -2.71         -1.18
Failing endpoints (of 45,127)           442           139
Hold WNS (ps)                           6.0           5.9
======================================  ============  ============

On R21 the item slack stays open, on its one miss at ``setup/func/SS``, and
its other 41 items pass, the shift mode and every hold check included. Every
item of electrical and routing passes. Both fail only on their rows in
``signoff/pending``, which no longer list a miss and must be removed. The
worst miss is the same path in both runs, 0.2 ps worse after the ECO.

5. Not run
==========

The ECO ran on one layout, twice with the same result, and once with a
bound of 14% to see it fail on the SLVT share. Useful skew and buffering were
not tried. DRC, LVS, static drop and the remaining sign-off items were not
run on R21.
