.. ===========================================================================
.. integration.rst : placing, timing and powering dwtm in the chip
.. ===========================================================================

========================
dwtm Integration Notes
========================

1. Footprint
============

``dwtm`` is one flat hard block on ASAP7 with 15 SRAM macros, built with two
level-1 lanes (``LANES`` = 2, *dwtm Specification*, section 5). It is
clocked by ``clk`` at 680 ps in the functional mode (``func``) and at 5.0 ns
in the scan shift mode (``shift``), and is timed at SS (0.63 V, 100 C) for
setup and at FF for hold. It takes one input beat every two cycles (section
2.2). Its function and ports are given in *dwtm Specification* and *dwtm
Interface*.

Unless another run is named, every figure below comes from run R34, the
sign-off of release 2.1: ``make release`` at commit d9f2d56 in a fresh
clone with an empty ``HOME`` and ``build``, which ended ``SIGNOFF PASS``
with the release bars (*Runs After Release 2.0*, section 6). Its routed
layout, with the DEF's SHA-256 starting 986dc6a2, is that of trial T19 on
the frozen outline. Release 2.0's figures are those of run R31 at commit
fac92ea.

The block is an L. Its bounding box is 350.46 x 175.23 um, and the notch in
its north-east corner belongs to the block coder, which is placed there. The
vertices of the die, in um from the south-west corner, are given below.

======  ==========  ==========
Vertex  x (um)      y (um)
======  ==========  ==========
1       0.000       0.000
2       350.460     0.000
3       350.460     87.480
4       192.726     87.480
5       192.726     175.230
6       0.000       175.230
======  ==========  ==========

The outline figures are given below. The box, the notch and the core margin
are fixed settings of the floorplan, and the floorplan check fails on a
layout whose outline differs from them.

==================================  ==============================================
Figure                              Value
==================================  ==============================================
Bounding box                        350.460 x 175.230 um (61,411.1 um2)
Notch                               157.734 x 87.750 um (45.0% x 50.1% of the box)
Notch box                           (192.726, 87.480) to (350.460, 175.230) um
Core margin                         1.08 um (four rows) on every edge, the
                                    notch's included
Core of the L                       46,439.1 um2
Placed cells                        95,840
Macros                              15 SRAMs, 15,800.4 um2
Utilization of the L's core         67.4% routed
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
neither 350.460 nor 175.230 um is a multiple of the 0.048 um track pitch.
None of these placements was laid out or checked.

The signal pins lie on M4 and M5 tracks of 0.048 um pitch, the first at
0.012 um, in the block's frame.

2. Pins
=======

The pins are grouped by interface on the edges below, in bit order along
each edge. Every signal pin is a 0.024 x 0.480 um rectangle that reaches
0.48 um into the block from its edge, or from 0.1 um back on the notch's two
edges. The positions are pin centres in the routed DEF of run R34, and the
pitch is the step between neighbouring pins of a bus, which varies by one
track. Each pin keeps the edge, the layer and the place in the order along
its edge that it had in release 1.0, and ``make signoff`` holds every new
LEF to them (section 7.3).

=====================  ===  ===========  ======  ===============  =================================  =========
Port                   Dir  Edge         Layer   Pitch (um)       Centres (um)                       Budget
                                                                                                     (ps)
