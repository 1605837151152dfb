.. ===========================================================================
.. integration.rst : placing, timing and powering dwtm in the chip
.. ===========================================================================

========================
dwtm Integration Notes
========================

1. Footprint
============

``dwtm`` is one flat hard block on ASAP7 with 15 SRAM macros. It is clocked
by ``clk`` at 680 ps in the functional mode (``func``) and at 5.0 ns in the
scan shift mode (``shift``), and is timed at SS (0.63 V, 100 C) for setup
and at FF for hold. Its function and ports are given in *dwtm Specification*
and *dwtm Interface*. Unless another run is named, every figure below comes
from run R27, the sign-off run of release 1.1 (``make signoff`` at commit
78b5cac in a fresh clone with an empty ``build``). Its routed layout after
the timing ECO passed the whole sign-off run and every project check, and
the release run R28 built the same layout and passed the sign-off run with
the release bars (*Runs R27 and R28: Release 1.1*).

These notes describe release 1.1, the released four-lane block. The
two-lane block that the sizing rule now chooses (*dwtm Specification*,
section 5) is at RTL freeze; it passed the sign-off run without the release
bars in run R30 and is not released. It keeps the ports, the pin
edges and the order of the pins along each edge, the 15 macros, the clock,
the modes and the supplies, but its outline is smaller: a 350.46 x 175.23 um
box with a 157.734 x 87.750 um notch, whose corner lies at (192.726, 87.480)
um, and ``clk`` sits 86.6 um from the west corner of the south edge. Its
input takes one beat every two cycles, and ``in_tready`` is low in the cycle
after every data beat (*dwtm Interface*, section 3.3), and its reset
assertion window is 120 to 290 ps after a rising edge at the ``clk`` pin
(section 9.1 there). The committed views in ``views/`` are those of its
first full pass, run R29, which run R30 rebuilt equal and passed through
the sign-off run.

The block is an L. Its bounding box is 375.30 x 187.65 um, and the notch in
its north-east corner belongs to the block coder, which is placed there. The
vertices of the die, in um from the south-west corner, are given below.

======  ==========  ==========
Vertex  x (um)      y (um)
======  ==========  ==========
1       0.000       0.000
2       375.300     0.000
3       375.300     93.690
4       206.388     93.690
5       206.388     187.650
6       0.000       187.650
======  ==========  ==========

The outline figures are given below. The box, the notch and the core margin
are fixed settings of the floorplan, and the floorplan check fails on a
layout whose outline differs from them.

==================================  ==============================================
Figure                              Value
==================================  ==============================================
Bounding box                        375.300 x 187.650 um
Notch                               168.912 x 93.960 um (45.0% x 50.1% of the box)
Notch box                           (206.388, 93.690) to (375.300, 187.650) um
Core margin                         1.08 um (four rows) on every edge, the
                                    notch's included
Core of the L                       53,343 um2
Placed cells                        122,936 (run R27)
Macros                              15 SRAMs, 15,800 um2
==================================  ==============================================

The block draws nothing in the notch. It has no rows there, a placement
blockage and a routing blockage on every layer from M1 to M9, so the block
coder may use every layer inside the notch. The pins on the notch's two
edges stand 0.1 um back from it (section 2).

1.1 Orientation
---------------

The block is placed in R0, the orientation in which it was laid out and
signed off, and its LEF abstract declares no symmetry. The FinFET SRAMs
inside cannot be turned by 90 degrees, so R90 and R270 are excluded by the
macros themselves. A mirrored block (MX, MY or R180) would keep every macro
upright, but it moves the notch to another corner, reverses the order of the
supply straps and moves the pins off the chip's routing tracks, because
neither 375.300 nor 187.650 um is a multiple of the 0.048 um track pitch.
None of these placements was laid out or checked.

The signal pins lie on M4 and M5 tracks of 0.048 um pitch, the first at
0.012 um, in the block's frame.

2. Pins
=======

