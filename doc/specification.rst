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
whole input beats of four samples and of any height up to 2\ :sup:`32` - 1
lines. It runs five
levels of the JPEG 2000 irreversible 9/7 transform line by line. The level-1
engines run at ``LANES`` samples a cycle, and one shared engine at
``LANES``/2 samples a cycle runs levels 2 to 5. The masking unit turns every
output subband into one distortion scale per 32 x 32 codeblock.

The sizing parameter ``LANES`` is the number of samples a cycle through the
level-1 engines and the masking unit. Only 2 and 4 can be built, because a
four-sample beat does not split into three lanes, and any other value stops
elaboration. The sizing rule of section 5 chooses between them, and the
block is built at 2. The RTL still builds at 4, and the four-lane figures
are given beside the two-lane ones where they differ. At both values the
block has the same ports, stream formats, SRAM macros and instance names,
and the beats of each subband leave in the same order, so one set of test
vectors serves both.

The ports, registers and stream formats are given in *dwtm Interface*. The
arithmetic is given in *dwtm Arithmetic*, the level-1 schedule in *dwtm
Level-1 Engines*, the levels 2 to 5 schedule in *dwtm Levels 2 to 5 Engine*,
and the masking unit in *dwtm Masking Unit*. The floorplan, power grid,
clock tree and constraints are given in *dwtm Floorplan and Constraints*.

2. Units
========

2.1 Rates
---------

The units below are the top-level instances of the RTL. Each engine has its
own clock gate. The rate of each unit within a line is given for both values
of ``LANES``.

=========================  ==================================  ====================  ===============  ==================================
Unit                       Instances                           ``LANES`` = 2         ``LANES`` = 4    Content
=========================  ==================================  ====================  ===============  ==================================
Ingress and configuration  ``u_ingress``, ``u_config``         1 beat in 2 cycles    1 beat/cycle     Input port, line and tile
                                                                                                      counters, pending and active
                                                                                                      registers
Level-1 vertical engine    ``u_l1_vert``                       2 columns/cycle       4 columns/cycle  Lanes over the line SRAMs,
                                                                                                      split-step lifting, one output
                                                                                                      row per line
Level-1 horizontal engine  ``u_l1_horz``                       2 samples/cycle       4 samples/cycle  Cross-lane lifting, LL1 to the
                                                                                                      shared engine, details to the
                                                                                                      level-1 stream
Shared engine              ``u_lx_sched``, ``u_lx_vert``,      1 column/cycle        2 columns/cycle  Levels 2 to 5 on one lane and one
                           ``u_lx_horz``                                                              row pipe, scheduler and memory map
Masking unit               ``u_mask``                          2 coeffs/cycle on     4 coeffs/cycle   Contrast table, 3x3 sum, codeblock
                                                               average                                sums, log2 and scale
Egress                     ``u_egress_l1``, ``u_egress_lx``,   1 beat/cycle          1 beat/cycle     Stream FIFOs, tags, port registers
                           ``u_egress_cbs``
=========================  ==================================  ====================  ===============  ==================================

2.2 Two lanes
-------------

At ``LANES`` = 2 the ingress refuses the cycle after every accepted data
beat, so a line of W samples takes W/2 cycles. The vertical engine runs two
lanes, one column each a cycle, and each lane owns two line SRAMs by
alternate word (lane 0 ``u_l1_line0`` and ``u_l1_line1``, lane 1
``u_l1_line2`` and ``u_l1_line3``). The horizontal engine, a two-lane module
of its own, takes two samples a cycle and lifts across the two lanes, one
half-step a stage. It sends the shared engine one LL1 value a cycle and the
level-1 stream at most one beat every two cycles on average, still four
coefficients a beat.

The shared engine runs one column a cycle. Its scheduler and control are
those of the four-lane engine and advance once in every two-cycle step, so
the pass sequence, pass kinds and memory map of four lanes run at half the
rate. A one-column lane takes the two columns of a pair in consecutive
cycles, and the two-sample row pipe takes one pair a step. The masking unit
keeps the SRAMs, queues, codeblock sums and scale stage of four lanes, maps
contrast on two lanes and issues a word at most every second cycle, so it
takes two coefficients a cycle on average. The
egress units are unchanged.