=====================  ===  ===========  ======  ===============  =================================  =========
``in_tdata[63:0]``     in   West         M4      2.448 to 2.496   x 0.240, y 4.332 to 160.956        340
``in_tuser``           in   West         M4                       x 0.240, y 163.452                 340
``in_tlast``           in   West         M4                       x 0.240, y 165.948                 340
``in_tvalid``          in   West         M4                       x 0.240, y 168.444                 340
``in_tready``          out  West         M4                       x 0.240, y 170.892                 340
``l1_tdata[63:0]``     out  Notch floor  M5      1.824 to 1.872   y 87.140, x 195.660 to 311.532     240
``l1_tuser[15:0]``     out  Notch floor  M5      1.824 to 1.872   y 87.140, x 313.356 to 340.956     240
``l1_tlast``           out  Notch floor  M5                       y 87.140, x 342.780                240
``l1_tvalid``          out  Notch floor  M5                       y 87.140, x 344.604                240
``l1_tready``          in   Notch floor  M5                       y 87.140, x 346.476                240
``lx_tdata[31:0]``     out  Notch wall   M4      1.584 to 1.632   x 192.386, y 90.300 to 140.556     240
``lx_tuser[15:0]``     out  Notch wall   M4      1.584 to 1.632   x 192.386, y 142.140 to 166.476    240
``lx_tlast``           out  Notch wall   M4                       x 192.386, y 168.108               240
``lx_tvalid``          out  Notch wall   M4                       x 192.386, y 169.740               240
``lx_tready``          in   Notch wall   M4                       x 192.386, y 171.324               240
``rst_n``              in   South        M5                       y 0.240, x 85.644                  section 4
``clk``                in   South        M5                       y 0.240, x 86.604                  clock
``scan_en``            in   South        M5                       y 0.240, x 87.564                  240
``cbs_tdata[31:0]``    out  South        M5      0.960            y 0.240, x 184.524 to 214.284      305
``cbs_tlast``          out  South        M5                       y 0.240, x 215.244                 305
``cbs_tvalid``         out  South        M5                       y 0.240, x 216.204                 305
``cbs_tready``         in   South        M5                       y 0.240, x 217.164                 305
``scan_in[15:0]``      in   South        M5      one per chain    y 0.240, x 10.764 to 329.484       240
``scan_out[15:0]``     out  South        M5      one per chain    y 0.240, x 11.724 to 330.444       240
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
register, except ``in_tready``, which ``rst_n`` also gates (section 4). Each port that the logic uses has one buffer beside the pin, which
the repair steps never remove. ``clk`` has none. ``in_tlast`` and the upper
six bits of the two upper sample fields (``in_tdata[47:42]`` and
``in_tdata[63:58]``) reach no register, because the block counts beats and
lines itself and those bits carry nothing.

2.1 Levels 2 to 5 stream
------------------------

The block coder in the notch takes the levels 2 to 5 stream. Its beats come
in bursts. The engine pushes at most one beat every two cycles, in every
pass and in the drain, so beats come in consecutive cycles only while the
FIFO drains after a low ``lx_tready``. It pushes most in the pass of an odd
LL1 row, in which the stream carries that row's LH2 and HH2 beats, over
2 x ``BEATS`` cycles in every four input lines, and fewer in the other
lines. In the engine's cycle model at 2048 x 128, at most 25% of the cycles
of an LL1 row pair carry a beat (*dwtm Specification*, section 2.3). The
egress FIFO holds eight beats, and the block stops once fewer than four of
them are free.

In the cycle model at 2048 x 128 the block absorbs a burst of low
``lx_tready`` of up to 8 cycles in the pass of an odd LL1 row, 19 in an even
row's pass and 9 between rows, and a ``lx_tready`` that is low in every
second cycle of a whole odd-row pass. Low at random in 0.2 to 20% of the
cycles, it never stops the block there. In the stall bench on the whole
block (*dwtm Verification*, section 13.3), single low cycles in up to 20% of
the cycles never stop it, and bursts of 16 low cycles stop it from 0.5% of
the cycles on. A longer low ``lx_tready`` loses no beat, but it stops the
whole block, which then holds its input within a line and adds to the line
latency, so the stream figures of *dwtm Interface*, section 10, no longer
hold.

2.2 Input stream
----------------

Within a line the block takes one data beat every two cycles. ``in_tready``
is low in the cycle after every accepted data beat, so with a beat offered in
every cycle it is high in every other cycle (*dwtm Interface*, section 3.3).
At 680 ps (1.47 GHz) that is 735 million beats, or 2.94 Gsamples, a second
within a line, and a line of W samples takes W/2 cycles, 696 ns at 2048
wide. The source must hold a refused beat with ``in_tvalid`` high until it
is taken, as the stream protocol requires. With input offered in every
cycle, no line end adds an idle cycle beyond that rhythm, apart from one
cycle at the end of a tile's first line. The drain at the end of a tile is
given in section 9.

3. Clock
========

``clk`` enters on the south edge, 86.6 um from the west corner, and is the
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

