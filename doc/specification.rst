.. ===========================================================================
.. specification.rst : dwtm block specification
.. ===========================================================================

======================
dwtm Specification
======================

1. Design
=========

``dwtm`` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It is one flat block on ASAP7 with one
clock, ``clk``, at 680 ps, timed at the SS corner (0.63 V, 100 C) with 5% OCV
for setup and at the FF corner for hold.

The block takes one component tile at a time, 64 to 2048 samples wide in
whole input beats of four samples and 1 to 4095 lines high. It runs five
levels of the JPEG 2000 irreversible 9/7 transform line by line. The level-1
engines run at the input rate of four samples a cycle, and one shared engine
at two samples a cycle runs levels 2 to 5. The masking unit turns every
output subband into one distortion scale per 32 x 32 codeblock.

The sizing parameter ``LANES`` is the number of samples a cycle through the
level-1 engines and the masking unit. The shared engine runs ``LANES/2``. Only
2 and 4 can be built, because a four-sample beat does not split into three
lanes. The block is built at 4.

The ports, registers and stream formats are given in *dwtm Interface*. The
arithmetic is given in *dwtm Arithmetic*, the level-1 schedule in *dwtm
Level-1 Engines*, the levels 2 to 5 schedule in *dwtm Shared Engine*, and the
masking unit in *dwtm Masking Unit*. The floorplan, power grid, clock tree
and constraints are given in *dwtm Floorplan and Constraints*.

2. Units
========

The units below are the top-level instances of the RTL. Each engine has its
own clock gate.

=========================  =====================================  ================  ==========================================
Unit                       Instances                              Rate              Content
=========================  =====================================  ================  ==========================================
Ingress and configuration  ``u_ingress``, ``u_config``            4 samples/cycle   Input port, DC shift, line and tile
                                                                                    counters, pending and active registers
Level-1 vertical engine    ``u_l1_vert``                          4 columns/cycle   One lane per line SRAM, split-step
                                                                                    lifting, one output row per line
Level-1 horizontal engine  ``u_l1_horz``                          4 samples/cycle   Cross-lane lifting, LL1 to the shared
                                                                                    engine, details to the level-1 stream
Shared engine              ``u_lx_sched``, ``u_lx_vert``,         2 samples/cycle   Levels 2 to 5 on one two-column lane and
                           ``u_lx_horz``                                            one two-sample row pipe, scheduler and
                                                                                    memory map
Masking unit               ``u_mask``                             4 coeffs/cycle    Contrast table, 3x3 sum, codeblock
                                                                                    sums, log2 and scale
Egress                     ``u_egress_l1``, ``u_egress_lx``,      1 beat/cycle      Stream FIFOs, tags, port registers
                           ``u_egress_cbs``
=========================  =====================================  ================  ==========================================

3. Memories
===========

The block holds the 15 single-port SRAM macros of the requirements, each
behind a wrapper. The levels 2 to 5 engine keeps its column state and the LL
rows that wait for the next level in its four 256x128 macros, because every
pass of every level emits one row and every LL1 pair is taken in the cycle
after it arrives (*dwtm Levels 2 to 5 Engine*, section 2). Release 1.0.1 had
a sixteenth macro, a 256x32 LL row buffer, which this schedule removes. The
map of every macro at 2048 wide is given below, with the peak of each region
in the engine's cycle model at 2048 x 1 to 17 and 2048 x 128.

====================================  =======  ==========  ================================  ==================
Instances                             Macro    Words       Content                           Peak at 2048
====================================  =======  ==========  ================================  ==================
``u_l1_line0`` to ``u_l1_line3``      256x128  0 to 255    Level-1 columns, one lane each,   Full
                                                           two a word
``u_lx_line0``, ``u_lx_line1``        256x128  0 to 255    Level-2 columns, even and odd     Full
                                                           pairs
``u_lx_line2``, ``u_lx_line3``        256x128  0 to 127    Level-3 columns by alternate      Full
                                                           pair
``u_lx_line2``, ``u_lx_line3``        256x128  128 to 191  Level-4 columns by alternate      Full
                                                           pair
``u_lx_line2``, ``u_lx_line3``        256x128  192 to 223  Level-5 columns by alternate      Full
                                                           pair
``u_lx_line2``, ``u_lx_line3``        256x128  224 to 255  LL slot by alternate word, one    512 of 512 values
                                                           LL2 row, then LL3 and LL4 in
                                                           place
``u_mask_row0`` to ``u_mask_row5``    256x64   0 to 255    Two rows of 8-bit contrast        1,504 of 1,536
                                                           values per subband                words
``u_mask_cb``                         256x32   0 to 255    Codeblock accumulators            188 of 256 words
====================================  =======  ==========  ================================  ==================

At narrower tiles the LL slot holds up to four LL2 rows, each with its LL3
and LL4 rows in place. The macro views are typical-only, so every timing and
power figure that rests on them is an estimate and carries a 10% derate.

4. Clocks, resets and modes
===========================

The clock ``clk`` has two modes. In ``func`` it runs at 680 ps with 20 ps of
setup and 8 ps of hold uncertainty. In ``shift`` it runs at 5.0 ns with
``scan_en`` high, and the 16 scan chains shift. Every mode is timed at every
corner.

Each engine has its own clock gate, an ICG behind the ``clock_gate`` wrapper.
Its enable is a registered run flag that every output FIFO can lower, taken
with the tile's busy state, so that an engine is stopped while it is idle or
held by an output. ``scan_en`` drives the gates' test enable so that every
register shifts. Every gate is open while reset is asserted.

