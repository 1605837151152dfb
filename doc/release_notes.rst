.. ===========================================================================
.. release_notes.rst : release 1.0 of the dwtm block
.. ===========================================================================

===========================
dwtm Release 1.0 Notes
===========================

1. Release
==========

Release 1.0 is the first hand-off of ``dwtm``, the wavelet transform and
visual masking block of the 8K camera encoder, as one flat ASAP7 hard block
with 16 SRAM macros, clocked at 680 ps. Its placement, pins, clock, reset,
scan, power and views are described in *dwtm Integration Notes*.

.. release-run
   Slot: the run name of the release sign-off.

.. release-run
   Slot: the commit of the release.

.. release-run
   Slot: the figures of the release run (setup and hold slack, static drop,
   workload power, comparison of the timing models with flat timing).

2. Views
========

``make handoff`` builds every view into ``build/handoff/``, running the
flow stages that they need. The LEF and both Liberty models are also
committed in ``views/``, and ``make update-views`` renews them from the last
hand-off. The views are listed below.

=============================================  ===========================================
Files                                          Content
=============================================  ===========================================
``dwtm.gds``                                   Routed layout, SRAMs as LEF abstracts
``dwtm.lef``                                   Abstract: the L, M1 to M7 obstructions,
                                               supply pins on M8 and M9
``dwtm_ss.lib``, ``dwtm_ff.lib``               Port timing models of ``func`` at SS and FF
``dwtm.v``, ``dwtm_lvs.v``                     Routed netlist, netlist for LVS
``dwtm_ss.spef``, ``dwtm_ff.spef``             Parasitics of the routed wires
``dwtm_func.sdc``, ``dwtm_shift.sdc``          Constraints of each mode
=============================================  ===========================================

3. Open deviations and known weaknesses
=======================================

The deviations below stay open until the requirement owner accepts them.

=====  =====================================================================
Item   Deviation
=====  =====================================================================
DR-1   16 SRAM macros against the 15 required
DR-6   ``LANES`` = 2 is accepted by the requirements but is not built
DR-8   The 27-cycle latency holds for every line's produced row. The last
       two rows of each level-1 subband leave after the last line, as the
       drain, and the next tile waits for the drain
=====  =====================================================================

The known weaknesses are listed below.

* The margins are thin. In run R23 setup was met by 1.6 ps at SS and hold
  by 4.0 ps at FF.
* The SRAM views are typical-only and carry a 10% derate, so the paths
  through them, the workload power (187.8 mW in run R23, 84.9 mW of it from
  the SRAMs) and the static drop are estimates.
* The GDS holds the SRAMs as LEF abstracts, which DRC and LVS took as black
  boxes.
* An input beat taken at the first edge after ``rst_n`` falls is discarded,
  although the neighbour counts it as sent.
* The L shape of the LEF is read only with a technology LEF that defines
  the ``OVERLAP`` layer, which the kit's has commented out.
* The two SDC files still source the sign-off command's port-budget
  procedures (``at_mean_arrival``), which a reader outside the project must
  provide.
* Scan capture was not simulated, and no test patterns or fault coverage
  exist.

4. Not run
==========

The shift mode was timed by the sign-off run, but the clock report measures
only ``func``. The kit has no antenna rules, so the sign-off run of R23 made
no antenna check. It has no LVS deck either, so LVS traced the metal and
vias to the cells' pins and extracted no device. DRC ran on 145 of the
die's 722 windows, and its 104,472 markers in 17 rules that stock blocks
also break were not judged. The check of the committed views against the
rebuilt ones had no view to compare in that run.