2.3 Stream use
--------------

The share of cycles in which each stream carries a beat, with input offered
in every cycle and every TREADY high, is given below as an average over the
line or pass. A line is an input line of the tile.

==========================================  ======================  ===============
Stream                                      ``LANES`` = 2           ``LANES`` = 4
==========================================  ======================  ===============
Input, within a line                        50%                     100%
Level-1, during an odd line                 50%                     100%
Level-1, during an even line                25%                     50%
Levels 2 to 5, pass of an odd LL1 row       50%                     100%
Levels 2 to 5, pair of LL1 rows at          At most 25%             At most 50%
2048 x 128
==========================================  ======================  ===============

An odd line produces LH1 and HH1 and an even line HL1, so the level-1
stream is busiest in odd lines. The pass of an odd LL1 row emits LH2 and HH2
at one coefficient a cycle at two lanes and at two at four lanes, one beat
holding two coefficients.

2.4 Line latency
----------------

The line latency of *dwtm Interface*, section 10, is at most 27 cycles at
both values of ``LANES``. At four lanes the last beat of a line enters the
vertical lanes whole, and the path takes at most 26 cycles. At two lanes the
beat is split into two pairs of columns, and the second pair leaves the
ingress one cycle after the first. Through the four-lane ingress output
slot the path would then take 27 cycles with the four-lane stages,
and a longer tail of the horizontal engine or the packing of the last
level-1 beat would make it 28. At two lanes the vertical lanes therefore
take each pair straight from the port register, and the DC level shift, an
inversion of bit 9, is made in front of the first lane register, which
wins the cycle back.

The two-lane path has a budget of its own. It is given below with the
measured cycles of each part, for the row of an odd line, the later of the
two, counted as the testbench counts the latency from the edge that accepts
the line's last beat. The four-lane
figures are those of the testbench at ``LANES`` = 4 and the two-lane figures
those of the level-1 unit testbenches at widths 64, 68, 512, 2044 and 2048.

===================================================  ===============  ===============  ===============
Part                                                 ``LANES`` = 4,   ``LANES`` = 2,   ``LANES`` = 2,
                                                     measured         budget           measured
===================================================  ===============  ===============  ===============
Ingress and vertical engine, to the row's last       11               11               11
column
Horizontal engine and packing, to the row's last     12 (13 for an    14               8
level-1 beat                                         odd ``BEATS``)
Level-1 egress, to the transfer                      2                2                2
Total                                                25 (26)          27               21
===================================================  ===============  ===============  ===============

The two-lane horizontal engine has one half-step a stage and ends every row
with two flush slots. The row of an even line leaves one cycle earlier,
after 20 cycles, and neither row depends on the parity of ``BEATS``. If no two-lane
design had met 27 cycles at every width, the block would have stayed at four
lanes. In the testbench's workload run the whole two-lane block gives an
``l1_latency_max`` of 21 cycles.

2.5 Stream figures at two lanes
-------------------------------

The testbench figures of *dwtm Verification*, section 4, count idle cycles
against the ingress rhythm. At two lanes, with input offered in every
cycle, a line spans W/2 edges, from the edge that accepts its first beat to
the refused edge after the one that accepts its last. The figures are then
counted as given below, and the limits of *dwtm Interface*, section 10, are
unchanged.

========================  ====================================================
Figure                    Count at ``LANES`` = 2
========================  ====================================================
``in_idle_in_lines``      Sum over the lines of a tile of the edges in each
                          line's span beyond W / ``LANES``
``line_end_idle_max``     Largest number, over the line ends of a tile, of
                          edges between a line's last beat and the next
                          line's first beat at which a beat was offered and
                          not taken, without the refused edge right after
                          an accepted data beat
``l1_latency_max``        As at four lanes, with the bound of 27 cycles
========================  ====================================================

3. Memories
===========

