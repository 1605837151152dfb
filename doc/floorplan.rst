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

For the netlist at RTL freeze this gave the outline below. From then on the
floorplan takes the box, the notch and the core margin as fixed settings
(``DIE_WIDTH``, ``DIE_HEIGHT``, ``NOTCH_WIDTH``, ``NOTCH_HEIGHT`` and
``CORE_MARGIN``), and the floorplan check fails when a layout's outline
differs from it. The utilization over the L is a result of the layout and is
reported by the same check.

========================================  ==================
Figure                                    Value
========================================  ==================
Bounding box                              375.30 x 187.65 um
Die area of the bounding box              70,425.0 um2
Notch (width x height)                    168.912 x 93.960 um
Notch corner                              (206.388, 93.690) um
L core area                               53,343 um2
Cell area, flops as scan flops            17,912 um2
Macro area (16 macros)                    16,151 um2
Utilization at the floorplan              63.9%
========================================  ==================

These figures are those of the RTL freeze of release 1.0. Release 1.1 keeps
the outline. After scan insertion its cells take 17,146 um2 with the tap
cells and its 15 macros 15,800 um2, which is 61.8% of the L's core, against
64.2% for release 1.0.1 at the same stage.

At ``LANES`` = 2 the outline is derived again at the new RTL freeze by the
same rule, as a 2:1 box with the north-east notch of 45% by 50%, sized for
64% utilization over the L (``make outline``). The floorplan script takes
the south arm's height from the frozen cell area and places the macros from
the data flow. In both two-lane arrangements all eight 256x128 macros stand
in the west part, the level-1 SRAMs in the south-west and the shared
engine's in the north-west, and the six 256x64 macros and the 256x32 stand
in the arm. Contrast rows 0 and 1 stand stacked on the arm's east edge, as
in section 2, only when the arm is as tall as an upright 256x128 with its
keep-outs, 86.2 um. That is a notch floor at 86.40 um on the row grid and a
box at least 172.8 um high, which the rule gives from about 13,000 um2 of
cells. Below that the masking macros stand in one row. The figure of 13,700
um2 in *dwtm Design Review*, DR-23, takes 64% of the L's die area instead of
its core. Below about 12,300 um2 the west part cannot hold the level-1 and
shared engine macros one above the other, and the box grows until they fit.
The two-lane figures are given below. They are frozen with the two-lane
RTL at commit caf697e and stand in ``flow/config.mk``.

========================================  ===========================
Figure                                    ``LANES`` = 2
========================================  ===========================
Synthesized cells                         82,632
Cell area, flops as scan flops            13,894.6 um2
Macro area (15 macros)                    15,800.4 um2
Bounding box                              350.46 x 175.23 um
Die area of the bounding box              61,411.1 um2
Notch (width x height)                    157.734 x 87.750 um
Notch corner                              (192.726, 87.480) um
L core area                               46,439.1 um2
Macro arrangement                         Contrast rows 0 and 1
                                          stacked
Utilization at the floorplan              63.9%
========================================  ===========================

The cell area is above the stacking point, so the box needed no growth. The
level-1 SRAMs stand along the south edge with lane 0 between lines 0 and 1,
lane 1 between lines 2 and 3 and the horizontal engine between lines 1 and
2, and ``clk`` moves to 86.6 um from the west corner, in the horizontal
engine's channel. The shared engine's SRAMs stand at the north of the west
part and the masking macros as in section 2. The pin edges and their order
are those of release 1.0.

2. Macros
=========

The regions of the L follow the data flow. Every macro stands upright,
because a FinFET SRAM cannot be turned: only R0, R180, MX and MY are used,
and the floorplan script stops on any other orientation. A fakeram macro has
all its signal pins on one long edge, the west edge in R0 and MX and the east
edge in MY and R180, so every macro's orientation is chosen by the side that
its logic lies on.

The level-1 line SRAMs stand along the south edge of the south-west region
in two back-to-back pairs. Lane 0 lies west of ``u_l1_line0`` and lane 3
east of ``u_l1_line3``. Lanes 1 and 2 share the middle channel, with the
horizontal engine between them, so that every cross-lane step of that engine
stays within about 50 um of the lanes it joins.

The shared engine's four 256x128 macros stand upright side by side along the
north edge of the north-west region, as two back-to-back pairs with a 12 um
channel between them (about 79 x 84 um with the channel). The engine's one
lane reads every line, so it lies in that channel, which ``u_lx_line1`` and
``u_lx_line2`` face. ``u_lx_line0`` faces the ingress and configuration logic
to the west, and ``u_lx_line3`` faces a second channel to the east, beyond
which the row pipe and the levels 2 to 5 egress lie along the notch wall.
The group is placed from the notch wall inwards, so that this strip keeps
the width of one lane and one channel.

The masking unit's macros stand along the south and east edges of the east
arm. Contrast rows 0 and 1 are stacked on the east edge, rows 2 to 5 stand
in back-to-back pairs, and the codeblock accumulators ``u_mask_cb`` stand at
the west end of the arm next to the scale egress. Every channel between two
macros has the pin edges of both.