``rst_n`` is asynchronous. Its synchronizer asserts at once and releases
through two stages. The port handshake registers clear at the first edge
after ``rst_n`` falls, when it falls within the assertion window of *dwtm
Interface*, section 9.1, and the control registers one cycle later. The
output data registers take the control reset only. Datapath
registers and memories have no reset. The minimum reset length is 8 cycles:
one edge to clear the handshakes, one for the control reset to follow, and
the reset register stage inside each unit, with margin for the gate latches.

An engine that has no tile or is held by an output must not be clocked. With
``scan_en`` low, each gate must block every rising edge of ``clk`` between
tiles, and every held edge, which is one that follows an edge with
``run_next`` low. The edges between tiles run from the edge after a tile
retires (*dwtm Level-1 Engines*, section 2.2) up to and including the edge
that raises ``tile_start`` for the next tile, so the busy term of every
enable must have cleared by the time the tile retires. The gates are exempt
from the third rising edge after ``rst_n`` falls to the fourth after it
rises, while reset holds them open. A gate blocks an edge when its enable is
low just before that edge, because the ICG latches the enable while ``clk``
is low. The gates, the busy term of each enable and the edges each gate must
block are listed below.

========================  =======================  ========================================  ========================
Engine                    Gate                     Busy term of the enable                   Must block
========================  =======================  ========================================  ========================
Level-1 vertical          ``u_l1_vert.u_gate``     ``busy``, its drain, pending, row and     Every edge between tiles
                                                   slot flags                                and every held edge
Level-1 horizontal        ``u_l1_horz.u_gate``     ``busy``, its slot, spill and output      Every edge between tiles
                                                   flags                                     and every held edge
Shared engine scheduler   ``u_lx_sched.u_gate``    ``lx_busy``, from ``tile_start`` until    Every edge between tiles
                                                   ``lx_done`` is set                        and every held edge
Shared engine vertical    ``u_lx_vert.u_gate``     ``lx_busy`` of ``u_lx_sched``             Every edge between tiles
                                                                                             and every held edge
Shared engine horizontal  ``u_lx_horz.u_gate``     ``lx_busy`` of ``u_lx_sched``             Every edge between tiles
                                                                                             and every held edge
Masking unit              ``u_mask.u_gate``        ``busy_q``, one edge behind its stages,   Every edge between tiles
                                                   queues and drain                          and every held edge
========================  =======================  ========================================  ========================

5. Size and outline
===================

The block is built at ``LANES`` = 4. Synthesis gives 100,873 cells, 25,890
of them registers (run R27), against the planned size of about 80,000. The
difference is the masking of every subband (about 4,800 registers of queues
and per-subband state) and the shared engine's scheduler, lane and row pipe,
which the plan's estimate did not hold. Function was neither padded nor
cut, so the planned size is corrected here to about 100,000 synthesized
cells and about 123,000 placed cells with scan, clock tree, port buffers and
repair. Release 1.0.1 had 108,602 synthesized cells.

The L outline is frozen at the sizes below. It was sized at the RTL freeze
of release 1.0 from the synthesized cell area, with every flop counted as
its scan twin, at 64% utilization over the L's core, as derived in *dwtm
Floorplan and Constraints*, section 1. The floorplan takes these sizes as
settings. Release 1.1 keeps the outline, and its smaller engine and one
macro fewer bring the utilization at the same stage to 61.8%.

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Bounding box                           375.30 x 187.65 um (2:1)
Notch (north-east)                     168.912 x 93.960 um (45% x 50.1%)
Core area of the L                     53,343 um2
Macro area                             15,800 um2 (15 macros)
Utilization after scan insertion       61.8% (cells with scan flops, taps
                                       and macros; 64.2% in release 1.0.1)
Utilization of the placed layout       63.6%
Utilization of the routed layout       65.7% (with taps, tree and repair)
=====================================  ======================================

6. Deviations from the requirements
===================================

The deviations below are open until the requirement owner accepts them or the
design removes them.

=====  =========================================================================
Item   Deviation
=====  =========================================================================
DR-8   The 27-cycle latency holds for every line's produced row. The last two
       rows of each level-1 subband leave after the last line, as the drain,
       and the next tile waits for the drain of every level
DR-6   ``LANES`` = 2 is accepted by the requirements but is not built
=====  =========================================================================

Levels 2 to 5 owe four flush passes at every level after a tile's last LL1
row, so their drain is the longer part of the gap before the next tile. In
the engine's cycle model it is shorter than release 1.0.1's at every width
from 64 to 2048 and every height from 1 to 17 and 128, except at 64, 68, 72,
76, 84 and 88 wide, where it is up to 11 cycles longer (68 x 17). At 2048
wide it takes the share of the tile's time given below, in cycles from the
tile's first input beat to ``lx_done`` (*dwtm Levels 2 to 5 Engine*,
section 6).

========  ===========  ==========  ==========  ===================  ============
Height    Tile time    Drain       Share       Release 1.0.1 drain  Its share
========  ===========  ==========  ==========  ===================  ============
1         1,718        670         39.0%       1,466                58.3%
2         2,230        670         30.0%       1,466                48.4%
4         6,300        2,692       42.7%       3,028                45.6%
17        16,528       5,752       34.8%       7,024                39.5%
128       72,586       5,490       7.6%        6,128                8.4%
========  ===========  ==========  ==========  ===================  ============
