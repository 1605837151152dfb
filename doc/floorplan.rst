.. ===========================================================================
.. floorplan.rst : floorplan, power grid, clock tree and constraints
.. ===========================================================================

===============================
dwtm Floorplan and Constraints
===============================

1. Outline
==========

``dwtm`` is an L-shaped block. Its bounding box is twice as wide as it is
tall, and the block coder's notch is cut from the north-east corner, 45% of
the width by 50% of the height. The notch has no rows, a placement blockage
and a routing blockage on every layer from M1 to M9. The core stands 1.08 um
(four rows) inside the outline on every edge, the notch's included.

The outline was sized from the synthesized netlist and frozen at RTL
freeze. With cell area :math:`A_c`, counted with the scan twin of every
flop, and macro area :math:`A_m`, the L's core must hold both at the target
utilization :math:`U` of 64%:

.. math::

   (W - 2m)(y_n - 2m) + (x_n - 2m)(H - y_n) \ge (A_c + A_m) / U

with :math:`W = 2H`, the notch corner at :math:`x_n = W - 0.45 W` and
:math:`y_n = H - 0.5 H`, and the margin :math:`m`. The height started at the
smallest value that meets this and grew by one row (0.27 um) until every
macro of section 2 fitted the L without overlap. The notch's sides are
snapped to the site and row grid (0.054 um and 0.27 um), so its share of the
height differs from 50% by up to half a row.

The outline derived from the two-lane netlist, and frozen with the RTL at
commit caf697e, is given below. From then on the floorplan takes the box,
the notch and the core margin as fixed settings (``DIE_WIDTH``,
``DIE_HEIGHT``, ``NOTCH_WIDTH``, ``NOTCH_HEIGHT`` and ``CORE_MARGIN`` in
``flow/config.mk``), and the floorplan check fails when a layout's outline
differs from it. The utilization over the L is a result of the layout and is
reported by the same check.

========================================  ===========================
Figure                                    Value
========================================  ===========================
Synthesized cells of the derivation       82,632
Cell area, flops as scan flops            13,894.6 um2
Macro area (15 macros)                    15,800.4 um2
Bounding box                              350.46 x 175.23 um
Die area of the bounding box              61,411.1 um2
Notch (width x height)                    157.734 x 87.750 um
Notch corner                              (192.726, 87.480) um
L core area                               46,439.1 um2
Macro arrangement                         Contrast rows 0 and 1
                                          stacked
Utilization at the derivation             63.9%
========================================  ===========================

The RTL frozen on this outline differed from the derivation's netlist only
in how the horizontal engine's packers write their held coefficients. The
present RTL adds the mends after release 2.0 (a 32-bit tile height and
``in_tready`` gated by ``rst_n``) and synthesizes to 83,335 cells, against
83,143 for the frozen RTL with the gate alone. Its layout takes the L's core
as given below (run R33).

========================================  ===========================
Stage                                     Utilization over the L
========================================  ===========================
Floorplan, after scan insertion           64.1%
Placed                                    65.8%
Routed, with taps, tree and repair        67.4%
========================================  ===========================

The floorplan script takes the south arm's height from the frozen cell area
and places the macros from the data flow. All eight 256x128 macros stand in
the west part, the level-1 SRAMs in the south-west and the shared engine's
in the north-west, and the six 256x64 macros and the 256x32 stand in the
arm. Contrast rows 0 and 1 stand stacked on the arm's east edge only when
the arm is as tall as an upright 256x128 with its keep-outs, 86.2 um. That
is a notch floor at 86.40 um on the row grid and a box at least 172.8 um
high, which the rule gives from about 13,000 um2 of cells. Below that the
masking macros stand in one row. The figure of 13,700 um2 in *dwtm Design
Review*, DR-23, takes 64% of the L's die area instead of its core. Below
about 12,300 um2 the west part cannot hold the level-1 and shared engine
macros one above the other, and the box grows until they fit. The frozen
cell area is above the stacking point, so the box needed no growth.

2. Macros
=========

The regions of the L follow the data flow. Every macro stands upright,
because a FinFET SRAM cannot be turned: only R0, R180, MX and MY are used,
and the floorplan script stops on any other orientation. A fakeram macro has
all its signal pins on one long edge, the west edge in R0 and MX and the east
edge in MY and R180, so every macro's orientation is chosen by the side that
its logic lies on.

