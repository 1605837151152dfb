.. ===========================================================================
.. power_grid.rst : static drop of the power grid and port buffers
.. ===========================================================================

=======================================
Run R19: Power Grid and Port Buffers
=======================================

1. Cause
========

Sign-off on the routed layout of R11 read a static drop of 30.5 mV (4.35%)
on VDD, at a clock stub buffer beside ``u_lx_llbuf`` on the north edge, and
24.1 mV (3.44%) on VSS, against the specification's 3%. The workload takes
169 mW, nearly all of it in the logic. With straps of VDD and VSS every
10.8 um on M5 and M6 and every 21.6 um on M7 to M9, the M6 and M7 straps ran
up to 10.8 um to their next via and the M5 to M6 vias (two cuts) each
carried the current of 58 um2 of logic.

The same sign-off run found 9 ports whose net met logic with no buffer:
seven scan outputs, which the chains reach after placement, and
``in_tdata[29]`` and ``in_tvalid``, whose buffers the repair had removed.
The flow had no step that buffered ports.

2. Grid trials
==============

Each trial regridded the routed database of R11, with its signal wires
removed, and solved the drop as sign-off does, with sign-off's resistances,
its instance power and the M9 pins as ideal supplies. The untouched grid gave
sign-off's own 30.5 mV, so the trials are comparable. The VDD figures are
given below (pitches in um for one VDD and one VSS strap).

=====  ===========================  ============  ============  ============
Trial  M5 width, pitch              M6, M7 to M9  Average (mV)  Worst (mV)
=====  ===========================  ============  ============  ============
R11    0.120, 10.8                  10.8, 21.6    12.4          30.5
A      0.120, 10.8                  5.4, 10.8     2.8           12.8
B      0.216, 10.8                  5.4, 10.8     2.3           11.5
D      0.312, 10.8                  5.4, 10.8     2.2           11.4
C      0.120, 5.4                   5.4, 10.8     1.9           8.5
=====  ===========================  ============  ============  ============

C leaves about 4 mV over most of the block and 8.5 mV at a clock buffer, so
it went into ``flow/pdn.tcl`` (``PDN_STRAP_PITCH`` 10.8).

3. Results
==========

R19 ran the whole flow with grid C, from the netlist of R11, with the flow
settings of R18 and the port buffers: ``buffer_ports`` on inputs and outputs
once the chains are stitched, and every port buffer dont_touch. That gave 75
input and 183 output buffers (BUFx3). Inputs that nothing reads and ``clk``
have none. Sign-off ran the items grid, ir and electrical on R19's routed
DEF and GDS, from a scratch copy of the sign-off configuration that names
them. The figures are given below. R11 is the layout of the whole sign-off
run, and R18 the last run of the same flow settings without these changes.

=====================================  =============  =============  =============
Figure                                 R11            R18            R19
=====================================  =============  =============  =============
Placed WNS (ps), TNS (ns)              -17.1, -0.7    -17.1, -0.7    -39.2, -2.6
Routed WNS (ps), TNS (ns)              -49.1, -15.0   -39.4, -7.4    -28.9, -4.3
Routed hold (ps)                       8.6            9.2            4.2
Gcell edges over capacity              101            1              9
Router violations                      0              0              0
Placed cells, SLVT share               101069, 12.9%  101069, 12.9%  93448, 11.7%
Workload power (mW)                    169                           172
VDD drop, sign-off (mV, %)             30.5, 4.35                    9.1, 1.30
VSS drop, sign-off (mV, %)             24.1, 3.44                    16.5, 2.35
Mean VDD drop (mV)                     12.4                          2.0
Ports meeting logic unbuffered         9                             0
Setup WNS at SS, sign-off (ps)         -43.9                         -24.8
=====================================  =============  =============  =============

The grid item passed, and so did every electrical item, port buffers
included. Both rails are within the specification's 3%. VDD is within the
2% aim, VSS is not. Most of its 77 pins above 10.5 mV lie on the VSS rail
at y = 90.72 um, the lower edge of the keep-out below the shared engine's
SRAMs. The macro grids cut the core's M5 straps at their 1.08 um halo, so
that rail has no via to M5.
Regridding R19's routed database as in section 2, with the macro grids'
halo cut to 0.54 um above and below each macro (trial E), joined that rail to
the M5 straps: VSS fell to 7.8 mV (1.12%) at a clock stub beside
``u_lx_line3``, and VDD stayed at 9.1 mV. E has not been through the flow.

The router left no violation, and global routing left 9 gcell edges over
capacity, within the 1 to 101 of R11 to R18, so the denser straps cost no
routing capacity that shows.

4. Not run
==========

Only the items grid, ir and electrical of sign-off were run on R19, and the
timing figures of the electrical run are the only sign-off timing. DRC,
LVS, routing, slack and the rest were not run, and trial E was neither
routed nor judged by sign-off. Trials A to D were solved on R11's placement
only. R19's placed figures differ from R18's partly because
``flow/slice_apply.tcl`` had changed since R18.