The pins are grouped by interface on the edges below, in bit order along
each edge. Every signal pin is a 0.024 x 0.480 um rectangle that reaches
0.48 um into the block from its edge, or from 0.1 um back on the notch's two
edges. The positions are pin centres in the routed layout of run R27, and
the pitch is the step between neighbouring pins of a bus, which varies by
one track. Release 1.1 moved no pin. Every one of the 274 pins of the routed
DEF of run R27 has the layer, shape and position that it had in run R26, and
the table was checked against that DEF.

=====================  ===  ===========  ======  ===============  =================================  =========
Port                   Dir  Edge         Layer   Pitch (um)       Centres (um)                       Budget
                                                                                                     (ps)
=====================  ===  ===========  ======  ===============  =================================  =========
``in_tdata[63:0]``     in   West         M4      2.640 to 2.688   x 0.240, y 4.428 to 172.572        340
``in_tuser``           in   West         M4                       x 0.240, y 175.212                 340
``in_tlast``           in   West         M4                       x 0.240, y 177.900                 340
``in_tvalid``          in   West         M4                       x 0.240, y 180.588                 340
``in_tready``          out  West         M4                       x 0.240, y 183.228                 340
``l1_tdata[63:0]``     out  Notch floor  M5      1.968 to 2.016   y 93.350, x 209.388 to 333.708     240
``l1_tuser[15:0]``     out  Notch floor  M5      1.968 to 2.016   y 93.350, x 335.724 to 365.292     240
``l1_tlast``           out  Notch floor  M5                       y 93.350, x 367.308                240
``l1_tvalid``          out  Notch floor  M5                       y 93.350, x 369.276                240
``l1_tready``          in   Notch floor  M5                       y 93.350, x 371.244                240
``lx_tdata[31:0]``     out  Notch wall   M4      1.728 to 1.776   x 206.048, y 96.540 to 150.588     240
``lx_tuser[15:0]``     out  Notch wall   M4      1.728 to 1.776   x 206.048, y 152.316 to 178.476    240
``lx_tlast``           out  Notch wall   M4                       x 206.048, y 180.204               240
``lx_tvalid``          out  Notch wall   M4                       x 206.048, y 181.932               240
``lx_tready``          in   Notch wall   M4                       x 206.048, y 183.708               240
``rst_n``              in   South        M5                       y 0.240, x 125.004                 section 4
``clk``                in   South        M5                       y 0.240, x 125.964                 clock
``scan_en``            in   South        M5                       y 0.240, x 126.924                 240
``cbs_tdata[31:0]``    out  South        M5      0.960            y 0.240, x 209.484 to 239.244      305
``cbs_tlast``          out  South        M5                       y 0.240, x 240.204                 305
``cbs_tvalid``         out  South        M5                       y 0.240, x 241.164                 305
``cbs_tready``         in   South        M5                       y 0.240, x 242.124                 305
``scan_in[15:0]``      in   South        M5      one per chain    y 0.240, x 11.724 to 354.444       240
``scan_out[15:0]``     out  South        M5      one per chain    y 0.240, x 12.684 to 355.404       240
``VDD``                     Whole L      M8, M9  10.8             section 6
``VSS``                     Whole L      M8, M9  10.8             section 6
=====================  ===  ===========  ======  ===============  =================================  =========