The block holds the 15 single-port SRAM macros of the requirements, each
behind a wrapper, with the same instances at both values of ``LANES``. The
levels 2 to 5 engine keeps its column state and the LL rows that wait for
the next level in its four 256x128 macros, because every pass of every level
emits one row and every LL1 value is taken as it arrives (*dwtm Levels 2 to
5 Engine*, section 2). The map of every macro at 2048 wide is
given below, with the peak of each region in the engine's four-lane cycle
model at 2048 x 1 to 17 and 2048 x 128. The map is the same at both values
of ``LANES``, apart from the level-1 lanes.

====================================  =======  ==========  ================================  ==================
Instances                             Macro    Words       Content                           Peak at 2048
====================================  =======  ==========  ================================  ==================
``u_l1_line0`` to ``u_l1_line3``      256x128  0 to 255    Level-1 columns, two a word. One  Full
                                                           SRAM a lane at four lanes, two
                                                           by alternate word at two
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

The use of each SRAM's single port with input offered in every cycle is
given below.

====================================  ==================================  ==================================
Instances                             ``LANES`` = 2                       ``LANES`` = 4
====================================  ==================================  ==================================
``u_l1_line0`` to ``u_l1_line3``      One read and one write in four      One read and one write in two
                                      cycles, three accesses in four at   cycles
                                      the end of a line with an odd
                                      ``BEATS``
``u_lx_line0``, ``u_lx_line1``        Level-2 state, one read and one     Level-2 state, one read and one
                                      write-back in four cycles           write-back in two cycles
``u_lx_line2``, ``u_lx_line3``        The accesses of four lanes, in the  State of levels 3 to 5, slot
                                      first cycle of each two-cycle step  reads and LL words, at most one
                                                                          access a cycle
``u_mask_row0`` to ``u_mask_row5``    As at four lanes                    Both rows of a pair read one
                                                                          cycle after a word issues, one
                                                                          written the cycle after
``u_mask_cb``                         As at four lanes                    One event every other cycle,
                                                                          reads and writes on alternate
                                                                          edges
====================================  ==================================  ==================================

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
Shared engine cycle       ``g_two.u_cycle_gate``   ``lx_busy`` of ``u_lx_sched``, in every   Every edge between tiles
gates, two lanes only     of ``u_lx_sched`` and    cycle                                     and every held edge
                          ``u_lx_vert``
========================  =======================  ========================================  ========================

At two lanes the three ``u_gate`` of the shared engine open only in the
second cycle of each two-cycle step. The two cycle gates, with the enable of
the four-lane engine, clock the LL1 pairing, the lane and the four line SRAMs
with their input registers in every cycle of a running engine.

5. Size and outline
===================

The plan holds about 80,000 placed cells, and the sizing rule sets
``LANES`` to 2 or 4, whichever configuration's placed count comes nearest
that size. The requirements estimate 80,000 cells at four lanes and 53,000
at two. The rule is applied once, on the measured counts of both, and the
configuration that it chooses is the block. The other is not laid out on
main. The two-lane block is the design of release 2.0 (*dwtm Release
Notes*, section 2).

The counts are given below. The four-lane counts are those of the last
four-lane layout (*dwtm Release Notes*, section 3) and the two-lane counts
those of run R31. A placed count is that of the final layout, with scan,
taps, clock tree, port buffers and repair.

======================  ===============  ===============  ===============  ==================
Configuration           Estimate         Synthesized      Placed           From 80,000
======================  ===============  ===============  ===============  ==================
``LANES`` = 4           80,000           100,873          122,936          42,936 over
``LANES`` = 2           53,000           82,705           95,282           15,282 over
======================  ===============  ===============  ===============  ==================

Two lanes come nearer, so the rule chooses ``LANES`` = 2, and about 95,000
placed cells is the corrected planned size. The two-lane block is 80% above
its own estimate. Its units that do not scale with the lanes hold 13,616
cells (configuration registers and the three egress units, table below),
the masking unit keeps its queues, accumulators and per-subband state at
both lane counts, and the levels 2 to 5 engine keeps its scheduler and its
two-sample row pipe at half rate. At four lanes the block exceeds its plan
mainly by the masking of every subband (about 4,800 registers of queues and
per-subband state) and by the shared engine's scheduler, lane and row pipe,
which the plan's estimate did not hold. Function was neither padded nor
cut.