The macro places of release 1.1 are given below (lower-left corner in um).

==========================  ================  ======  ========  ========  ==========
Instance                    Macro             Orient  x         y         Pins face
==========================  ================  ======  ========  ========  ==========
``u_l1_line0``              fakeram_256x128   MX      41.094    1.080     west
``u_l1_line1``              fakeram_256x128   R180    57.888    1.080     east
``u_l1_line2``              fakeram_256x128   MX      138.618   1.080     west
``u_l1_line3``              fakeram_256x128   R180    155.412   1.080     east
``u_lx_line0``              fakeram_256x128   R0      90.450    101.520   west
``u_lx_line1``              fakeram_256x128   MY      107.244   101.520   east
``u_lx_line2``              fakeram_256x128   R0      135.972   101.520   west
``u_lx_line3``              fakeram_256x128   MY      152.766   101.520   east
``u_mask_row0``             fakeram_256x64    MX      357.480   1.080     west
``u_mask_row1``             fakeram_256x64    R0      357.480   43.200    west
``u_mask_row2``             fakeram_256x64    MX      266.328   1.080     west
``u_mask_row3``             fakeram_256x64    R180    283.122   1.080     east
``u_mask_row4``             fakeram_256x64    MX      311.904   1.080     west
``u_mask_row5``             fakeram_256x64    R180    328.698   1.080     east
``u_mask_cb``               fakeram7_256x32   R180    245.916   1.080     east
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

The pin edges of the frozen outline (run R24) are given below. The pin
centres of every port are listed in *dwtm Integration Notes*, section 2.

===========================================  ===========  =====  ======================
Ports                                        Edge         Layer  Span (um)
===========================================  ===========  =====  ======================
``in_*`` (68)                                West         M4     y 4.4 to 183.2
``l1_*`` (83)                                Notch floor  M5     x 209.4 to 371.2
``lx_*`` (51)                                Notch wall   M4     y 96.5 to 183.7
``clk``, ``rst_n``, ``scan_en``              South        M5     x 125.0 to 126.9
``cbs_*`` (35)                               South        M5     x 209.5 to 242.1
``scan_in[k]``, ``scan_out[k]``              South        M5     near (k + 0.5) W / 16
===========================================  ===========  =====  ======================

The south edge takes pins only where no macro stands on it. ``clk`` is the
root of the clock tree, 126 um from the west corner, which lies in the middle
channel of the level-1 lanes and near the middle of the L's registers. Scan pair k lies under the stripe of flops that chain k
serves.

4. Bit-sliced registers
=======================

The pipeline registers of the level-1 engines and the line-SRAM data
registers are placed by a script and fixed before global placement. The
data registers are found through their nets: the register that drives each
``wd_in`` pin and those that load each ``rd_out`` pin, through buffers,
inverters and one hold multiplexer. Each is placed level with its own pin, in
the first column beside the SRAM. The other registers are found by name and
placed in further columns, word after word and each word's bits upwards. The
names are those of *dwtm Level-1 Engines* (section 8), as the synthesized
netlist writes them.

==========================  ========================================================
Block                       Registers
==========================  ========================================================
Lane L, beside its SRAM     ``u_l1_vert.g_lane[L].*``, data registers first
Middle channel              ``u_l1_horz.g_lane[L].*``, lanes 0 to 3 west to east
==========================  ========================================================

The slice geometry is given below.

==========================================  =========  =========================
Setting                                     Value      Reason
==========================================  =========  =========================
Free strip between SRAM pins and slices     3.24 um    Hold buffers of the SRAM
                                                       inputs
Register share of a slice block's area      50%        Logic of the lifting
                                                       steps between columns
Lane channel beside each SRAM               24 um      Four columns and the strip
Middle channel, beyond lanes 1 and 2        16 um      Horizontal engine block
==========================================  =========  =========================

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

Nearly all of the current is drawn by the logic. The workload takes about
170 mW, of which the SRAMs' power estimates of the specification are
18.5 mW for the 15 macros of release 1.1 (eight 256x128 at 1.5 mW, six
256x64 at 1.0 mW and one 256x32 at 0.5 mW), so the cells draw about 7 uA
per um2 of logic. Every layer hands its current
to the layer above within half that layer's pitch, and each pitch holds one
VDD and one VSS strap. The layers of the grid are given below.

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
each of them, and on one placed netlist took the worst drop from 12.8 to
8.5 mV, where straps of 0.216 or 0.312 um at 10.8 um left 11.5 and 11.4 mV.
The M5 straps take about 6% of the M5 tracks.

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8
to M9 one of 0.114 um, because the default arrays break the rule deck's via
spacing. A macro grid that also drew M6 cut the core's M7 straps at its halo,
and the stubs that joined them again broke the V6 cut spacing, so the macro
grids draw M5 alone.