The budget is the part of the period that the constraints give to the
outside of the block in ``func``. For an input it is the largest input delay
(the neighbour's clock-to-output and the wire up to the pin), and for an
output the largest output delay (the wire beyond the pin and the neighbour's
setup). The smallest delay is 0 ps on every port. The constraints drive
every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF. In
``shift`` every port has a budget of 1000 ps. The scan pairs' places are
listed in section 5.

Every input is registered at the port and every output comes from a
register. Each port that the logic uses has one buffer beside the pin, which
the repair steps never remove. ``clk`` has none. ``in_tlast`` and the upper
six bits of the two upper sample fields (``in_tdata[47:42]`` and
``in_tdata[63:58]``) reach no register, because the block counts beats and
lines itself and those bits carry nothing.

2.1 Levels 2 to 5 stream
------------------------

The block coder in the notch takes the levels 2 to 5 stream. Its beats come
in bursts. While the engine works on the pass of an odd LL1 row it pushes a
beat in every cycle, ``BEATS`` cycles in every four input lines, and fewer
in the other lines. In the engine's cycle model at 2048 x 128, at most 50% of
the cycles of an LL1 row pair carry a beat (*dwtm Levels 2 to 5 Engine*,
section 6). The egress FIFO holds eight beats, and the block stops once
fewer than four of them are free.

The block coder must therefore hold ``lx_tready`` low for at most three
consecutive cycles, and for at most four cycles in the pass of each odd LL1
row, for the stream figures of *dwtm Interface*, section 10, to hold. A
longer low ``lx_tready`` loses no beat, but it stops the whole block, which
then holds its input within a line and adds to the line latency. The stall
bench of *dwtm Verification*, section 10, shows this on a 2048 x 128 tile.

3. Clock
========

``clk`` enters on the south edge, 126 um from the west corner, and is the
root of the block's clock tree. Each engine has its own clock gate.
``scan_en`` opens every gate, and so does reset.

The port budgets of section 2 are not counted from the ideal clock edge at
the ``clk`` pin. They count from the mean clock arrival at the block's
registers, at each corner. Once the tree is built, the constraints refer
every input and output delay to the register clock pin whose arrival lies
nearest that mean. The tree's insertion delay is outside the budgets. A
neighbour that launches or captures a port must therefore be clocked as late
as the block's registers, by the mean insertion delay below after the edge
at the ``clk`` pin. The chip's clock tree must treat ``clk`` as a sink with
that delay inside it.

The arrivals measured by the clock report on run R27, midway between the
early and late arrival with the derates included, are given below. The clock
report extracts the routed wires itself. Sign-off's extraction gives a clock
latency of 300.9 ps at the slow corner and a skew of 36.7 ps.

=======================================  ===============  ===============
Figure                                   SS               FF
=======================================  ===============  ===============
Register arrival (insertion delay)       275.9 to 309.8   164.0 to 186.1
                                         ps               ps
Mean register arrival                    291.5 ps         173.0 ps
Register skew                            33.9 ps          22.1 ps
SRAM clock arrival                       265.2 to 284.4   155.9 to 168.5
                                         ps               ps
SRAM lead on their registers             15.4 to 28.8 ps  7.6 to 16.7 ps
Port registers from the mean             -13.2 to +12.2   not reported
                                         ps
=======================================  ===============  ===============

The port registers lie within 13.2 ps of the mean (the bound is 30 ps), so
one reference serves every port. The block was closed with 20 ps of setup
and 8 ps of hold uncertainty on ``clk``, which the chip's jitter and its
skew to the neighbours must not exceed.

The SRAM clock pins are clocked early on purpose. Each SRAM has a clock
buffer of its own, fed from its engine's tree and sized so that the SRAM is
clocked about ``SRAM_CLOCK_LEAD`` = 25 ps ahead of the registers at its
pins, because the SRAM inputs need more hold at the fast corner than a
register gives them. Routing moves a lead away from what the tree step set.
The timing ECO therefore measures every lead on the routed wires and gives
any stub whose lead lies outside 13 to 37 ps the size and feed nearest 25 ps
(*dwtm Floorplan and Constraints*, section 10). In run R27 routing left
``u_lx_line1`` and ``u_lx_line2`` at 1.3 ps and ``u_lx_line3`` at 5.0 ps,
and the ECO gave their stubs new sizes and feeds in two passes. The measured
leads of run R27 at the slow corner lie between 15.4 and 28.8 ps, inside the
report's bound of 10 to 40 ps. The lead costs the SRAM read paths the same
time in setup. It is internal to the block, but must be set anew for any
SRAM view that replaces the present ones (section 8).

4. Reset
========

``rst_n`` is asynchronous and active low. It may fall at any time. When it
falls within the assertion window below, ``in_tready`` and every TVALID are
cleared at the first rising edge of ``clk`` after it falls, and the control
logic behind them is reset one cycle later.
Clearing the handshakes on a clock edge keeps them inside the timing that
the neighbours rely on.

While ``rst_n`` is low, every engine's clock gate is open, every control
register returns to its reset value and both register sets return to their
defaults. The tile in progress is abandoned, and its outputs that have not
left are lost. Datapath registers and memories are not cleared, and no
output depends on their content after reset.

``rst_n`` must stay low for at least 8 cycles of ``clk``, with the clock
running. Its release is synchronized through two stages. ``in_tready``
rises no later than 6 cycles after ``rst_n`` rises, and the first beat then
offered starts a new tile.

The constraints bound the wire from ``rst_n`` to the two flip-flops of the
synchronizer to one period (680 ps, without clock latency) and give it no
hold check. The timer does not follow the synchronizer's asynchronous clear
on to the port registers, so that part of the path is not checked by the
block's constraints. ``make reset-window`` times it instead (below). The
chip's path from its reset source to the pin is outside the bound.

A transfer may still complete at the first edge after ``rst_n`` falls,
because the neighbour sampled the handshake of the cycle before. An output
beat transferred at that edge is valid. An input beat taken at that edge is
discarded, although the neighbour counts it as sent. A reset shorter than 8
cycles, and two resets closer together than one tile, have not been
verified.

The fall of ``rst_n`` should be synchronous to ``clk``, inside the
assertion window of *dwtm Interface*, section 9.1: between 40 ps and 200 ps
after a rising edge at the ``clk`` pin. ``make reset-window`` derives the
window from every path from ``rst_n`` to the registers that take the clear,
on sign-off's parasitics at SS, FF and TT, inside ``make signoff``. Run R27
did not have that step yet, so it was run on R27's build afterwards, and
run R28 ran it as part of ``make release`` with the same result. It gave
37.9 ps
(``rst`` at FF) to 209.2 ps (the scale stream's TVALID register at SS). The
stated window is that range rounded inwards to 10 ps, and the check passed.
At each corner alone the window is wider, from -3.7 to 209.2 ps at SS, 37.9
to 458.9 ps at FF and 23.5 to 367.9 ps at TT.

Counted from the mean clock arrival at the registers, as the port budgets of
section 2 are, the stated window lies as given below. The clock report gives
no mean arrival at TT.

======  ======================  ==========================================
Corner  Mean register arrival   Window from the mean arrival
======  ======================  ==========================================
SS      291.5 ps                From 251.5 ps to 91.5 ps before the edge
FF      173.0 ps                From 133.0 ps before to 27.0 ps after the
                                edge
======  ======================  ==========================================

A reset controller clocked as the neighbours are must therefore launch the
fall from the edge before and bring it to the pin between 133 ps and 92 ps
ahead of its next edge, if its delay is the same at both corners, or within
each corner's bounds otherwise. A controller clocked by the edge at the
block's ``clk`` pin has the window of 40 ps to 200 ps itself. The chip's
timing must check the fall, because the block's constraints do not.

A fall outside the window is a known weakness. The port registers can then
take the clear one edge apart, so that a running neighbour sees one more
transfer at the second edge, or a handshake register can go metastable. An
output beat transferred at the second edge is whole, since the output data
registers take only the control reset. The settling time of a metastable
handshake register and the MTBF that follows from it rest on an assumed
settling constant, because the cell library gives none (*dwtm Interface*,
sections 9.2 and 9.3).

5. Scan
=======

The block has 16 scan chains. In ``shift`` mode ``scan_en`` is high, which
also opens every clock gate, and ``clk`` runs at 5.0 ns (200 MHz). In
``func`` ``scan_en`` must be held low. Every flop is a scan flop (SDFH),
25,888 in all, except the two flops of the reset synchronizer, which have an
asynchronous clear and no scan twin.

Chain k serves the k-th sixteenth of the flops from the west, and its pins
lie under that stripe on the south edge. SDFH has only an inverted output,
so the data is inverted at every flop. A chain of even length returns the
bits on ``scan_out`` as they were shifted in, and a chain of odd length
returns their complement, which the test patterns must allow for.

The chains of run R27 are given below.

=====  ==========  =================  ==================  =========
Chain  Length      ``scan_in`` x      ``scan_out`` x      Returns
                   (um)               (um)
=====  ==========  =================  ==================  =========
0      1618        11.724             12.684              Direct
1      1618        34.764             35.724              Direct
2      1618        77.004             77.964              Direct
3      1618        81.804             82.764              Direct
4      1618        104.844            105.804             Direct
5      1618        128.844            129.804             Direct
6      1618        135.564            136.524             Direct
7      1618        175.884            176.844             Direct
8      1618        198.924            199.884             Direct
9      1618        207.564            208.524             Direct
10     1618        243.084            256.524             Direct
11     1618        263.244            264.204             Direct
12     1618        302.604            303.564             Direct
13     1618        308.364            309.324             Direct
14     1618        347.724            348.684             Direct
15     1618        354.444            355.404             Direct
=====  ==========  =================  ==================  =========

In run R27 the shift mode had +498.4 ps of setup slack at SS, on the 680 ps
maximum delay from ``rst_n`` to the reset synchronizer, which holds in every
mode. Its register paths (path group ``clk``) had +3582.5 ps. Hold slack was
+6.8 ps at FF, and the scan shift simulation shifted a pattern through every
chain and got it back with the polarity given in the table. The simulation
has no delays and does not check capture. No test patterns have been
generated, so fault coverage is not known.

6. Power
========

The block has one supply, ``VDD`` and ``VSS``, and the chip feeds it
through the block's M9 straps, each of which is a supply pin along its
whole length. The supply pins are given below (centres in um).

=======  =====  ==========  =====  ==========  ===========================================
Pin      Layer  Direction   Count  Width (um)  Place
=======  =====  ==========  =====  ==========  ===========================================
``VDD``  M9     Vertical    34     1.600       x 10.16 to 366.56, every 10.8
``VSS``  M9     Vertical    34     1.600       x 7.56 to 363.96, every 10.8
``VDD``  M8     Horizontal  17     1.600       y 6.92 to 179.72, every 10.8
``VSS``  M8     Horizontal  17     1.600       y 4.32 to 177.12, every 10.8
=======  =====  ==========  =====  ==========  ===========================================

The M9 straps run from y 1.071 um to 186.579 um west of the notch (19 of
each rail) and to 92.690 um under it (15 of each rail). The M8 straps run
the width of the L at their height. The routed layout gives only the M9
straps as pins, and the LEF gives the M8 straps as well.

The grid is built from the M1 and M2 cell rails up to M9. Each pitch holds
one VDD and one VSS strap, and every layer hands its current to the layer
above within half that layer's pitch. The layers are given below.

=======  ===========  ==========  =========  =========================================
Layer    Width (um)   Pitch (um)  Direction  Use
=======  ===========  ==========  =========  =========================================
M1, M2   0.018        row         H          Cell rails
M5       0.120        5.4         V          Core straps
M5       0.120        2.16        V          Straps over each SRAM, to its M4 rails
M6       0.288        5.4         H          Core straps, on over the SRAMs
M7       0.544        10.8        V          Core straps
M8       1.600        10.8        H          Power only
M9       1.600        10.8        V          Power only, supply pins
=======  ===========  ==========  =========  =========================================

The static drop of run R27 was solved by sign-off with ideal supplies on the
34 M9 pin shapes of each rail. The specification gives the block 3%, and the
block aims at 2%, since the chip's grid adds to it. The figures are given
below.

=======  ===========  ===========  ==================================
Rail     Worst (mV)   Worst (%)    Place (um)
=======  ===========  ===========  ==================================
VDD      9.5          1.36         Clock buffer at (301.536, 41.850)
VSS      10.4         1.48         Inverter at (88.992, 185.220)
=======  ===========  ===========  ==================================

The power of run R27 in the workload (one 512 x 128 tile on the register
defaults, ``func`` at 680 ps, typical corner) is given below. It is an
estimate. The activity comes from a simulation without cell delays, so
glitch power is left out, and the SRAM part rests on their typical-only
views and the specification's assumptions (section 8).

=====================================  ==========
Part                                   Power (mW)
=====================================  ==========
Clock tree                             19.6
Registers                              54.9
Combinational logic                    22.9
SRAM macros (estimate)                 80.4
Total                                  177.8
=====================================  ==========

The SRAM part is the sum of two estimates. The macros' Liberty views give
61.9 mW in all. The specification adds 1.5 mW for each of the eight 256x128
macros, 1.0 mW for each of the six 256x64 and 0.5 mW for the one 256x32,
which is 18.5 mW. Of the total, 2.1 mW is leakage. The block draws 10.7 mW
less than in run R26, 4.6 mW of it in the SRAM part, which has one macro
less.

7. Timing views and hand-off files
==================================

``make handoff`` writes the hand-off files into ``build/handoff/``. The LEF
and both Liberty models are also committed in ``views/``, renewed from the
last hand-off by ``make update-views``, and sign-off proves the committed
copies equal to the ones just built, the Liberty figures within 1%. The
files are given below.

=====================  ====================================================
File                   Content
=====================  ====================================================
``dwtm.gds``           Layout of the routed block with the cells'
                       layouts. The SRAMs are their LEF abstracts only
                       (section 8)
``dwtm.lef``           Abstract of the block
``dwtm_ss.lib``        Timing model at SS, 0.63 V, 100 C, ``func``
``dwtm_ff.lib``        Timing model at FF, 0.77 V, 0 C, ``func``
``dwtm.v``             Routed netlist without the taps, fill and decaps
``dwtm_lvs.v``         Routed netlist with every cell and the supply
                       connections, for LVS
``dwtm_ss.spef``       Parasitics of the routed wires at SS
``dwtm_ff.spef``       Parasitics of the routed wires at FF
``dwtm_func.sdc``      Constraints of ``func`` in one file
``dwtm_shift.sdc``     Constraints of ``shift`` in one file
=====================  ====================================================

7.1 Timing models
-----------------

Each Liberty model is written in a timing session of its own, one corner at
a time, because with both corners loaded a fast model can take the slow
corner's clock-to-output. The session reads the routed layout, its
parasitics at that corner and the ``func`` constraints with the clock tree
propagated. ``clk`` alone has no driving cell there, because the model
writer would count that driver into every arc (about 10 ps at SS), where the
chip's clock tree drives the pin. A model's arcs are referred to the ``clk``
pin and therefore hold the tree's insertion delay of section 3. The arcs
marked ``sdf_cond`` 1'b1 hold the early (min) times, and the others the late
ones.

Each model covers the setup and hold of every input against ``clk`` and the
clock-to-output of every output. It holds no internal path, so the block's
closure (setup +2.4 ps at SS and hold +6.8 ps at FF in run R27) cannot be
seen in it. The shift mode is not modelled, and is timed only flat, from
``dwtm_shift.sdc``.

``scripts/compare_liberty.py`` (``make check-views``) compares each model
with flat timing of the routed block at its corner. The results are given
below.

=================================  ===============  ===============
Boundary figure, model minus flat  SS (ps)          FF (ps)
=================================  ===============  ===============
Input setup                        -0.74            -0.86
Input hold                         +0.83            +0.59
Clock to output, late              -0.71            -0.62
Clock to output, early             -0.60            -0.30
=================================  ===============  ===============

The figures are those of run R27, whose models equal the committed ones.
The largest differences are those of ``l1_tready`` (input hold at SS, input
setup at FF) and ``scan_in[7]`` (input setup at SS, input hold at FF). The
check fails above 4 ps, and fails on a model with 20 ps added to the
clock-to-output of ``lx_tdata``. The largest difference, 0.86 ps at the input
setup at FF, lies 3.14 ps inside that bound. In run R26 it was 3.37 ps. The
clock-to-output arcs are written without the 5% derate of the block's
constraints, which the chip's constraints must apply, while the setup and
hold arcs include it.

7.2 Flat timing
---------------

For flat timing, ``dwtm.v`` is read with the SPEF of the corner and the
constraints of the mode. The kit has one set of extraction rules, so both
SPEF files carry the same wires (148.78 pF of wire capacitance at every
corner in run R27), and the corners differ in their cell libraries only.
The SPEF files are extracted from the final DEF with the platform's rules,
as the sign-off run extracts them, and equal its parasitics.

The two SDC files hold each mode's constraints as the routed block resolves
them, written out by the timing session with the layout and its parasitics
loaded. The port budgets count from the registers' mean clock arrival, so
every input and output delay refers to the clock pin of the register whose
arrival lies nearest that mean (``-reference_pin``). The files need no
procedure of this project and refer to the block's ports, registers and
library cells, so they serve timing of the block alone.

7.3 Abstract
------------

The LEF gives the bounding box as the macro's ``SIZE`` (375.300 by
187.650 um) and the L as a polygon on the ``OVERLAP`` layer. It obstructs
M1 to M7 over the whole L, with an opening at each signal pin, and draws
nothing in the notch. ``VDD`` and ``VSS`` are pins on M8 and M9
(section 6), and the signal pins lie on M4 and M5 (section 2).

The LEF of release 1.1 is the same file as that of releases 1.0 and 1.0.1.
``make signoff`` holds the size, the L and every pin of each new LEF to those
of release 1.0 (*dwtm Verification*, section 12), and in run R27 they were
equal in all 922 pin lines.

The kit's technology LEF has its ``OVERLAP`` layer commented out. The
integrator's technology LEF must define an ``OVERLAP`` layer (``TYPE
OVERLAP``), or a reader drops the L and sees the whole bounding box, notch
included, as the block.

