.. ===========================================================================
.. slice_blocks.rst : where the level-1 slices go
.. ===========================================================================

=====================================
Runs R1 to R6: Level-1 Slice Blocks
=====================================

1. Cause
========

The first full-size placement (R1) put every pipeline register of both
level-1 engines beside the line SRAM of its lane. The horizontal engine lifts
across lanes, and with its lanes split over four blocks up to 150 um apart,
most of the worst paths ran from one lane block to another:

.. code-block:: text

   Startpoint: u_l1_vert.g_lane[0].u_lane.row_value[15]$_DFF_P_
   Endpoint:   u_l1_horz.g_lane[1].stage1_q[9]$_DFF_P_
     2    8.22  238.23  178.38  362.74 v _125500_/SN (FAx1_ASAP7_75t_SL)
                                -82.45   slack (VIOLATED)

Two trials on the same netlist separated the cost: with no register sliced
(R2) and with only the vertical lanes sliced (R3), the horizontal engine's
registers were placed freely, between lanes 1 and 2.

2. Fix
======

The horizontal engine got a slice block of its own in the middle channel,
between lanes 1 and 2, with its lanes side by side from west to east (R4, R5).
The middle channel was widened by 16 um for it. The patterns then took the
one-bit registers of each lane as well (R6): the lane's select flags, such as
``stage4_d_mirror``, drive the mirror multiplexers of the lifting steps, and
left free they were placed away from the words that they select.

The placed figures at the slow corner are given below.

======  ===============================================  ========  ========
Run     Slices                                           WNS (ps)  TNS (ns)
======  ===============================================  ========  ========
R1      Both engines beside the SRAMs                    -82.5     -31.6
R2      None                                             -58.0     -17.2
R3      Vertical lanes only                              -52.9     -20.4
R4      Horizontal engine in the middle channel          -52.6     -11.0
R5      The same, block centred in the channel           -59.0     -27.6
R6      The same, one-bit lane registers too             -36.4     -3.2
======  ===============================================  ========  ========

R4 and R5 differ only by where the horizontal block stands in the channel,
and by 6 ps: the placer's outcome moves that much with small changes. R6 is
the first arrangement that beats no slicing at all, by 22 ps.

3. Not checked
==============

The worst remaining paths of R6 are inside the vertical lanes (``stage3_d2``
to ``stage4_s2``, the delta step with its mirror), with wires of 1 to 3 fF:
their depth is the RTL's, not the placement's. Hold at the SRAM inputs after
the clock tree was checked on one lane only (``u_l1_line0``, 15.8 ps of
slack at the fast corner with one buffer).