The level-1 line SRAMs stand along the south edge of the south-west region.
Each lane lies between its two SRAMs, whose pin edges face each other across
it, lane 0 between ``u_l1_line0`` and ``u_l1_line1`` and lane 1 between
``u_l1_line2`` and ``u_l1_line3``. The horizontal engine stands in the
channel between the backs of ``u_l1_line1`` and ``u_l1_line2``, so that the
middle of each lane lies about 40 um from it. The ingress and
configuration logic lie west of ``u_l1_line0``.

The shared engine's four 256x128 macros stand upright side by side along the
north edge of the north-west region, as two back-to-back pairs with a 12 um
channel between them (about 79 x 84 um with the channel). The engine's one
lane reads every line, and its read registers lie in that channel, which
``u_lx_line1`` and ``u_lx_line2`` face. The placer put the lane's arithmetic
west of ``u_lx_line0`` instead (x 34 to 71 um for 80% of its cells, run
R31), so the read data cross ``u_lx_line0`` and ``u_lx_line1`` on M6. That
is the busiest routing of the block, up to 82.7% of the M6 tracks of a
10 um tile (``make route-density``), and none of the 20 worst setup paths
at SS lies there. ``u_lx_line0`` faces the ingress and configuration logic
to the west, and ``u_lx_line3`` faces a second channel to the east, beyond
which the row pipe and the levels 2 to 5 egress lie along the notch wall.
The group is placed from the notch wall inwards, so that this strip keeps
the width of one lane and one channel.

The masking unit's macros stand along the south and east edges of the east
arm. Contrast rows 0 and 1 are stacked on the east edge, rows 2 to 5 stand
in back-to-back pairs, and the codeblock accumulators ``u_mask_cb`` stand at
the west end of the arm next to the scale egress. Every channel between two
macros has the pin edges of both.

The macro places of the frozen layout are given below (lower-left corner in
um, run R31).

==========================  ================  ======  ========  ========  ==========
Instance                    Macro             Orient  x         y         Pins face
==========================  ================  ======  ========  ========  ==========
``u_l1_line0``              fakeram_256x128   R180    17.118    1.080     east
``u_l1_line1``              fakeram_256x128   MX      61.884    1.080     west
``u_l1_line2``              fakeram_256x128   R180    94.608    1.080     east
``u_l1_line3``              fakeram_256x128   MX      139.374   1.080     west
``u_lx_line0``              fakeram_256x128   MX      76.788    89.640    west
``u_lx_line1``              fakeram_256x128   R180    93.582    89.640    east
``u_lx_line2``              fakeram_256x128   MX      122.310   89.640    west
``u_lx_line3``              fakeram_256x128   R180    139.104   89.640    east
``u_mask_row0``             fakeram_256x64    MX      332.640   1.080     west
``u_mask_row1``             fakeram_256x64    R0      332.640   43.200    west
``u_mask_row2``             fakeram_256x64    MX      241.488   1.080     west
``u_mask_row3``             fakeram_256x64    R180    258.282   1.080     east
``u_mask_row4``             fakeram_256x64    MX      287.064   1.080     west
``u_mask_row5``             fakeram_256x64    R180    303.858   1.080     east
``u_mask_cb``               fakeram7_256x32   R180    221.076   1.080     east
==========================  ================  ======  ========  ========  ==========

The macros' M4 pins must lie on M4 tracks (48 nm pitch, the first track at
12 nm), or the router finds no access to them. The pins sit 60 nm above a
multiple of 48 nm in the macro's own frame, so an R0 or MY macro fits only
every eighth row (2.16 um), and an MX or R180 macro only the rows halfway
between. For each macro the orientation of the wanted side that needs the
smaller step from the wanted row is taken. Each macro is 309.6 sites wide,
so its corner is moved to the next site. Two macros back to back stand at
least 30 nm apart, since their M4 obstructions need 24 nm of spacing.

Each macro has a keep-out of 1.08 um on every side, where the rows are cut.

3. Pins
=======

The pins are placed by interface on the edges that the specification gives,
in bit order, on the tracks of M4 (vertical edges) and M5 (horizontal
edges). The router counts the notch as an obstruction, so the pins on the
notch floor and wall stand 0.1 um back from it to keep their end-of-line
spacing.

The pin spans of the frozen layout are given below (pin centres, run R31).
The centres of every port are listed in *dwtm Integration Notes*, section 2.