8. SRAM views
=============

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_256x32``) have a typical view only (0.7 V, 25 C), and the same
view is read at SS and at FF. The constraints therefore give their delay
arcs 10% early and late derates, and grow their setup and hold checks by
10%. The kit has no layout for them, so the GDS holds their LEF abstracts,
and layout checks took them as black boxes. The figures that rest on them
are given below.

=====================================  ===================================================
Figure                                 How it rests on the SRAM views
=====================================  ===================================================
Setup at SS and hold at FF of the      The SRAM arcs and checks, derated by 10%
paths to and from every SRAM
SRAM clock lead (section 3)            Sized against the SRAM input hold of the typical
                                       view (50 ps, 55 ps with the derate)
Workload power (section 6)             80.4 of the 177.8 mW are SRAM estimates
Static IR drop (section 6)             Solved from that power
GDS, DRC and LVS                       SRAMs as LEF abstracts
=====================================  ===================================================

The port arcs of the Liberty models do not pass through an SRAM, because
every port is registered. When real SRAM views replace these, the clock tree
stage and the ECO's lead repair, the timing, the power and the drop must be
run again.

9. Open deviations
==================

The deviations below stay open until the requirement owner accepts them
(*dwtm Specification*, section 6, and *dwtm Design Review*, section 2).
DR-1, the sixteenth SRAM macro of releases 1.0 and 1.0.1, is closed by
release 1.1, whose levels 2 to 5 engine keeps its LL rows in the four line
SRAMs.