The arrivals measured by the clock report, midway between the early and
late arrival with the derates included, are given below. The clock report
extracts the routed wires itself. Sign-off's extraction gives a clock
latency of 309.8 ps at the slow corner and a skew of 40.0 ps.

=======================================  ===============  ===============
Figure                                   SS               FF
=======================================  ===============  ===============
Register arrival (insertion delay)       284.9 to 324.2   163.3 to 190.2
                                         ps               ps
Mean register arrival                    301.4 ps         176.3 ps
Register skew                            39.2 ps          26.9 ps
SRAM clock arrival                       278.3 to 298.1   150.0 to 178.1
                                         ps               ps
SRAM lead on their registers             14.5 to 27.6 ps  4.6 to 27.6 ps
Port registers from the mean             -16.5 to +22.5   not reported
                                         ps
=======================================  ===============  ===============

The port registers lie within 22.5 ps of the mean (the bound is 30 ps), so
one reference serves every port. The registers of the stream ports lie
within 12.3 ps of it, and the farthest are those of the scan ports. The block
was closed with 20 ps of setup and 8 ps of hold uncertainty on ``clk``,
which the chip's jitter and its skew to the neighbours must not exceed.

The SRAM clock pins are clocked early on purpose. Each SRAM has a clock
buffer of its own, fed from its engine's tree and sized so that the SRAM is
clocked about ``SRAM_CLOCK_LEAD`` = 25 ps ahead of the registers at its
pins, because the SRAM inputs need more hold at the fast corner than a
register gives them. Routing moves a lead away from what the tree step set.
The timing ECO therefore measures every lead on the routed wires and gives
any stub whose lead lies outside 13 to 37 ps the size and feed nearest 25 ps
(*dwtm Floorplan and Constraints*, section 10). The shared engine's cycle
gate is held at the centre of its four SRAMs' clock pins while the tree is
built (*dwtm Floorplan and Constraints*, section 7), so that their stubs can
be fed close to it. In run R34 the fifteen SRAMs lead their registers by
14.5 to 27.6 ps, the shared engine's four, ``u_lx_line0`` to
``u_lx_line3``, by 15.3 to 22.1 ps, inside the clock report's 10 to 40 ps.
The block meets hold at FF with these leads (+6.5 ps worst, on the input
port ``in_tdata[5]``). The lead costs the SRAM read paths
the same time in setup. It is internal to the block, but must be set anew
for any SRAM view that replaces the present ones (section 8).

4. Reset
========

``rst_n`` is asynchronous and active low. It may fall at any time. It gates
``in_tready`` directly, so ``in_tready`` falls with it and no input transfer
completes at an edge at which ``rst_n`` is low. When it falls within the
assertion window below, ``in_tready`` reaches its pin low inside its output
budget for the next rising edge of ``clk``, every TVALID is cleared at that
edge, and the control logic behind them is reset one cycle later. Clearing
the TVALIDs on a clock edge keeps them inside the timing that the receivers
rely on. ``in_tready`` is the only output that does not come from a
register, and both timing models carry its arc from ``rst_n``.

While ``rst_n`` is low, every engine's clock gate is open, every control
register returns to its reset value and both register sets return to their
defaults. The tile in progress is abandoned, and its outputs that have not
left are lost. Datapath registers and memories are not cleared, and no
output depends on their content after reset.

``rst_n`` must stay low for at least 8 cycles of ``clk``, with the clock
running. Its release is synchronized through two stages. ``in_tready``
rises no later than 6 cycles after ``rst_n`` rises, and the first beat then
offered starts a new tile.

The block's own constraints bound the wires from ``rst_n`` to the two
flip-flops of the synchronizer and to the gate of ``in_tready`` to one
period (680 ps, without clock latency) and give them no hold check. The
timer does not follow the synchronizer's asynchronous clear on to the port
registers, and the bound does not hold the gate's path to the window, so
these paths are not checked by the block's constraints. ``make
reset-window`` times them instead, and the hand-off views give its result
to the chip (section 4.1). The layout flow times the gate's path against the
window, so that its repair keeps it short enough.

