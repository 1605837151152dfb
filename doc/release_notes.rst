.. ===========================================================================
.. release_notes.rst : releases of the dwtm block
.. ===========================================================================

===========================
dwtm Release Notes
===========================

1. Release 1.0.1
================

Release 1.0.1 is commit 1fe7a6d, signed off by run R26 (*Run R26: Release
1.0.1*): ``make release`` and then ``make handoff`` in a fresh clone with an
empty ``build``. The sign-off command ended ``SIGNOFF PASS dwtm: 31
passed`` with the release bars, ``signoff/pending`` is empty, and the
project's own checks passed on the same layout.

It is release 1.0 with three changes, made to widen the timing margins.
The shared engine's lane-2 tap is registered from the SRAM read data, one
stage ahead of its multiply, with no change of latency or behaviour at any
port. The router's timer times inputs that carry one signal as sign-off's
timer does. The timing ECO brings every SRAM clock lead back into its window
after routing, and gives a scan input that hangs on a failing path's net a
buffer of its own.

For integration the changes are given below.

======================================  ======================================
Item                                    Release 1.0.1 against 1.0
======================================  ======================================
Ports, pin positions, pin edges         Unchanged
Outline, notch, LEF, obstructions       Unchanged, the LEF is the same file
SRAM macros                             Unchanged, 16
Timing models (``dwtm_ss.lib``,         Renewed; the largest difference from
``dwtm_ff.lib``)                        flat timing is 3.37 ps (1.32 ps
                                        before), at the input setup of
                                        ``scan_in[2]`` at FF
Setup slack, ``func``, SS               +3.7 ps (+1.1 ps)
Hold slack, FF                          +5.5 ps (+2.9 ps)
Static drop, VDD / VSS                  1.32% / 1.33% (1.20% / 1.77%)
Workload power                          188.5 mW (189.2 mW), 85.0 mW of it
                                        SRAM estimates
SRAM clock leads at SS                  16.4 to 28.5 ps (11.2 to 24.2 ps)
Placed cells                            125,110, 12.0% SLVT (125,052, 10.8%)
======================================  ======================================

The views, the open deviations and what was not run are as for release 1.0
below, with the margins of R26. Deviation DR-1 is still open. The plan for
15 macros that fits the line SRAMs (*dwtm Levels 2 to 5 Engine*, section
8.5) is not built.

2. Release 1.0
==============

Release 1.0 is the first hand-off of ``dwtm``, the wavelet transform and
visual masking block of the 8K camera encoder, as one flat ASAP7 hard block
with 16 SRAM macros, clocked at 680 ps. Its placement, pins, clock, reset,
scan, power and views are described in *dwtm Integration Notes*.

The release is commit fcac2af, signed off by run R25 (*Run R25: Release
1.0*): ``make release`` and then ``make handoff`` in a fresh clone with an
empty ``build``. The sign-off command ended ``SIGNOFF PASS dwtm: 31
passed`` with the release bars, where nothing may be open, and
``signoff/pending`` is empty. The project's own checks passed on the same
layout, and the faults check saw each of their eleven planted faults caught.

The main figures of run R25 are given below.

======================================  ======================================
Figure                                  Run R25
======================================  ======================================
Setup slack, ``func``, SS               +1.1 ps
Hold slack, FF                          +2.9 ps
Static drop, VDD / VSS                  1.20% / 1.77% (3% each)
Workload power                          189.2 mW, 84.9 mW of it SRAM estimates
Models against flat timing              within 1.32 ps at every port
Die area                                70,425.0 um2 (375.30 x 187.65 um)
Placed cells                            125,052, 10.8% SLVT
======================================  ======================================

3. Views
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

4. Open deviations and known weaknesses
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

* The margins are thin. In run R26 setup was met by 3.7 ps at SS and hold
  by 5.5 ps at FF (1.1 and 2.9 ps in run R25, where the flow's own timer
  read two level-1 endpoints about 12 ps worse than sign-off's timer).
* A fall of ``rst_n`` outside the assertion window of *dwtm Interface*,
  section 9.1, can clear the ports one edge apart or leave a handshake
  register metastable. The MTBF rests on an assumed settling constant.
  An output beat transferred at the second edge is whole, since the output
  data registers take only the control reset.
* An input beat taken at the first edge after ``rst_n`` falls is discarded,
  although the neighbour counts it as sent.
* The SRAM views are typical-only and carry a 10% derate, so the paths
  through them, the workload power and the static drop are estimates.
* The GDS holds the SRAMs as LEF abstracts, which DRC and LVS took as black
  boxes.
* The L shape of the LEF is read only with a technology LEF that defines
  the ``OVERLAP`` layer, which the kit's has commented out.
* Scan capture was not simulated, and no test patterns or fault coverage
  exist.

5. Not run
==========

The shift mode was timed by the sign-off run, but the clock report measures
only ``func``. The kit has no antenna rules, so the sign-off run made no
antenna check. It has no LVS deck either, so LVS traced the metal and vias
to the cells' pins and extracted no device. DRC ran on 145 of the die's 722
windows, and its 103,387 markers in 15 rules that stock blocks also break
were not judged. The assertion window of the reset was derived on run R23,
before the output data registers left the port clear, and not derived again.