=====  =========================================================================
Item   Deviation
=====  =========================================================================
DR-6   ``LANES`` is 2 or 4, since a four-sample beat does not split into three
       lanes. ``LANES`` = 2 is accepted by the requirements but is not built,
       and the RTL stops at elaboration for any value but 4.
DR-8   The last line of a tile completes four rows, which no design can emit
       in 27 cycles, so latency is read per line's produced row. The 27-cycle
       latency holds for every line's produced row (25 cycles in the
       workload of run R27). The last two rows of each level-1 subband leave
       after the last line, as the drain, and the next tile waits for the
       drain. The drain and the inter-tile gap are figures of their own
       (1,809 and 1,811 cycles in the workload of run R27), for which no
       bound is given yet.
=====  =========================================================================

For the chip, DR-8 means that ``in_tready`` stays low from the last beat of
a tile until every output of that tile has left the block.

10. Slice script
================

``scripts/slice_place.py`` places the pipeline registers of the level-1
engines and the registers at the level-1 line SRAMs' data pins at scripted
sites, which the flow fixes before global placement (*dwtm Floorplan and
Constraints*, section 4). A later change of the layout must leave these
registers where the script put them, and the floorplan check holds them to
it.

The script reads no DEF. Its input is a text dump of the scan stage's
database (rows, fixed cells, the four line SRAMs with their pins and the
registers at them, and every register with its size), which
``flow/slice_dump.tcl`` writes as the first step of ``make slice``. It
writes the placement commands for ``flow/slice_apply.tcl`` (each register
placed and fixed, and a soft blockage over each free strip) and a CSV of the
sites (``instance``, ``x_um``, ``y_um``). The stage runs it as below, with
the settings of ``flow/config.mk``.

