.. ===========================================================================
.. release_notes.rst : releases of the dwtm block
.. ===========================================================================

===========================
dwtm Release Notes
===========================

1. Release 1.1
==============

Release 1.1 is commit eb178fd, signed off by run R28 (*Runs R27 and R28:
Release 1.1*): ``make release`` and then ``make handoff`` in a fresh clone
with an empty ``build`` at commit a202586. The sign-off command ended
``SIGNOFF PASS dwtm: 31 passed`` with the release bars, ``signoff/pending``
is empty, the faults check saw each of the 15 planted faults caught, and
``record`` found every figure within its bound of ``runs/signoff.csv``,
which run R27 (``make signoff`` at commit 78b5cac) had renewed from the
same routed layout. The project's own checks passed on the same layout.
The report of the worst endpoints stopped at FF in R27 and R28 on the name
of an SRAM's bus pin. Commit eb178fd mends that script and changes nothing
else but documents, and the report was run again there on R28's build. The
figures below are those of R27, which R28 repeated.

Release 1.1 replaces the levels 2 to 5 engine (*dwtm Levels 2 to 5 Engine*).
One lane now runs every pass of every level at up to two columns a cycle,
one row pipe takes two samples a cycle, and every LL1 pair is issued in the
cycle after it arrives, so the engine needs no LL1 queue. The LL rows that
wait for the next level fit the four line SRAMs, and the 256x32 LL row
buffer ``u_lx_llbuf`` is gone. The block therefore has the 15 SRAM macros of
the requirements (eight 256x128, six 256x64 and one 256x32), and deviation
DR-1 is closed.

For integration the changes are given below, with the figures of release
1.0.1 (run R26) in parentheses.

======================================  ======================================
Item                                    Release 1.1 against 1.0.1
======================================  ======================================
Ports, pin positions, pin edges         Unchanged
Outline, notch, LEF, obstructions       Unchanged, the LEF is the same file
                                        as release 1.0's
SRAM macros                             15, 15,800 um2 (16, 16,152 um2). The
                                        256x32 ``u_lx_llbuf`` is gone
Levels 2 to 5 stream                    A beat in every cycle of each odd
                                        LL1 row's pass, 512 of 512 cycles at
                                        2048 wide (at most 416 of any 512
                                        cycles), in the engine's cycle models.
                                        At most 50% of the cycles of an LL1
                                        row pair at 2048 x 128
``lx_tready``                           Low for at most 3 consecutive cycles
                                        and 4 in each odd LL1 row's pass,
                                        else the block stops (no condition
                                        stated)
Reset assertion window                  40 to 200 ps after the edge at the
                                        ``clk`` pin, on run R27 (60 to
                                        490 ps, on run R23)
Timing models (``dwtm_ss.lib``,         Renewed. The largest difference from
``dwtm_ff.lib``)                        flat timing is 0.86 ps (3.37 ps), at
                                        the input setup of ``l1_tready`` at
                                        FF
Setup slack, ``func``, SS / TT / FF     +2.4 / +96.8 / +144.4 ps (+3.7 /
                                        +111.1 / +155.7 ps)
Hold slack, ``func``, SS / TT / FF      +16.7 / +11.9 / +6.8 ps (+15.4 /
                                        +9.5 / +5.5 ps)
Setup slack, ``shift``, SS              +498.4 ps (+554.6 ps), on the
                                        ``rst_n`` maximum delay
Static drop, VDD / VSS                  1.36% / 1.48% (1.32% / 1.33%)
Workload power                          177.8 mW (188.5 mW), 80.4 mW of it
                                        SRAM estimates (85.0 mW)
Mean register arrival, SS / FF          291.5 / 173.0 ps (325.3 / 192.5
                                        ps), to which the port budgets refer
SRAM clock leads at SS                  15.4 to 28.8 ps (16.4 to 28.5 ps)
Placed cells                            122,936, 10.8% SLVT (125,110, 12.0%)
======================================  ======================================

The ports and their timing budgets are those of release 1.0.1. The levels 2
to 5 stream now comes in bursts of one beat a cycle, so the block coder must
keep to the ``lx_tready`` condition of *dwtm Interface*, section 10, or the
whole block stops (*dwtm Integration Notes*, section 2.1). The reset
assertion window was derived again on the routed layout of release 1.1 by
``make reset-window``, on R27's build and in run R28, and is narrower than
the window of run R23 that release 1.0.1 gave.

2. Release 1.0.1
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

The views, the open deviations and what was not run were as for release
1.0, with the margins of R26. Deviation DR-1 was still open. The plan for
15 macros that fits the line SRAMs (*dwtm Levels 2 to 5 Engine*, section
8.5) is not built.

3. Release 1.0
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

4. Views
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

5. Open deviations and known weaknesses
=======================================

The deviations below stay open until the requirement owner accepts them.
DR-1, 16 SRAM macros against the 15 required, is closed by release 1.1.

=====  =====================================================================
Item   Deviation
=====  =====================================================================
DR-6   ``LANES`` = 2 is accepted by the requirements but is not built
DR-8   The 27-cycle latency holds for every line's produced row. The last
       two rows of each level-1 subband leave after the last line, as the
       drain, and the next tile waits for the drain
=====  =====================================================================

The known weaknesses are listed below.

* The margins are thin. In run R27 setup was met by 2.4 ps at SS and
  hold by 6.8 ps at FF (3.7 and 5.5 ps in run R26).
* A low ``lx_tready`` for more than three consecutive cycles, or for more
  than four cycles in the pass of an odd LL1 row, stops the whole block
  (*dwtm Interface*, section 10). In the stall bench a 2048 x 128 tile with
  ``lx_tready`` low in 0.5% of the cycles at random was stopped for 12
  cycles.
* Counted from the mean register arrival, to which the port budgets refer,
  the reset assertion window lies before the clock edge at SS (*dwtm
  Integration Notes*, section 4). A reset controller clocked as the
  neighbours are must launch the fall from the edge before.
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

6. Not run
==========

The shift mode was timed by the sign-off run, but the clock report measures
only ``func``. The kit has no antenna rules, so the sign-off run made no
antenna check. It has no LVS deck either, so LVS traced the metal and vias
to the cells' pins and extracted no device. In run R27 DRC ran on 145 of the
die's 722 windows, and its 107,097 markers in 17 rules that stock blocks also
break were not judged. The report of the worst endpoints stopped at FF in
runs R27 and R28 and was run again with the mended script on R28's build.
The unit benches of levels 2 to 5 and the ``lx_tready`` stall bench are not
part of ``make signoff``, and were run by hand on the RTL of run R27 (*dwtm
Verification*, section 10).
