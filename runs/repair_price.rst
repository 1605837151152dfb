.. ===========================================================================
.. repair_price.rst : the price of area in timing repair
.. ===========================================================================

=================================
Runs R7 and R8: Repair Price
=================================

1. Cause
========

R7 moved the back-to-back macros 30 nm apart, which removed the last two
router violations (M4 spacing between the obstructions of two macros that
stood 20 nm apart), and changed nothing else. Its placed slack still came
out 21 ps worse than R6's. The repair after detailed placement stopped
early, and said why:

.. code-block:: text

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the
   first steps over 10 % of the period would stay missed. Fewer steps were taken
   [INFO RSZ-9933] Room was not short (14267 um^2 free, 93.7 % of the cells) ...
   At this slack 1 % of the period is worth 1.8 % of area.

2. Fix
======

Two settings of the place-and-route tool were tried on R7's global
placement, each in a detailed placement of its own (R8). Raising the price
of a period against area to 10 (1% of the period is worth 10% of area) won
most, and was put into the tool's settings for every stage (R9).

The placed figures at the slow corner are given below.

=============================================  ========  ========  ===============
Repair                                         WNS (ps)  TNS (ns)  Cell area (um2)
=============================================  ========  ========  ===============
Default price (R7)                             -57.7     -29.7     15,272
Every reachable end closed (trial)             -24.3     -3.1      15,331
Price of area 10 (R8)                          -17.6     -0.8      15,670
=============================================  ========  ========  ===============

The placed slack of R8 is 2.6% of the period, inside the plan's 5% before
the RTL is frozen.

3. Not checked
==============

The price was tried at one value. Its effect on the clock tree and routing
stages is recorded in *Runs R9 and R10: Full-Size Flow*.