.. code-block:: sh

   python3 scripts/slice_place.py --dump build/flow/4_slice_dump.txt \
     --hold-strip 3.24 --fill 0.5 --lane-width 24 \
     --tcl build/flow/4_slice_place.tcl --sites build/flow/slice_sites.csv

The settings are given below.

====================  ====================  ========  =============================================
Option                Setting               Value     Meaning
====================  ====================  ========  =============================================
``--hold-strip``      ``SLICE_HOLD_STRIP``  3.24 um   Free strip between an SRAM's pin edge and its
                                                      first column
``--fill``            ``SLICE_FILL``        0.5       Share of a slice block's area that registers
                                                      take
``--lane-width``      ``L1_LANE_WIDTH``     24 um     Channel beside each SRAM's pin edge
====================  ====================  ========  =============================================

The script prints one line for each lane and the horizontal engine, and
exits with 1 and a ``slice: FAIL`` line when a name pattern matches no
register, a lane has no data register, or a lane or the middle channel is
too narrow. In run R27 it placed 5,500 registers: in each lane 256 data and
943 pipeline registers in four columns, 17.7 um from the pin edge, and the
horizontal engine in 11.7 um of the 28.6 um between lanes 1 and 2. Run alone
on the dump of run R23, it wrote both files again byte for byte.