Each unit synthesized alone with the block's settings (``make unit-synth``)
gives the cells below, SRAM macros included. The block, synthesized whole,
comes to fewer cells than the sum, because constants and shared terms
across units fold.

==================  ===============  ===============
Unit                ``LANES`` = 4    ``LANES`` = 2
==================  ===============  ===============
``ingress``         1,309            1,112
``config_regs``     8,123            8,123
``l1_vert``         20,467           11,330
``l1_horz``         6,509            3,790
``egress_l1``       2,759            2,759
``mask``            32,433           29,901
``lx_vert``         17,686           14,337
``lx_horz``         6,524            6,508
``lx_sched``        3,110            3,131
``egress_lx``       1,614            1,614
``egress_cbs``      1,120            1,120
Sum                 101,654          83,725
==================  ===============  ===============

The L outline was sized at RTL freeze from the synthesized cell area of the
two-lane netlist (82,632 cells), with every flop counted as its scan twin,
at 64% utilization over the L's core, as derived in *dwtm Floorplan and
Constraints*, section 1, and came to 63.9% of that core. The RTL is frozen
on it at commit caf697e. It differs from the derivation's netlist only in
how the horizontal engine's packers write their held coefficients, and
synthesizes to 82,705 cells. Its placed timing at SS came within 5% of the
period before the freeze (-33.8 ps after placement). The floorplan takes
the sizes below as settings. The mends after release 2.0 (*dwtm Release
Notes*, section 1) are laid out on the same outline, and the present RTL
synthesizes to 83,335 cells. The utilizations are those of run R33.

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Bounding box                           350.46 x 175.23 um (2:1)
Notch (north-east)                     157.734 x 87.750 um (45% x 50.1%)
Core area of the L                     46,439.1 um2
Macro area                             15,800.4 um2 (15 macros)
Utilization after scan insertion       64.1% (cells with scan flops and
                                       macros)
Utilization of the placed layout       65.8%
Utilization of the routed layout       67.4% (with taps, tree and repair)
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
       and the next tile waits for the drain of every level. At four lanes
       the last line's rows cannot leave within 27 cycles, because at 2048
       wide its 3,072 detail coefficients are 768 level-1 beats against the
       539 cycles of a 512-cycle line and its latency. At two lanes the
       level-1 stream could carry them
       within the 1,051 cycles of a 1,024-cycle line and its latency, but
       both rows in one line would need about four samples a cycle through
       the horizontal engine and three coefficients a cycle through the
       masking unit, against the two of ``LANES`` = 2
=====  =========================================================================

Levels 2 to 5 owe four flush passes at every level after a tile's last LL1
row, so their drain is the longer part of the gap before the next tile. At
two lanes it takes about twice the cycles of four lanes. At 2048 wide it
takes the share of the tile's time given below, in cycles from the tile's
first input beat to ``lx_done`` (*dwtm Levels 2 to 5 Engine*, sections 6
and 10). At four lanes the rows of heights 1 and 2 are the block's own,
because their last LL1 pair waits for the level-1 drain (3B + 25 cycles at
H = 2, *dwtm Level-1 Engines*, section 7), which the engine's cycle model
leaves out.

========  ===========  ==========  ==========  ===========  ==========  ==========
Height    Tile time,   Drain,      Share,      Tile time,   Drain,      Share,
          4 lanes      4 lanes     4 lanes     2 lanes      2 lanes     2 lanes
========  ===========  ==========  ==========  ===========  ==========  ==========
1         1,208        672         55.6%       2,359        1,310       55.5%
2         2,744        672         24.5%       5,431        1,310       24.1%
4         6,300        2,692       42.7%       12,551       5,358       42.7%
17        16,528       5,752       34.8%       32,999       11,470      34.8%
128       72,586       5,490       7.6%        145,123      10,954      7.5%
========  ===========  ==========  ==========  ===========  ==========  ==========