An output transfer may still complete at the first edge after ``rst_n``
falls, because the receiver sampled the handshake of the cycle before. A
beat transferred there is whole and valid. A reset shorter than 8 cycles,
and two resets closer together than one tile, have not been verified.

The fall of ``rst_n`` must be synchronous to ``clk``, inside the assertion
window of *dwtm Interface*, section 9.1: between 120 ps and 290 ps after a
rising edge at the ``clk`` pin. ``make reset-window`` derives the window
from every path from ``rst_n`` to the registers that take the clear and
from the gate's path to ``in_tready``, on sign-off's parasitics at SS, FF and
TT, inside ``make signoff``. In run R34 it gave 59.5 ps (``rst`` at FF) to
309.6 ps (the scale stream's TVALID register at SS), and the check of the
stated 120 to 290 ps passed. At each corner alone the window is wider, from
43.3 to 309.6 ps at SS, 59.5 to 366.7 ps at FF and 54.9 to 365.2 ps at TT,
where the gate's path to ``in_tready`` sets the late end at FF and TT.

Counted from the mean clock arrival at the registers, as the port budgets of
section 2 are, the stated window lies as given below. The clock report gives
no mean arrival at TT.

======  ======================  ==========================================
Corner  Mean register arrival   Window from the mean arrival
======  ======================  ==========================================
SS      301.4 ps                From 181.4 ps before to 11.4 ps before
                                the edge
FF      176.3 ps                From 56.3 ps before to 113.7 ps after the
                                edge
======  ======================  ==========================================

A reset controller clocked as the neighbours are must therefore bring the
fall to the pin between 56.3 ps and 11.4 ps before its own edge if its
delay is the same at both corners, or within each corner's bounds
otherwise, which in practice means launching it from the edge before. A
controller clocked by the edge at the block's ``clk`` pin has the window of
120 to 290 ps itself.

4.1 Checking the window in the chip
-----------------------------------

Both timing models carry the stated window as two checks on the fall of
``rst_n``, related to the rising edge of ``clk`` at the block's pin. They
are given below. The models' arcs are referred to the ``clk`` pin (section
7.1), so the chip's clock latency up to that pin counts in these checks as
it does in every port arc. The window is checked on a propagated clock. With
an ideal clock the timer takes the model's clock tree path off the edge at
the pin, as for every arc of the model, and the window then appears about
250 to 320 ps early at SS.

=================  ==================  ==========  =============================================
Check              Timing type         Value (ps)  Fails when the fall arrives
=================  ==================  ==========  =============================================
Hold of the fall   ``hold_rising``     120         Less than 120 ps after the rising edge
Setup of the fall  ``setup_rising``    390         Less than 390 ps before the next rising edge,
                                                   that is later than 290 ps after the edge
=================  ==================  ==========  =============================================

The same models and values serve both corners. In the chip's timing with
``dwtm_ss.lib`` and ``dwtm_ff.lib``, the path from the chip's reset source to
the ``rst_n`` pin is therefore checked as data against ``clk``, and a fall
earlier than 120 ps or later than 290 ps after the edge fails the chip's
timing. The rise of ``rst_n`` keeps its own setup check against the
synchronizer. The fall also reaches ``in_tready`` through the models'
combinational arc, so the chip's timing checks the fall of ``in_tready``
against the source's clock. The hand-off constraints of ``func``
(``dwtm_func.sdc``) state the window as input delays of the fall of
``rst_n`` on ``clk``, ``-fall -min 120`` and ``-fall -max 290``, with a
comment that names it, so a chip that budgets its ports from the block's
constraints gives its reset path the same window.

``make check-reset-views`` times each model, on a propagated clock, in a
small wrapper that connects only ``clk`` and ``rst_n``, with the fall at
100, 120, 200, 290 and 300 ps after the edge, and requires a failure at 100
and 300 ps and a pass at the others. It fails on models without the window.
``make signoff`` runs it on the models that it builds, and ``make test`` on
the committed ones.

A fall outside the window is a known weakness. The port registers can then
take the clear one edge apart, so that a running receiver sees one more
transfer at the second edge, or a TVALID register can go metastable, and
``in_tready`` can change while the source samples it. An output beat
transferred at the second edge is whole, since the output data registers
take only the control reset, and an input beat that either side counts as
sent there is discarded. The settling time of a metastable TVALID register
and the MTBF that follows from it rest on an assumed settling constant,
because the cell library gives none (*dwtm Interface*, sections 9.2 and
9.3).