The site check on the routed layout (``make check-route``) is repeated by
the command below, with the make variables expanded.

.. code-block:: sh

   python3 scripts/check_floorplan.py --def build/flow/9_eco.def \
     --sites build/flow/slice_sites.csv \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
           $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
           $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
     --limits signoff/dwtm.limits.toml --utilization 64 --notch 45 50 \
     --core-margin 1.08 --halo 1.08 --chains 16 --max-routing-layer M7 \
     --slvt-max-pct 25

It prints one PASS or FAIL line for each check and exits non-zero on any
miss. The site check reads as below on run R27, where all 15 checks
passed.

.. code-block:: text

   PASS  sliced registers       5500 at their scripted sites

11. Rebuilding the views
========================

Every view is rebuilt from a clean checkout by ``make handoff``, which runs
the flow stages that its files need. A stage reruns only when the content of
its scripts, settings or input database has changed. The build needs the
tools listed in *dwtm Flow Tools*, the ASAP7 platform in ``$FLOW_HOME``,
``$PDK_ROOT``, Python 3 with NumPy and the sign-off command ``signoff``.

The commands are given below.

===================================  ====================================================
Command                              Result
===================================  ====================================================
``make handoff``                     Flow as needed, then every file of section 7 in
                                     ``build/handoff/``
``make check-views``                 Each Liberty model compared with flat timing
``make update-views``                The LEF and Liberty models of the last hand-off
                                     copied into ``views/``
``make check-route``                 Floorplan, scan and site checks of the routed layout
``make signoff``                     Flow, hand-off files, whole sign-off run, four-state
                                     reset and scan shift simulations, gate and LL1
                                     checks, clock report, LEF check and comparison,
                                     model comparison, worst endpoints, reset window
``make release``                     ``make signoff`` with the release bars, where nothing
                                     may be open
===================================  ====================================================

Only ``SIGNOFF PASS`` from ``signoff run signoff/dwtm.toml`` is a sign-off.
The whole sign-off run of run R27 took 83 minutes, and ``make signoff`` 118
minutes from a clean checkout. The memory in use was not sampled in run R27.
In run R26 it peaked at 24.1 GB, and ``make release`` took 107 minutes.
