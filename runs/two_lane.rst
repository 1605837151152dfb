.. ===========================================================================
.. two_lane.rst : runs T10, T11, R29 and R30, the two-lane block
.. ===========================================================================

========================================
Runs T10 to R30: The Two-Lane Block
========================================

1. Runs
=======

The sizing rule of *dwtm Specification*, section 5, had never been applied,
because only ``LANES`` = 4 elaborated. The RTL now builds at 2 and 4, and at
2 the block synthesizes to 82,705 cells and places 95,282, against 100,873
and 122,936 for release 1.1. Two lanes come nearer the planned 80,000, so
the two-lane block is the design. Its outline was derived at 64% over the
L from the two-lane netlist, and its first full pass ran twice as a trial
and once as the deciding run.

T10 ran the flow to the ECO on a copy of the working tree before the RTL
was complete, on an outline derived from an earlier netlist of 84,387
cells. T11 was the first flow of the commit that made the two-lane block
the design (3189479). R29 is ``make flow``, ``make handoff`` and ``make
signoff SIGNOFF_FLAGS=--record`` in one clone with its own ``build``,
started at commit fcd1a5b and moved forward with ``git pull`` to 8f49ce6
before the sign-off run, so that each stage was redone where its inputs had
changed. It is the first full pass of the frozen RTL, and its sign-off run
was not clean (section 3). R30 is the whole ``make signoff
SIGNOFF_FLAGS=--record`` again, in a fresh clone at commit c06e60c with an
empty ``HOME`` and ``build``, after the planted faults were mended; its
flow built the same routed layout as R29, and its sign-off run passed
(section 4). The figures of every run are in ``runs/runs.csv``.

2. Trials
=========

The trials are given below. Setup and hold are the flow's own timer at SS
and FF on the router's parasitics.

======  ==============================  ==========  ==========  ==========  ==========
Run     RTL                             Routed      ECO setup   ECO hold    Routed
                                        setup (ps)  (ps)        (ps)        utilization
======  ==============================  ==========  ==========  ==========  ==========
T10     Working tree before the         -36.6       -25.5       -19.9       not checked
        masking unit's word pipeline
T11     Commit 3189479                  -15.0       +5.3        +10.0       68.3%
R29     Frozen RTL (caf697e)            -1.5        +5.9        +10.2       67.4%
======  ==============================  ==========  ==========  ==========  ==========

In T10 the ECO stopped on hold. Mending the SRAM clock leads added a stub on
the clock net of the levels 2 to 5 engine's every-cycle gate, and a scan hop
from ``u_lx_horz`` into ``u_lx_vert.line_wdata_q[3][111]`` fell to -19.9 ps:

.. code-block:: text

   164.2  164.2   clock network delay (propagated)
          164.2 ^ u_lx_horz.in_odd[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   198.3 v u_lx_vert.line_wdata_q[3][111]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   209.0  209.0   clock network delay (propagated)
          -19.9   slack (VIOLATED)

The ECO now buffers every scan input below the hold floor once the leads
are mended, up to three in a row; on T10's database that brought hold to
+7.2 ps. T10's setup of -25.5 ps was the flow's timing of ``scan_en`` into
the test enables of the clock gates, which the flow leaves free and the
sign-off's modes hold by case analysis. Its worst functional path after the
ECO had +4.6 ps.

T11 met timing but its routed layout took 68.3% of the L's core, 0.3
points above the floorplan check's band, and its RTL failed the sign-off's
mutation step before any mutant: that step reads the RTL with another
front end, which took the computed part-select of the two-lane packers'
held coefficients wrongly, so that the second and third coefficient of
every d1 beat came out zero. The packers now write by position, and the
block as that front end reads it passes the twelve runs. On the corrected
RTL the routed layout takes 67.4%, within the band.

3. First full pass
==================

R29 is set beside R28, the release 1.1 run, below. Setup is at SS and hold
at FF, as the sign-off command times them on its own extraction.

==========================================  ==================  ==================
Figure                                      R28 (four lanes)    R29 (two lanes)
==========================================  ==================  ==================
Synthesized cells                           100,873             82,705
Placed cells (final layout)                 122,936             95,282
Registers                                   25,890              21,618
Cell area at sign-off                       19,031.1 um2        15,271.7 um2
Die area of the box                         70,425.0 um2        61,411.1 um2
Utilization over the L: floorplan           61.8%               64.0%
Placed, routed                              63.6%, 65.7%        65.8%, 67.4%
Setup at SS, TT, FF (func)                  +2.4 ps at SS       +8.8, +113.9,
                                                                +159.6 ps
Hold at FF, TT, SS (func)                   +6.8 ps at FF       +9.9, +15.9,
                                                                +24.7 ps
Setup in shift at SS                        +498.4 ps           +580.2 ps
Clock skew at the registers                 36.7 ps             44.7 ps
Port skew                                   13.2 ps             16.0 ps
Power in the workload                       177.8 mW            148.5 mW
SRAM share of it (estimates)                80.4 mW             80.3 mW
Static IR drop, VDD and VSS                 1.36%, 1.48%        1.39%, 1.17%
Wire length                                 864,672 um          641,857 um
SLVT share                                  10.8%               8.0%
Global route overflow, router DRC           36 edges, 0         1 edge, 0
Line latency (workload)                     25                  21
Mutants caught (all, control)               29 of 30, 17 of 20  27 of 30, 18 of 20
Lines and branches covered                  over 90%            99.6%, 99.5%
==========================================  ==================  ==================


Sign-off's timer read 2.9 ps more setup slack at SS than the flow's on the
same layout (+8.8 against +5.9 ps). The worst setup path lies inside the
one-column lane of the levels 2 to 5 engine, and the worst hold path is a
scan hop in a level-1 lane:

.. code-block:: text

   setup/func/SS  0.008823 ns, u_lx_vert.u_lx_lane.g_column[0].s1_alpha_tap[3]$_DFF_P_/QN
                  to u_lx_vert.u_lx_lane.g_column[0].s2_beta[4]$_DFF_P_/D
   hold/func/FF   0.009855 ns, u_l1_vert.g_lane[0].u_lane.sample_p2[3]$_DFF_P_/QN
                  to u_l1_vert.slot_p2[35]$_DFF_P_/SI

The whole sign-off run ended ``SIGNOFF FAIL dwtm (not signed off): 29
passed; failed: faults``, with ``frozen``, ``antenna``, ``levels`` and
``record`` not applicable. ``record`` wrote the figures to
``runs/signoff.csv``. Every check of the design passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1575 s
   PASS  gatesim      24 of 24 items passed, 3209 s
   PASS  drc          3 of 3 items passed, 4365 s
   PASS  mutants      2 of 2 items passed, 4430 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       14 of 16 items passed, 800 s
           error l1_horz_gate_held_open: patch exited with 1: 1 out of 1 hunk FAILED
           fail ll1_rows_split: the command exited with 1 and did not print 'll1 check: row starts'

The two failed faults were planted for the four-lane RTL: the patch of the
level-1 gate fault named the four-lane body of ``l1_horz``, and the LL1
checker words its two-lane rules otherwise. Both were rewritten for the
two-lane RTL at commit 2ca3313; the faults check alone (``signoff run --only
faults``) on R29's layout then saw all 16 caught:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 1121 s

The whole sign-off run after that fix is R30 (section 4).

A fresh clone at commit 3fad981, with an empty ``HOME`` and ``build``, ran
``.ci/run``: 6 of 6 parts passed in 2,400 s, and its flow built the same
routed DEF as R29 (SHA-256 cc968a74...).

The project's own checks ran after the sign-off run. The floorplan check
(15 of 15 on the placed and the routed layout), the four-state reset
simulation, the gate check with the step and LL1 checks, the scan shift
through all 16 chains, the clock report (SRAM leads 14.8 to 27.2 ps, port
registers within 13.6 ps of the mean), the LEF check, the LEF comparison
with release 1.0's pin edges and order, the comparison of both timing
models with flat timing (largest difference 1.25 ps) and the worst-endpoint
report passed. The reset window failed:

.. code-block:: text

   reset window: 115.3 ps (u_ingress.in_tready, SS) to 292.8 ps (u_egress_cbs.u_fifo.out_valid, SS)
   reset window: FAIL, 40 to 200 ps is not inside the derived window

The stated window was release 1.1's. *dwtm Interface*, section 9.1, now
states the two-lane block's, 120 to 290 ps, and ``make reset-window`` on
R29's build then passed.

4. Sign-off run R30
===================

R30 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
c06e60c, with an empty ``HOME`` and ``build``, with equivalence proofs running beside it. The flow built a routed DEF equal to
R29's (SHA-256 cc968a74...), so every layout figure of section 3 stands,
and ``record`` wrote the same 19 figures to ``runs/signoff.csv``. The whole
sign-off run passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 942 s
   PASS  equiv        6 of 6 items passed, 1026 s
   PASS  rtl          7 of 7 items passed, 1888 s
   PASS  ir           2 of 2 items passed, 2704 s
   PASS  gatesim      24 of 24 items passed, 3174 s
   PASS  drc          3 of 3 items passed, 4272 s
   PASS  mutants      2 of 2 items passed, 4299 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 685 s
   SIGNOFF PASS dwtm: 30 passed; not applicable: frozen, antenna, levels, record

Its notes are those of R29: the SRAM paths and power are estimates from
typical-only views; the DRC deck ran on 130 of the die's 648 windows; the
sign-off's RTL comparison rests 883 of its 66,654 compare points (the
two-lane horizontal engine's ``partial_d1`` registers) on 20,000 random
cycles rather than a proof; and the mutants 0, 16, 26, 105 and 107
survived (*dwtm Verification*, section 6, names the check that catches
each of 0, 16 and 107).

The project's own checks then passed in the same run: the floorplan check
(15 of 15, placed and routed), the four-state reset simulation, the gate
check with the step and LL1 checks, the scan shift through all 16 chains,
the clock report, the LEF check and its comparison with release 1.0's pin
edges and order, both timing models against flat timing (largest
difference 1.25 ps), the endpoint report, and the reset window:

.. code-block:: text

   reset window: 115.3 ps (u_ingress.in_tready, SS) to 292.8 ps (u_egress_cbs.u_fifo.out_valid, SS)
   reset window: PASS, 120 to 290 ps is inside the derived window

``make signoff`` ended with status 0 after 1 hour 51 minutes.

5. Open items
=============

The items below were open after R30. The release run R31 (*Run R31:
Release 2.0*) closed the first three.

- R30 passes the sign-off run without the release bars. Release 1.1 stayed
  the released block until the locked limits held the two-lane outline's
  die area as their bound (61,411.2 um2).
- The proof of the RTL at four lanes against release 1.1 was complete for
  six of the seven changed units only (*dwtm Verification*, section 13.4).
- *dwtm Integration Notes* described release 1.1, with a paragraph on what
  the two-lane block changes.
- Trial T11's routed utilization of 68.3% and R29's 67.4% lie close to the
  floorplan check's band of 64 +- 4 points, so layouts of the same outline
  can fall either side of it.