===========================================  ===========  =====  ======================
Ports                                        Edge         Layer  Span (um)
===========================================  ===========  =====  ======================
``in_*`` (68)                                West         M4     y 4.3 to 170.9
``l1_*`` (83)                                Notch floor  M5     x 195.7 to 346.5
``lx_*`` (51)                                Notch wall   M4     y 90.3 to 171.3
``rst_n``, ``clk``, ``scan_en``              South        M5     x 85.6 to 87.6
``cbs_*`` (35)                               South        M5     x 184.5 to 217.2
``scan_in[k]``, ``scan_out[k]``              South        M5     x 10.8 to 330.4
===========================================  ===========  =====  ======================

The south edge takes pins only where no macro stands on it. ``clk`` is the
root of the clock tree, 86.6 um from the west corner (``CLOCK_PIN_X``), in
the horizontal engine's channel between the level-1 lanes and near the
middle of the L's registers. Scan pair k lies under the stripe of flops that
chain k serves, in the gap between macros nearest to it.

4. Bit-sliced registers
=======================

The pipeline registers of the level-1 engines and the line-SRAM data
registers are placed by a script and fixed before global placement. The
data registers are found through their nets: the register that drives each
``wd_in`` pin and those that load each ``rd_out`` pin, through buffers,
inverters and one hold multiplexer. A lane's write register of a bit drives
the same bit of both its SRAMs, and its read register takes either through
the lane's bank select, so each data register is placed in the middle of
the lane, level with its pin. The other registers are found by name and
placed in columns on both sides of the data registers, half of the words to
the west and half to the east, word after word and each word's bits
upwards. The names are those of *dwtm Level-1 Engines* (sections 8 and
10.5), as the synthesized netlist writes them.

==============================  ========================================================
Block                           Registers
==============================  ========================================================
Lane L, between its two SRAMs   ``u_l1_vert.g_lane[L].*``, data registers first
Horizontal engine's channel     ``u_l1_horz.g_two_lane.u_engine.*``
==============================  ========================================================

The slice geometry is given below.

==========================================  =========  =========================
Setting                                     Value      Reason
==========================================  =========  =========================
Free strip between SRAM pins and slices     3.24 um    Hold buffers of the SRAM
                                                       inputs
Register share of a slice block's area      50%        Logic of the lifting
                                                       steps between columns
Lane channel between a lane's two SRAMs     28 um      Four columns and two
(``L1_LANE_WIDTH``)                                    strips
Horizontal engine's channel                 16 um      Horizontal engine block
==========================================  =========  =========================

In run R33 the script placed 2,887 registers. Each lane took 256 data and
943 pipeline registers in two columns on each side, 15.9 um of the 21.6 um
between its hold strips, and the horizontal engine took 489 registers in
5.8 um of its 16.0 um channel.

The free strip holds a soft placement blockage, so that global placement
leaves it empty and the repair after the clock tree can use it. The fakeram
inputs need 50 ps of hold at every corner, 55 ps with the 10% derate, plus
8 ps of uncertainty. Without the early SRAM clock of section 7 that took
about five buffers an input, which is 128 x 5 BUFx2 of 0.073 um2, or 47 um2.
The strip leaves 2.16 um of rows beside the macro's 1.08 um keep-out, 164 um2
over the data pins of each SRAM.

5. Power grid
=============

The grid runs from M1 rails to M9 straps. M8 and M9 carry power alone, and
every M9 strap is a supply pin of the block along its whole length, where the
SoC feeds it. The fakeram supply pins are M4 rails across each macro, which
M5 straps over the macro join to the core grid's M6 straps. Those run on over
the macros.

The workload takes 148.7 mW in run R33, of which 80.3 mW are the SRAMs'
estimates (*dwtm Integration Notes*, section 8). The cells draw the other
68.4 mW, about 6.4 uA per um2 of cell area at 0.7 V. Every layer hands its
current to the layer above within half that layer's pitch, and each pitch
holds one VDD and one VSS strap. The layers of the grid are given below.

=======  ============  ========  =========  ======================================
Layer    Width (um)    Pitch     Direction  Use
=======  ============  ========  =========  ======================================
M1, M2   0.018         row       H          Cell rails
M5       0.120         5.4       V          Core straps
M5       0.120         2.16      V          Macro straps over each SRAM
M6       0.288         5.4       H          Core straps, on over the macros
M7       0.544         10.8      V          Core straps
M8       1.600         10.8      H          Power only
M9       1.600         10.8      V          Power only, block pins
=======  ============  ========  =========  ======================================

