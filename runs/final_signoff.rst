.. ===========================================================================
.. final_signoff.rst : runs R22 and R23, the whole sign-off
.. ===========================================================================

====================================
Runs R22 and R23: Whole Sign-Off
====================================

1. Design and layout
====================

R22 is the full-size flow on the RTL with every output subband masked and
the output FIFOs' flags taken from registers: 108,856 synthesized cells,
26,562 registers, routed with no router violation and 23 global-route edges
over by one track. Its ECO left sign-off's setup slack at the slow corner at
-19.4 ps on 47 of 54,673 endpoints, all between registers on level-1 lane
stages whose logic was already SLVT. A whole sign-off run on R22 (stopped
before its DRC and mutants) passed every other check that it reached.

R23 repeats the ECO on the same routed database with the SLVT twins of the
scan flops allowed on failing paths. The setup misses closed and hold held.
The whole sign-off run on R23, ``signoff run signoff/dwtm.toml -D
flow=build/flow_eco2 -j 4 --record``, took 57 minutes. The same flow under
``make flow`` writes the same layout into ``build/flow``.

2. Results
==========

The figures before and after the second ECO are given below.

==========================================  ===========  ===========
Figure                                      R22          R23
==========================================  ===========  ===========
Setup WNS, func, SS (ps)                    -19.4        +1.6
Setup failing endpoints                     47           0
Hold WNS, FF (ps)                           +4.0         +4.0
SLVT share of cells                         10.6%        11.2%
Static IR drop, worst rail                  not run      1.42%
==========================================  ===========  ===========

The verdict lines of the R23 run are given below.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  crossings    3 of 3 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 501 s
   PASS  macros       15 of 15 items passed, 909 s
   PASS  electrical   13 of 13 items passed, 1036 s
   PASS  parasitics   3 of 3 items passed, 1037 s
   PASS  slack        42 of 42 items passed, 1044 s
   PASS  corners      11 of 11 items passed, 1044 s
   PASS  coverage     3 of 3 items passed, 1363 s
   PASS  clocks       10 of 10 items passed, 1508 s
   PASS  bench        15 of 15 items passed, 1612 s
   PASS  rtl          7 of 7 items passed, 1850 s
   PASS  routing      6 of 6 items passed, 2052 s
   PASS  power        3 of 3 items passed, 2220 s
   PASS  gatesim      24 of 24 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2498 s
   SIGNOFF PASS dwtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR check read 1.28% on VDD (8.98 mV) and 1.42% on VSS (9.95 mV) over
the 34 M9 pin shapes of each rail. Power in the workload was 187.8 mW, of it
84.9 mW from the SRAM estimates. Mutants: 93% caught overall and 90% in
control logic; coverage 99.6% of lines and 99.2% of branches.

3. The project's own checks on R23
==================================

The results of the project's own scripts on the same layout are given below.

====================================  =======================================
Check                                 Result
====================================  =======================================
Floorplan and scan check              13 of 13 pass; 67.4% over the L
Equivalence of the ECO netlist        Proved equal to the RTL
Scan shift, 16 chains                 Every chain returns its pattern
Clock report                          SRAMs 11.8 to 28.3 ps early; port
                                      registers within 10.3 ps of the mean
Four-state reset simulation           No control output unknown after reset
====================================  =======================================

4. Not met or not run
=====================

Setup slack is met by 1.6 ps only, and hold by 4.0 ps, so the margins are
thin. The SRAM views are typical-only, so paths through them and the power
and drop figures are estimates. The shift mode was timed by the sign-off
run but the clock report measures only ``func``.