5. Scan
=======

The block has 16 scan chains. In ``shift`` mode ``scan_en`` is high, which
also opens every clock gate, and ``clk`` runs at 5.0 ns (200 MHz). In
``func`` ``scan_en`` must be held low. Every flop is a scan flop (SDFH),
21,421 in all, except the two flops of the reset synchronizer, which have an
asynchronous clear and no scan twin.

Chain k serves the k-th sixteenth of the flops from the west, and its pins
lie under that stripe on the south edge. SDFH has only an inverted output,
so the data is inverted at every flop. A chain of even length returns the
bits on ``scan_out`` as they were shifted in, and a chain of odd length
returns their complement, which the test patterns must allow for. Chains
0, 5 and 10 have 1,338 flops and return their bits as shifted in, and the
other thirteen have 1,339 and return the complement, as the scan shift
simulation of run R34 saw.

The chains are given below.

=====  ==========  =================  ==================
Chain  Length      ``scan_in`` x      ``scan_out`` x
                   (um)               (um)
=====  ==========  =================  ==================
0      1338        10.764             11.724
1      1339        36.684             37.644
2      1339        53.964             54.924
3      1339        80.844             81.804
4      1339        83.724             84.684
5      1338        120.204            121.164
6      1339        135.564            136.524
7      1339        163.404            164.364
8      1339        180.684            181.644
9      1339        182.604            183.564
10     1338        231.564            232.524
11     1339        238.284            239.244
12     1339        277.644            278.604
13     1339        283.404            284.364
14     1339        322.764            323.724
15     1339        329.484            330.444
=====  ==========  =================  ==================

In ``shift`` the block had +565.4 ps of setup slack at SS, on the 680 ps
maximum delay from ``rst_n`` to the reset synchronizer, which holds in every
mode. Its register paths had +3,600.3 ps, and the gate's path from
``rst_n`` to ``in_tready``, bounded to one shift period there, +3,710.6 ps.
Hold slack was +6.5 ps at FF, and the scan shift simulation shifted a
pattern through every chain and got it back, direct or complemented by the
chain's length. The simulation has no delays and does not check
capture. No test patterns have been generated, so fault coverage is not
known.

6. Power
========

The block has one supply, ``VDD`` and ``VSS``, and the chip feeds it
through the block's M9 straps, each of which is a supply pin along its
whole length. The supply pins are given below (centres in um).

=======  =====  ==========  =====  ==========  ===========================================
Pin      Layer  Direction   Count  Width (um)  Place
=======  =====  ==========  =====  ==========  ===========================================
``VDD``  M9     Vertical    32     1.600       x 10.16 to 344.96, every 10.8
``VSS``  M9     Vertical    32     1.600       x 7.56 to 342.36, every 10.8
``VDD``  M8     Horizontal  16     1.600       y 6.92 to 168.92, every 10.8
``VSS``  M8     Horizontal  16     1.600       y 4.32 to 166.32, every 10.8
=======  =====  ==========  =====  ==========  ===========================================

The 17 westmost M9 straps of each rail run from y 1.071 um to 174.159 um,
and the other 15 stop at 86.480 um, below the notch. The M8 straps run the
width of the L at their height, 8 of each rail below the notch floor and 8
west of the notch wall. The routed layout gives only the M9 straps as pins,
and the LEF gives the M8 straps as well.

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

The static drop was solved by sign-off with ideal supplies on the 32 M9 pin
shapes of each rail. The specification gives the block 3%, and the block
aims at 2%, since the chip's grid adds to it. The figures are given below.

=======  ===========  ===========  ===========  ==============================================
Rail     Worst (mV)   Worst (%)    Mean (mV)    Place (um)
=======  ===========  ===========  ===========  ==============================================
VDD      10.16        1.45         1.68         Clock buffer at (80.298, 46.710)
VSS      11.62        1.66         1.70         Clock buffer at (80.298, 46.440)
=======  ===========  ===========  ===========  ==============================================