The M5 pitch matters most. Below M6 the current passes the M2 rails, one
stack of vias from M2 to M5 at each crossing, and the M5 to M6 vias, which
have two cuts on a 0.120 um strap. Halving the M5 pitch halves the current of
each of them. In the grid trials on an earlier placed netlist (*Run R19:
Power Grid and Port Buffers*) it took the worst drop from 12.8 to 8.5 mV,
where straps of 0.216 or 0.312 um at 10.8 um left 11.5 and 11.4 mV.
The M5 straps take about 6% of the M5 tracks.

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8
to M9 one of 0.114 um, because the default arrays break the rule deck's via
spacing. A macro grid that also drew M6 cut the core's M7 straps at its halo,
and the stubs that joined them again broke the V6 cut spacing, so the macro
grids draw M5 alone.

The static drop is judged by sign-off on the routed layout, with ideal
supplies at the 32 M9 pin shapes of each rail, against the specification's
3%. The SoC's own grid adds to it, so the block aims at 2%. The drop of the
routed layout is given below (run R31).

=======  ==========  =========  ==========  ================================================
Rail     Worst (mV)  Worst (%)  Mean (mV)   Place (um)
=======  ==========  =========  ==========  ================================================
VDD      9.75        1.39       1.67        Clock buffer in the shared engine's lane
                                            channel, at (112.428, 91.530)
VSS      8.21        1.17       1.69        Register of ``u_mask`` between ``u_mask_cb``
                                            and ``u_mask_row2``, at (231.309, 27.000)
=======  ==========  =========  ==========  ================================================

6. Scan
=======

The flops are swapped for their scan twins after the floorplan, so that the
outline is sized with them: DFFHQNx1 to x3 become SDFHx1 to x3 of the same
threshold, with the same name and nets, and SE joins ``scan_en``. The
reset synchronizer's two flops have an asynchronous clear and no scan twin,
so they stay out of the chains, and no chain can end on a synchronizer's
first stage.

After a first global placement the 16 chains are stitched by place. Chain k
takes the k-th sixteenth of the flops from the west, climbs the west half of
its stripe and comes down the east half, so that it starts and ends near its
pins on the south edge. ``scan_out`` is tied low in the RTL, so each port
leaves its tie net for the last flop of its chain, and the tie cells that
drove only scan outputs are removed. Every port, the scan outputs included,
is then given one buffer, which is kept through every later repair. SDFH has only a QN output, so the data
is inverted at every flop of a chain. The layout has 21,421 scan flops in
16 chains of 1,338 or 1,339 each (run R33).

7. Clock tree
=============

