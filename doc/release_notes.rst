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

* The margins are thin. In run R25 setup was met by 1.1 ps at SS and hold
  by 2.9 ps at FF, and the flow's own timer reads two level-1 endpoints
  about 12 ps worse than sign-off's timer does.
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

4. Not run
==========

The shift mode was timed by the sign-off run, but the clock report measures
only ``func``. The kit has no antenna rules, so the sign-off run made no
antenna check. It has no LVS deck either, so LVS traced the metal and vias
to the cells' pins and extracted no device. DRC ran on 145 of the die's 722
windows, and its 103,387 markers in 15 rules that stock blocks also break
were not judged. The assertion window of the reset was derived on run R23,
before the output data registers left the port clear, and not derived again.