The power in the workload (one 512 x 128 tile on the register defaults,
``func`` at 680 ps, typical corner) is given below. It is an estimate. The
activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM part rests on their typical-only views and the
specification's assumptions (section 8).

=====================================  ==========
Part                                   Power (mW)
=====================================  ==========
Clock tree                             15.7
Registers                              38.6
Combinational logic                    14.1
SRAM macros (estimate)                 80.3
Total                                  148.7
=====================================  ==========

The SRAM part is the sum of two estimates. The macros' Liberty views give
61.8 mW in all. The specification adds 1.5 mW for each of the eight 256x128
macros, 1.0 mW for each of the six 256x64 and 0.5 mW for the one 256x32,
which is 18.5 mW. Of the total, 2.1 mW is leakage. The workload tile takes 36,848 cycles (25.06 us), so it uses about
3.7 uJ.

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
``dwtm_func.sdc``      Constraints of ``func`` in one file, with the
                       assertion window of ``rst_n``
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

Each model covers the setup and hold of every input against ``clk``, the
clock-to-output of every output, and the combinational arc from ``rst_n``
to ``in_tready`` (section 4). It holds no internal path, so the block's
closure (setup +7.7 ps at SS and hold +6.5 ps at FF) cannot be seen in it.
The timer gives ``rst_n`` only the setup of its rise toward the
synchronizer, so the fall's window is added to the pin after the model is
written (section 4.1). The shift mode
is not modelled, and is timed only flat, from ``dwtm_shift.sdc``.

``scripts/compare_liberty.py`` (``make check-views``) compares each model
with flat timing of the routed block at its corner. The results are given
below.

=================================  ===============  ===============
Boundary figure, model minus flat  SS (ps)          FF (ps)
=================================  ===============  ===============
Input setup                        -1.94            -2.00
Input hold                         +2.36            +2.44
Clock to output, late              -0.72            -0.63
Clock to output, early             -0.61            -0.29
=================================  ===============  ===============

The largest differences are those of ``in_tdata`` (input setup and hold
at both corners), ``lx_tdata`` and ``l1_tdata`` (clock to output, late).
The check fails above 4 ps, and fails on a model with 20 ps added to the
clock-to-output of ``lx_tdata``. The largest difference, 2.44 ps at the
input hold at FF, lies 1.56 ps inside that bound. The checks of the fall of ``rst_n`` are not compared, because
flat timing does not time them, and ``make check-reset-views`` tests them
instead. The clock-to-output arcs are written without the 5% derate of the
block's constraints, which the chip's constraints must apply, while the
setup and hold arcs include it.

7.2 Flat timing
---------------

For flat timing, ``dwtm.v`` is read with the SPEF of the corner and the
constraints of the mode. The kit has one set of extraction rules, so both
SPEF files carry the same wires (108.49 pF of wire capacitance at every
corner), and the corners differ in their cell libraries only. The SPEF
files are extracted from the final DEF with the platform's rules, as the
sign-off run extracts them, and equal its parasitics.

The two SDC files hold each mode's constraints as the routed block resolves
them, written out by the timing session with the layout and its parasitics
loaded. The port budgets count from the registers' mean clock arrival, so
every input and output delay refers to the clock pin of the register whose
arrival lies nearest that mean (``-reference_pin``), in run R34
``u_mask.segment_sum[13][12]`` at SS. The files need no procedure of this project and refer to the block's
ports, registers and library cells, so they serve timing of the block
alone.

7.3 Abstract
------------

The LEF gives the bounding box as the macro's ``SIZE`` (350.460 by
175.230 um) and the L as a polygon on the ``OVERLAP`` layer. It obstructs
M1 to M7 over the whole L, with an opening at each signal pin, and draws
nothing in the notch. ``VDD`` and ``VSS`` are pins on M8 and M9
(section 6), and the signal pins lie on M4 and M5 (section 2).