The tree starts at the ``clk`` pin on the south edge. Every engine has its
own clock gate, and its registers and SRAMs hang on the gate's branch. The
tree's skew is bounded to 15 ps, so that the port registers stay within the
30 ps of the mean arrival that the port budgets count from, and so that the
registers of one lane, which the tree splits behind the engine's gate, lose
little to each other. Clock wires are estimated on M5, where the tree is
routed (19 ohm/um against the platform's mean of 51 ohm/um).

The tree that the tree step built on the frozen layout is given below (run
R33).

==================================  ====================
Figure                              Value
==================================  ====================
Insertion delay                     321.0 to 331.8 ps
Skew by the tree builder            10.8 ps
Clock buffers                       776
Levels from ``clk`` to a register   8 to 11
Largest slew at a register          47.0 ps
==================================  ====================

The SRAM clock pins are taken off the clock nets while the tree is built,
because the tree builder would give the SRAMs a tree of their own. The tree
builder then moves each engine's clock gate to the centre of its registers,
which the SRAM pins no longer pull on. For the shared engine's cycle gate
(``u_lx_vert.g_two.u_cycle_gate.u_icg``), whose registers spread over the
engine's whole region, that put it 50 to 100 um from its four SRAM clock
pins, too far for any point of its tree to clock the SRAMs ahead of their
registers. That gate (``SRAM_CLOCK_GATES``) is therefore placed at the centre
of the SRAM clock pins that it drives, legalized, and held there (firm and
untouchable, so also at its synthesized size) while the tree is built. The
other SRAM gates have deeper trees with a buffer near each SRAM, and stay
where the tree builder puts them. Each SRAM then
hangs from the register tree of its engine through a buffer of its own,
which is fed from the input of the leaf buffer nearest the SRAM or from one
level higher, and sized from BUFx2 to BUFx12f so that the SRAM clock leads
the registers of that leaf by about 25 ps. In run R33 the tree step set the
leads to 7.1 to 27.9 ps at the slow corner, the lowest at ``u_lx_line3``,
the shared engine's SRAM farthest from its gate.

That lead is the tree's share of the SRAM input hold. At the fast corner a
register at the pins gives 37 to 54 ps of clock-to-output against the 63 ps
that the input needs, so 9 to 26 ps are missing. The lead costs the SRAM
read paths the same 25 ps of setup. They have over 300 ps to spare at the
slow corner, since the read data registers take nothing but the SRAM output
through their hold multiplexer.

7.1 Measured tree
-----------------

The routed tree is measured by ``scripts/clock_report.py``. It times the
final DEF in OpenROAD with the flow's libraries and ``func.sdc``, with
propagated clocks and with the wires extracted by the platform's rules, or
read from a given SPEF. The arrival at a clock pin is taken midway between
the early and late arrival of the rising edge, derates included. Registers
and SRAM clock pins are counted apart, and their skew is the spread of those
arrivals. The checks are made at the slow corner, and the fast corner is
reported alongside.

The checks are given below.

=================  ==============================================  ============
Check              Measure                                         Bound
=================  ==============================================  ============
SRAM lead          Mean arrival of the registers that drive or     10 to 40 ps
                   capture the SRAM's pins, minus the SRAM's
                   arrival
Port registers     Arrival of each register one stage from a       Within 30 ps
                   port, minus the mean arrival of all registers
Clock wires        Clock nets without extracted wires              None
=================  ==============================================  ============

The port registers are found through the timing graph, forward from each
input to the first registers and back from each output to the last. ``clk``,
``rst_n`` and ``scan_en`` have none, and the inputs that the logic never
reads (``in_tlast`` and the upper six bits of the third and fourth sample
fields) are listed
apart. Insertion delay and skew are reported without a bound. Clock slew is
not checked, because the constraints set no slew limit on the clock path.
The script exits non-zero and ends in ``CLOCK REPORT FAIL`` on a missed
bound, a missing file, a failed timing run or a line of its output that it
cannot read.

The figures of the layout on wires extracted by OpenROAD are given below
(run R33).

==================================  ====================  ====================
Figure                              Slow corner           Fast corner
==================================  ====================  ====================
Register arrival                    284.9 to 324.2 ps     163.3 to 190.2 ps
Register mean arrival               301.4 ps              176.3 ps
Register skew                       39.2 ps               26.9 ps
SRAM arrival                        278.3 to 298.1 ps     150.0 to 178.1 ps
SRAM lead on their registers        14.5 to 27.6 ps       4.6 to 27.6 ps
Port registers from the mean        -16.5 to +22.5 ps     not reported
==================================  ====================  ====================

The port registers farthest from the mean are those of the scan ports. The
stream ports' registers lie within -12.3 and +10.8 ps of it. The four SRAMs
of the shared engine lead their registers by 15.3 to 22.1 ps, and the
report passes.

8. Constraints
==============

The constraints are in picoseconds and femtofarads. ``func.sdc`` and
``shift.sdc`` create the clock of their mode and share ``common.sdc``, which
holds the port environment, the derates and the reset exception.

The clock of each mode is given below.

=======  ===========  ==================  ========================  ==============
Mode     Period (ps)  Uncertainty (ps)    ``scan_en``               Corners
=======  ===========  ==================  ========================  ==============
func     680          20 setup, 8 hold    0 by case analysis        SS, FF
shift    5000         20 setup, 8 hold    1 by case analysis        SS, FF
=======  ===========  ==================  ========================  ==============

The port budgets are counted from the mean clock arrival at the registers
(``at_mean_arrival clk``), with a BUFx4 driver on every input and a 5 fF load
on every output. The ``-min`` delays are 0. The budgets are given below.

====================  ===============================  ===========  ===========
Interface             Ports                            func (ps)    shift (ps)
====================  ===============================  ===========  ===========
Input stream          ``in_*``                         340          1000
Level-1 stream        ``l1_*``                         240          1000
Levels 2 to 5 stream  ``lx_*``                         240          1000
Scale stream          ``cbs_*``                        305          1000
Scan                  ``scan_en``, ``scan_in``,        240          1000
                      ``scan_out``
====================  ===============================  ===========  ===========

Cells and nets carry 5% early and late derates. The fakeram macros have a
typical view only, so their arcs carry 10%, and their setup and hold checks
grow by 10% too. The exceptions are given below, each with its reason, which
the constraint files repeat.

=============================================  ===============================================
Exception                                      Reason
=============================================  ===============================================
``set_case_analysis 0 scan_en`` (func)         Scan shift is off in the functional mode
``set_case_analysis 1 scan_en`` (shift)        Scan shift is on, which also opens every
                                               clock gate
``set_max_delay 680 -ignore_clock_latency``    ``rst_n`` is asynchronous. The bound holds
from ``rst_n``                                 its wires to the synchronizer and to the
                                               gate of ``in_tready`` to one period. The
                                               synchronizer's clear reaches the port
                                               registers of *dwtm Interface*, section
                                               9.1, untimed. Only the stated assertion
                                               window covers those paths and the gate's
                                               path to ``in_tready``, and ``make
                                               reset-window`` times it on the layout
``set_false_path -hold`` from ``rst_n``        ``rst_n`` may fall at any time
``set_max_delay 5000 -ignore_clock_latency``   In shift mode ``in_tready`` has the 1 ns
from ``rst_n`` to ``in_tready`` (shift)        output budget of the 5 ns period, so the
                                               gate's path is bounded to one shift period
=============================================  ===============================================

The layout flow reads ``func.sdc`` with ``scan_en`` left free, so that one run
also repairs hold on the shift paths, and reads it again after the clock
tree, when the port budgets move to the tree's mean arrival. In the flow
``scan_en`` gives no setup, because it switches only in shift mode, whose
constraints time it at 5 ns, and the fall of ``rst_n`` gets the assertion
window as input delays (120 and 290 ps on ``clk``), so that repair keeps the
gate's path to ``in_tready`` inside that port's output budget for every
fall in the window. Neither applies in the sign-off, which reads the files
without the flow's variables.
The hand-off constraints of ``func`` add the assertion window of ``rst_n``
as input delays of its fall (*dwtm Integration Notes*, section 4). The
block's own constraints give ``rst_n`` no input delay. With one, the
sign-off would hold it to the input budget of every port, an arrival up to
240 ps after the mean clock arrival, and the window ends earlier than that
(*dwtm Interface*, section 9.1).

9. Checks
=========

``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings
to the targets of this document: the outline and its notch, the utilization
over the L within 4 points of 64%, every macro upright, inside the L, apart
from the others and with 2 um free before its pin edge, the keep-outs and the
notch blockages, the pin edges, the 16 chains traced through the nets, the
signal layers against the specification's top layer, the SLVT share against
25%, and every sliced register at its scripted site. It exits non-zero on
any miss.

10. Timing ECO
==============

The routed layout is timed once more on extracted wires. The SRAM clock
leads are brought back into their window first, and the last setup misses at
the slow corner are then closed by changing cells in place.

Routing moves the lead of an SRAM away from what the tree step set (section
7), by up to 35 ps in run R33 (``u_lx_line2``, from 24.7 ps after the tree
to -10.0 ps). The ECO measures every lead as the clock
report does, on the routed wires. A stub whose lead lies outside 13 to 37
ps, the report's window less a guard of 3 ps, takes the size and feed
nearest 25 ps. Its feed may stay, move to the buffer input above it, or move
to a buffer output below it. The stub is legalized with every other cell
locked, its nets are routed again and extracted, and the leads are measured
again. A new feed has no wires until it is routed, so its estimate can be
off by more than the window, and up to three such passes are made.

Mending a lead moves the clock of an SRAM's registers, and a scan hop into
one of them from a register on another gated branch can then fall short of
hold. Every scan input below the hold margin then gets a buffer beside it,
and the step is repeated, up to three times (``ECO_SCAN_HOLD_BUFFERS``).
The last routing of the ECO moves the scan hops again by a few picoseconds,
so the same step is made once more on the final wires, each pass legalized,
routed and extracted, up to the same count.

Each round
takes the worst path to every endpoint with less than 5 ps of slack, worst
first, and moves each cell on it one threshold flavour faster, from RVT to
LVT or from LVT to SLVT. The flavours of a cell share its footprint and
pins, so the placement and the wires stay as they are. Buffers and
inverters stop at LVT, because their SLVT cells are not used. Registers on
a failing path may take their SLVT scan-flop twins, which the rest of the
flow bars (``ECO_ALLOW_CELLS``). The clock tree, its clock gates included,
is never changed.

A cell is changed only where its outputs have at least 10 ps of hold slack
(the repair's hold margin). Hold is timed again after every round, and each
changed cell on a path that has less hold slack than the layout began with
goes back to its own cell for good.

Scan chains are stitched from QN to SI by location, so a scan input often
hangs on a net of a functional path. The short scan hop then gives the
cells that drive that net less hold slack than the margin, and they stay
slow. Where a cell on a failing path is held back so, every scan input on
its output nets, other than the path's own pins, gets a BUFx2 RVT buffer of
its own beside it. The buffer takes the scan input off the path's net and
adds its delay to the hop, and the cell can be changed in the next round.
The buffers are legalized and routed with the resized cells.

Where the swaps leave a miss, cells on the failing paths are sized up
within their function and flavour. A larger cell is kept only where its
growth fits into the free sites beside it in its row, and only if the slack
at its outputs improves without costing the drivers of its inputs any.
Registers keep their size. The resized cells are legalized with every other
cell locked, their nets are routed again, and the fill is placed anew.

The SLVT share is held to 24% of the cells, one point inside the
specification's 25%, and counted as for the netlist, without taps, fill and
decaps. The stage fails when the share is over that bound or when hold
misses at the end. The GDS and the routed layout's checks are made from the
ECO's DEF.

The settings are given below.

==========================  =========  ==========================================
Setting                     Value      Use
==========================  =========  ==========================================
``ECO_SETUP_MARGIN``        5 ps       Setup slack that ends the rounds
``ECO_SLVT_MAX_PCT``        24%        Bound on the SLVT share
``ECO_PATHS``               1000       Failing endpoints taken in each round
``ECO_ROUNDS``              10         Rounds of swaps, and of sizing
``HOLD_SLACK_MARGIN``       10 ps      Hold slack that a changed cell must have
``ECO_ALLOW_CELLS``         SDF*_SL,   Cells that the ECO may take in spite of
                            BUF*_SL,   the flow's bar
                            INV*_SL
``SRAM_CLOCK_LEAD_MIN``     10 ps      SRAM lead window, as the clock report
``SRAM_CLOCK_LEAD_MAX``     40 ps      checks it
``SRAM_CLOCK_LEAD_GUARD``   3 ps       Guard inside the window before a stub
                                       is changed
``ECO_LEAD_PASSES``         3          Passes of the lead repair, each routed
                                       and measured
``ECO_SCAN_BUFFER``         BUFx2 RVT  Buffer that takes a scan input off a
                                       failing path's net
``ECO_SCAN_HOLD_BUFFERS``   3          Rounds of buffers on scan inputs short
                                       of hold after the lead repair, and
                                       again on the final wires
==========================  =========  ==========================================

On the layout of run R33 routing left the leads of the four shared engine
SRAMs at -10.0 to 0.0 ps, and one mask SRAM outside the band. The three
passes fed the four stubs from the net after the first buffer of their
engine's gated tree, which now starts beside their clock pins, and brought
them to 17.5 to 25.1 ps by the flow's timer. They also moved the stubs of
three mask SRAMs, whose leads changed with each routing. Fourteen scan
inputs short of hold then got a buffer, one round of swaps changed 163
cells, and no sizing was needed. On the final wires three more scan inputs
were short of hold and got a buffer. The ECO's figures are given below.

==========================  ==========  ==========
Figure                      Routed      After ECO
==========================  ==========  ==========
Setup WNS at SS             -2.8 ps     +5.0 ps
Setup TNS at SS             -0.012 ns   0.000 ns
Hold WNS at FF              +1.0 ps     +1.1 ps
SLVT share                  9.3%        9.4%
==========================  ==========  ==========

Sign-off's timer, on its own extraction, gave the ECO's layout +7.7 ps of
setup at SS and +6.5 ps of hold at FF. The flow's timer puts the worst hold
endpoint, the input port ``in_tdata[5]``, at +1.1 ps, and sign-off's at
+6.5 ps.