The static drop is judged by sign-off on the routed layout, with ideal
supplies at the M9 pins, against the specification's 3%. The SoC's own grid
adds to it, so the block aims at 2%. The drop of the routed layout is given
below.

=======  ==========  =========  ==========  =========================================
Rail     Worst (mV)  Worst (%)  Mean (mV)   Place (um)
=======  ==========  =========  ==========  =========================================
VDD      9.1         1.30       2.0         Clock buffer at (76.3, 74.3)
VSS      16.5        2.35       2.0         Row below ``u_lx_line3`` at (134.3, 90.7)
=======  ==========  =========  ==========  =========================================

The VSS figure comes from the rail on the lower edge of the keep-out below the
shared engine's SRAMs. The macro grids cut the core's M5 straps at the
keep-out, so that rail has no via to M5 and carries its current sideways to
the next strap beyond the macro.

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
is inverted at every flop of a chain. The first full-size netlist has 21,219
scan flops in chains of 1,326 and 1,327.

7. Clock tree
=============

The tree starts at the ``clk`` pin on the south edge. Every engine has its
own clock gate, and its registers and SRAMs hang on the gate's branch. The
tree's skew is bounded to 15 ps, so that the port registers stay within the
30 ps of the mean arrival that the port budgets count from, and so that the
registers of one lane, which the tree splits behind the engine's gate, lose
little to each other. Clock wires are estimated on M5, where the tree is
routed (19 ohm/um against the platform's mean of 51 ohm/um).

The tree of the first full-size netlist is given below.

==================================  ====================
Figure                              Value
==================================  ====================
Insertion delay                     306 to 315 ps
Skew by the tree builder            8.5 ps
Clock buffers                       967
Levels from ``clk`` to a register   7 to 8
Largest slew at a register          37.4 ps
==================================  ====================

The SRAM clock pins are taken off the clock nets while the tree is built,
because the tree builder would give the SRAMs a tree of their own. Each then
hangs from the register tree of its engine through a buffer of its own,
which is fed from the input of the leaf buffer nearest the SRAM or from one
level higher, and sized from BUFx2 to BUFx12f so that the SRAM clock leads
the registers of that leaf by about 25 ps. On the first full-size netlist
the leads are 18.3 to 28.4 ps at the slow corner.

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
reads (``in_tlast`` and the upper six bits of lanes 2 and 3) are listed
apart. Insertion delay and skew are reported without a bound. Clock slew is
not checked, because the constraints set no slew limit on the clock path.
The script exits non-zero and ends in ``CLOCK REPORT FAIL`` on a missed
bound, a missing file, a failed timing run or a line of its output that it
cannot read.

The figures of the final layout at the slow corner, on wires extracted by
OpenROAD, are given below. On the router's own SPEF every arrival is about
6 ps later, and the leads differ by up to 3 ps.

==================================  ====================
Figure                              Value
==================================  ====================
Register arrival                    273.6 to 298.1 ps
Register mean arrival               286.9 ps
Register skew                       24.5 ps
SRAM arrival                        264.9 to 278.8 ps
SRAM lead on their registers        11.8 to 28.3 ps
Port registers from the mean        -9.7 to +10.3 ps
Register skew at the fast corner    17.2 ps
==================================  ====================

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
``set_max_delay 680 -ignore_clock_latency``    ``rst_n`` is asynchronous; its wire to the
from ``rst_n``                                 synchronizer and the port clear logic is
                                               bounded to one period
``set_false_path -hold`` from ``rst_n``        ``rst_n`` may fall at any time
=============================================  ===============================================

The layout flow reads ``func.sdc`` with ``scan_en`` left free, so that one run
also repairs hold on the shift paths, and reads it again after the clock
tree, when the port budgets move to the tree's mean arrival.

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

Routing moves the lead of an SRAM by up to 22 ps from what the tree step set
(section 7). The ECO measures every lead as the clock report does, on the
routed wires. A stub whose lead lies outside 13 to 37 ps, the report's
window less a guard of 3 ps, takes the size and feed nearest 25 ps. Its feed
may stay, move to the buffer input above it, or move to a buffer output
below it. The stub is legalized with every other cell locked, its nets are
routed again and extracted, and the leads are measured again. A new feed has
no wires until it is routed, so its estimate can be off by more than the
window, and up to three such passes are made.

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
==========================  =========  ==========================================

On the first full-size layout the stage took the setup TNS from -5.63 to
-2.05 ns and the failing endpoints from 699 to 202. The worst miss moved
only from -28.9 to -28.7 ps, because its path runs through 24 cells that are
SLVT already, between LVT registers. On the final layout (runs R22 and R23)
the SLVT registers on the failing paths took sign-off's setup slack from
-19.4 ps on 47 endpoints to +1.6 ps, with the SLVT share at 11.2%. On the
release layout (run R25) three endpoints still missed by up to 5.8 ps
through an LVT inverter and a rebuffer on otherwise SLVT paths, and the
SLVT buffers and inverters allowed as well took the slack to +1.1 ps, with
the SLVT share at 10.8%.
