.. ===========================================================================
.. full_size_flow.rst : first full-size runs to the routed layout
.. ===========================================================================

=====================================
Runs R9 and R10: Full-Size Flow
=====================================

1. Netlist and floorplan
========================

Synthesis of the top level at the slow corner gave 86,284 cells, 21,221 of
them registers, with 12.3% SLVT cells, and estimated the 680 ps clock missed
by 30 ps on the vertical lanes' delta step. The outline came to 354.78 x
177.39 um, at 63.9% of the L's core with every flop counted as its scan
twin. All 21,219 flops without an asynchronous clear went into 16 chains of
1,326 and 1,327.

.. image:: placed_layout.png
   :width: 600

2. Results
==========

R9 ran the whole flow with the repair price of *Runs R7 and R8: Repair
Price*. R10 reran the clock tree and routing with eight stub sizes for the
SRAM clocks in place of five, which brought their lead on the registers from
9.0 to 37.9 ps (R9) to 21.7 to 31.2 ps.

The figures at the slow corner (setup) and the fast corner (hold) are given
below. Placed and clock-tree figures rest on estimated wires, routed figures
on extracted ones.

=====================================  ===========  ===========  ===========
Figure                                 Placed       R9 routed    R10 routed
=====================================  ===========  ===========  ===========
Setup WNS (ps)                         -17.1        -40.8        -49.1
Setup TNS (ns)                         -0.68        -6.50        -14.99
Setup WNS behind the tree (ps)                      -49.4        -58.9
Hold WNS (ps)                                       9.2          8.6
Global-route edges over capacity                    99           101
Router violations                                   0            0
Cell area (um2)                        15,694       16,165       16,156
Utilization over the L                 66.9%
Standard cells                         101,069
SLVT share                             12.9%
=====================================  ===========  ===========  ===========

The tree has 263 to 283 ps of insertion and 20 ps of skew by the tree
builder, and the timer puts its registers 65 ps apart with the 5% derates.
The placed slack of -17 ps (2.5% of the period) became -49 to -59 ps behind
the tree, most of it the derates on the insertion delay, and -41 to -49 ps
after routing and its repair. Both routed runs are timed with the SRAMs'
typical-only views and their 10% derate, so they are estimates.

``scripts/check_floorplan.py`` passed all 13 checks on the placed DEF. The
early sign-off run on it passed its five checks (lock, taps, exceptions,
constrained, sdc) in both modes:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 184 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  sdc          20 of 20 items passed, 185 s
   SIGNOFF PARTIAL dwtm_modes (not signed off): 5 passed

3. Not run or not met
=====================

The early run used a copy of the sign-off configuration with the two modes
added. The committed configuration names no mode, so its run times ``func``
alone, and fails ``sdc`` (the shift limits match no mode) and
``constrained`` (``scan_en`` held at one value in every mode).

The routed setup slack misses by 41 to 49 ps, which the clock tree and
routing stages have not been tuned for yet. No full sign-off run, static IR
drop, DRC, LVS, equivalence proof or scan shift simulation has been run on
these layouts. The GDS was streamed with the fakeram macros as their LEF
abstracts, since the kit has no layout for them.