``make signoff`` holds each new LEF to the frame of release 1.0 (*dwtm
Verification*, section 12): an L with a north-east notch, every signal pin
with its name, direction, layer and edge, the order of the pins along each
edge, and the supplies on their layers. The size of the L is not held. In
run R34 the comparison passed, with the same order on every edge (68 pins on
the west edge, 70 on the south edge, 83 on the notch floor and 51 on the
notch wall).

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
Workload power (section 6)             80.3 of the 148.7 mW are SRAM estimates
Static IR drop (section 6)             Solved from that power
GDS, DRC and LVS                       SRAMs as LEF abstracts
=====================================  ===================================================

The port arcs of the Liberty models do not pass through an SRAM, because
every port is registered. When real SRAM views replace these, the clock tree
stage and the ECO's lead repair, the timing, the power and the drop must be
run again.

9. Open deviations
==================

The deviation below stays open until the requirement owner accepts it
(*dwtm Specification*, section 6, and *dwtm Design Review*, section 2).

=====  =========================================================================
Item   Deviation
=====  =========================================================================
DR-8   The last line of a tile completes four rows, which no design can emit
       in 27 cycles, so latency is read per line's produced row. The 27-cycle
       latency holds for every line's produced row (21 cycles in the
       workload). The last two rows of each level-1 subband leave after the
       last line, as the drain, and the next tile waits for the drain. The
       drain and the inter-tile gap are figures of their own (3,553 and
       3,555 cycles in the workload), for which no bound is given yet
=====  =========================================================================

For the chip, DR-8 means that ``in_tready`` stays low from the last beat of
a tile until every output of that tile has left the block. At 2048 x 128 the
levels 2 to 5 engine's drain takes 10,954 of the tile's 145,123 cycles in
its cycle model (*dwtm Specification*, section 6).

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
     --lanes 2 --hold-strip 3.24 --fill 0.5 --lane-width 28 \
     --tcl build/flow/4_slice_place.tcl --sites build/flow/slice_sites.csv

The settings are given below.

====================  ====================  ========  =============================================
Option                Setting               Value     Meaning
====================  ====================  ========  =============================================
``--lanes``           ``LANES``             2         Lane count, which sets the arrangement
``--hold-strip``      ``SLICE_HOLD_STRIP``  3.24 um   Free strip between an SRAM's pin edge and the
                                                      nearest column
``--fill``            ``SLICE_FILL``        0.5       Share of a slice block's area that registers
                                                      take
``--lane-width``      ``L1_LANE_WIDTH``     28 um     Channel between a lane's two SRAMs
====================  ====================  ========  =============================================

The script prints one line for each lane and the horizontal engine, and
exits with 1 and a ``slice: FAIL`` line when a name pattern matches no
register, a lane has no data register, a lane's SRAMs do not face each
other, or a lane or the horizontal engine's channel is too narrow. In run
R34 it placed 2,887 registers, in each lane 256 data and 943 pipeline
registers in two columns on each side, 15.9 um of the 21.6 um between the
hold strips, and the horizontal engine's 489 registers in 5.8 um of its
16.0 um channel. Run alone on the dump of run R30 it wrote both files again
byte for byte, which was not repeated on R34's dump.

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
     --outline 350.46 175.23 157.734 87.750 \
     --core-margin 1.08 --halo 1.08 --chains 16 --max-routing-layer M7 \
     --slvt-max-pct 25 --pending signoff/pending --stage routed

It prints one PASS or FAIL line for each check and exits non-zero on any
miss. The site check reads as below on run R34, where all 15 checks passed.

.. code-block:: text

   PASS  sliced registers       2887 at their scripted sites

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
``make check-reset-views``           Each Liberty model timed against the assertion
                                     window of ``rst_n`` (section 4.1)
``make update-views``                The LEF and Liberty models of the last hand-off
                                     copied into ``views/``
``make check-route``                 Floorplan, scan and site checks of the routed layout
``make signoff``                     Flow, hand-off files, whole sign-off run, four-state
                                     reset and scan shift simulations, gate and LL1
                                     checks, clock report, LEF check and comparison,
                                     model comparison, reset window of the models, worst
                                     endpoints, reset window of the layout
``make release``                     ``make signoff`` with the release bars, where nothing
                                     may be open
===================================  ====================================================

Only ``SIGNOFF PASS`` from ``signoff run signoff/dwtm.toml`` is a sign-off.
In run R34 ``make release`` took 98 minutes from a fresh clone.
