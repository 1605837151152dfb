.. ===========================================================================
.. masking.rst : masking unit and scale egress of dwtm
.. ===========================================================================

=====================
dwtm Masking Unit
=====================

1. Function
===========

The masking unit ``u_mask`` turns every output subband into one distortion
scale per 32 x 32 codeblock: HL, LH and HH of levels 1 to 5, and LL5. It maps
each coefficient magnitude through the piecewise-linear contrast table to an
8-bit contrast value, sums the contrast values over the 3 x 3 neighbourhood
within the subband, adds the sums per codeblock and converts each codeblock
sum into a scale. The scale egress ``u_egress_cbs`` packs the scales into the
scale stream. The arithmetic follows dwtm Arithmetic, section 8, and is
bit-exact with the reference model.

The unit has two inputs. The level-1 beats come from the level-1 horizontal
engine, four coefficients at a time. The beats of levels 2 to 5 are taken
where they enter ``u_egress_lx``, two coefficients at a time, with the
egress's own push strobe. Both inputs are packed into words of eight contrast
values of one subband row, and one datapath processes the words of all
sixteen subbands. The unit keeps two contrast rows of every subband in six
SRAMs and the codeblock sums of one codeblock row of every subband in a
seventh. It runs on its own gated clock and never holds either source.
Sections 2 to 9 give the unit at four lanes, and section 10 the changes at
two, at which the block is built.

2. Ports
========

2.1 Masking unit
----------------

The ports of ``mask`` (instance ``u_mask``) are listed below. Every output
comes from a register of the gated clock.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================
``clk``                in     1       Clock
``rst``                in     1       Synchronous reset, active high
``scan_en``            in     1       Test enable of the clock gate
``run_next``           in     1       Run for the next cycle
``tile_start``         in     1       First data beat of a tile accepted
``tile_active``        in     1       Tile in progress
``cfg_beats``          in     10      Beats per input line (16 to 512)
``cfg_last_line``      in     32      Last line of the tile, ``HEIGHT`` - 1
``cfg_epsilon``        in     16      EPSILON, 0 taken as 1
``cfg_mag_shift``      in     4       MAG_SHIFT
``cfg_logw``           in     256     Weights, subband i at [16i+15:16i]
``cfg_pwl``            in     1024    Contrast table, entry k at [32k+31:32k]
``d1_valid``           in     1       Level-1 beat valid
``d1_band``            in     2       Subband: 1 HL1, 2 LH1, 3 HH1
``d1_data``            in     64      Four coefficients, unused lanes zero
``d1_beat``            in     8       Beat within the row
``d1_row_last``        in     1       Last beat of the row
``lx_push``            in     1       Levels 2 to 5 beat pushed into the egress
``lx_data``            in     32      Two coefficients
``lx_user``            in     16      Level, subband, row modulo 8, beat
``lx_last``            in     1       Last beat of a subband row
``mask_valid``         out    1       Scale valid, held while the clock is held
``mask_level``         out    3       Level of the scale, 1 to 5
``mask_band``          out    2       Subband: 0 LL5, 1 HL, 2 LH, 3 HH
``mask_cb_row``        out    6       Codeblock row, modulo 64
``mask_cb_col``        out    5       Codeblock column
``mask_scale``         out    16      Scale, signed Q4.11
``mask_last``          out    1       Last scale of the tile
``mask_done``          out    1       Every scale of the tile pushed
=====================  =====  ======  ==========================================

The subband index i is 3 (L - 1) + b - 1 for HL (b = 1), LH (b = 2) and HH
(b = 3) of level L, and 15 for LL5, the order of the weight registers.
``lx_push`` is the push strobe of ``u_egress_lx`` (``beat_valid`` of the row
pipes and the egress's run register), so a beat held by a stall is taken
once. The unit counts the rows of each subband of levels 2 to 5 itself.
``mask_done`` is 1 after reset, falls at ``tile_start`` and rises at the
edge that pushes the last scale of the tile, after every subband with rows
has sent its last scale.

2.2 Scale egress
----------------

The ports of ``egress_cbs`` (instance ``u_egress_cbs``) are listed below. It
runs on ``clk`` without a gate.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================
``clk``                in     1       Clock
``rst``                in     1       Synchronous reset, active high
``port_clear``         in     1       Clears ``cbs_tvalid``
``run_next``           in     1       Run for the next cycle
``mask_valid``         in     1       Scale from ``u_mask``
``mask_level``         in     3       Level
``mask_band``          in     2       Subband
``mask_cb_row``        in     6       Codeblock row, modulo 64
``mask_cb_col``        in     5       Codeblock column
``mask_scale``         in     16      Scale
``mask_last``          in     1       Last scale of the tile
``cbs_tdata``          out    32      Scale stream data
``cbs_tlast``          out    1       Last scale of the tile
``cbs_tvalid``         out    1       Scale stream valid
``cbs_tready``         in     1       Scale stream ready
``cbs_space``          out    1       At least four free entries
``cbs_empty``          out    1       FIFO and port register empty
=====================  =====  ======  ==========================================

The egress pushes a scale in every cycle in which ``mask_valid`` and its own
register of ``run_next`` are both high. ``u_mask`` holds ``mask_valid`` through
cycles with ``run`` low, so each scale is pushed exactly once. The FIFO holds
eight entries. ``cbs_tdata`` carries ``{level, band, cb_row, cb_col, scale}``
as dwtm Interface, section 7, gives it.

3. Datapath
===========

3.1 Contrast
------------

The level-1 input has four contrast lanes and the levels 2 to 5 input two.
Each lane computes the contrast value of one coefficient in six stages. The
product of the 16-bit slope and the 5-bit fraction is formed from three
partial products of two fraction bits each. The base enters the sum as
base x 32, so that the five bits below the final shift carry nothing and the
sum equals base + ((slope x f) >> 5) before the clamp to 65535. The upper
byte of the clamped value is the contrast value.

A lane that lies past the end of its row is forced to zero, also in the
stored rows. This is lanes 2 and 3 of the last level-1 beat of a row when
``BEATS`` is odd, and the second coefficient of the last beat of a levels 2
to 5 row of odd length.

3.2 Word packing
----------------

A word holds eight contrast values of one subband row, at columns 8w to
8w + 7 for word w, with column 8w + k in bits 8k + 7 to 8k. Two level-1 beats
or four levels 2 to 5 beats make a word. Each subband has its own packing
register, so beats of different subbands may interleave. A word leaves
with the beat that completes it or with the last beat of its row, whose
upper lanes are zero. A word carries its subband, row, word index and a flag
for the last word of the row. The row comes from the unit's own row counter
of the subband's level, one for each of levels 1 to 5, cleared at
``tile_start``. Each engine sends low row r of a level (HL, with LL5 at level
5) and then high row r (LH and HH) before any beat of row r + 1, so the
subbands of a level share the count. It advances when the second of the
two high subbands ends its row, which a one-bit flag of the level tracks. An
assertion fails in simulation if a low-row beat arrives before both high
subbands have ended their row.

The level-1 and the levels 2 to 5 packing can each deliver one word per
cycle into the word queue, a sixteen-entry queue that takes two words a
cycle.
The words of one subband stay in order.

3.3 Issue and row SRAMs
-----------------------

The issue stage takes one word a cycle from the word queue, or a drain word
(section 3.5) when the queue is empty. A word issued in cycle t reads the two
stored rows of its subband at its word address at the SRAM edge that ends
cycle t + 1, and writes its own row over the older one at the edge that ends
cycle t + 2. The two rows of a subband lie in the two SRAMs of one pair
(section 4), and every word reads both of them, so a word whose pair is
written at its read edge waits one cycle. A word that follows a writing word
of its own subband therefore issues at least two cycles after it and finds
its write completed. A drain word reads and does not write, so the drain
words of a subband may issue in consecutive cycles.

3.4 Neighbourhood sum
---------------------

The sum S of row r - 1 is formed when row r is processed, from the two
stored rows at the same word position and the new row. The vertical sum of
each column is formed first. The operands for the cases at the subband's top
and bottom edges are given below, where older is row r - 2, newer is row
r - 1 and current is row r.

===============================  ============================================
Case                             Vertical sum
===============================  ============================================
Row r >= 2                       older + newer + current
Row 1                            current + newer + current
Drain pass, two rows or more     older + newer + older
Drain pass, one row              newer + newer + newer
Row 0                            None, the row is only stored
===============================  ============================================

The horizontal part is not formed per coefficient. For one row of a codeblock
with columns c0 to c1 and vertical sums V, the sum of S over the row is
3 (V[c0] + ... + V[c1]) + V[c0 - 1] - V[c0] + V[c1 + 1] - V[c1], with
V[-1] = V[1] and V[N] = V[N - 2] at the subband's edges. The unit keeps, for
each subband, the vertical sum of the last column of its previous word and
the open segment sum. A segment closes at the first word of the next
codeblock column, which brings V[c1 + 1], or at the last word of the row.
When the last word of a row holds a single column, V[N - 2] is the kept
column of the previous word. When the last word of a row also starts a new
codeblock column (a row of 33 columns, for example), both columns close in
that word.

3.5 Drain pass
--------------

After the last row of a subband has been queued, a drain pass reads the two
stored rows once more and forms the sums of the bottom row. Its words issue
in cycles in which the word queue is empty, so the subband's last word has
issued before them. One drain pass runs at a time, the lowest subband index
first when several wait.

3.6 Pipeline
------------

The stages of a word are listed below, counted in cycles of the gated clock
from its issue.

=======  ====================================================================
Cycle    Operation
=======  ====================================================================
0        Issue, read commands to the subband's two row SRAMs
1        Row SRAM read, write command for the older row
2        Row SRAM write, read data registered
3        Operand select
4        Vertical sum of the eight columns
5        Edge terms, pair sums
6 to 9   Column total, three times the total, segment of the word
10       Segment sum accumulated, codeblock events formed
11       Events enter the event queue
=======  ====================================================================

A beat reaches the word queue nine cycles after it is on the unit's input.

4. Memories
===========

The unit uses seven SRAMs, all on its gated clock. A row SRAM word holds the
eight contrast values of one row word. Subband s keeps its rows of even
index in the first SRAM of its pair and its odd rows in the second, at word
address base + w. The map is given below.

=================  ===========  ===========  ===========  ===========  ===========  ===========
Instance           0 to 127     128 to 191   192 to 223   224 to 239   240 to 247   248 to 255
=================  ===========  ===========  ===========  ===========  ===========  ===========
``u_mask_row0``    HL1 even     HL2 even     HL3 even     HL4 even     HL5 even     LL5 even
``u_mask_row1``    HL1 odd      HL2 odd      HL3 odd      HL4 odd      HL5 odd      LL5 odd
``u_mask_row2``    LH1 even     LH2 even     LH3 even     LH4 even     LH5 even     Unused
``u_mask_row3``    LH1 odd      LH2 odd      LH3 odd      LH4 odd      LH5 odd      Unused
``u_mask_row4``    HH1 even     HH2 even     HH3 even     HH4 even     HH5 even     Unused
``u_mask_row5``    HH1 odd      HH2 odd      HH3 odd      HH4 odd      HH5 odd      Unused
=================  ===========  ===========  ===========  ===========  ===========  ===========

Each region holds the longest row of its subband at 2048 wide (1024, 512,
256, 128 and 64 values), so the rows use 1,504 of the 1,536 words. Every
base is a multiple of its region's length, so the address is formed as
base | w.

The codeblock SRAM ``u_mask_cb`` holds one accumulator per codeblock column of
every subband, at base + column. It uses 188 of its 256 words, as listed
below.

=====================  ================  ========================
Subbands               Words each        Bases
=====================  ================  ========================
HL1, LH1, HH1          32                0, 32, 64
HL2, LH2, HH2          16                96, 112, 128
HL3, LH3, HH3          8                 144, 152, 160
HL4, LH4, HH4          4                 168, 172, 176
HL5, LH5, HH5, LL5     2                 180, 182, 184, 186
=====================  ================  ========================

Every SRAM input comes from a register and every SRAM output is registered
before use.

5. Codeblock sums
=================

Each closed segment becomes an event in a sixteen-entry queue, which takes up
to two events per cycle. An event carries its subband, codeblock column and
row, its accumulator address, its number of coefficients n, a flag for the
last scale of the subband and the segment sum. An event leaves the queue in every other cycle of the
gated clock. The accumulator access of an event depends on the row of the
codeblock that it closes, as listed below.

==========================  =================================================
Row within the codeblock    Access
==========================  =================================================
First row                   Write of the segment sum, no read
Middle row                  Read, then write of the sum plus the segment
Last row                    Read, the sum goes to the scale stage
First and last row          No access, the segment goes to the scale stage
==========================  =================================================

The last row of a codeblock is its row 31 or the bottom row of the subband.
Because the first row loads the accumulator, no clear is needed after reset
or between tiles. A read takes place at the SRAM edge after the event leaves
and a write three edges later, so reads and writes fall on alternate edges.
An event that reads the word written by the event of the previous slot waits
one slot. Scales of one subband therefore leave in raster order, and the last
codeblock row of a subband leaves with its drain pass.

6. Scale
========

The scale stage forms EPS x n from n in four groups of bits, adds EPS x n to
the codeblock sum in two halves, takes the fixed-point logarithm of both
values and forms LOGW + L(EPS x n) - L(SUM + EPS x n), saturated to Q4.11,
with the weight of the event's subband. The logarithm takes three stages
(leading one, six bits below it, table). The stage takes eleven cycles from
the departure of an event to ``mask_valid``.

A scale is the last of the tile when it is the last scale of its subband and
every other subband has either finished or has no rows. ``mask_last`` marks
it.

7. Queue depths
===============

The word queue and the event queue cannot hold their sources, so each has an
assertion that fails on overflow. The depths were checked with the cycle
model ``model/mask_schedule.py``. It takes the level-1 beats at the timing of
the level-1 cycle model and the levels 2 to 5 beats at the egress push timing
of the shared engine's cycle model, with the levels 2 to 5 timing shifted by
-64 to +64 cycles against level 1 and both phases of the event slot. It runs
the issue rule, the row SRAM accesses, the drain passes and the event queue
as in the RTL. In every cycle it checks that each row SRAM is accessed at
most once, that every read finds the rows that it expects, and that no queue
overflows, and at the end that every subband has issued all its words and
sent its last scale. It exits non-zero on any failure.

The peaks below were produced by ``python3 model/mask_schedule.py`` at
heights 1 to 9, 16, 17, 64, 65, 128, 257 and 1000.

========  =====================  =====================
Width     Word queue, peak       Event queue, peak
========  =====================  =====================
64        5                      4
68        9                      7
512       4                      3
2048      4                      3
========  =====================  =====================

The largest peaks come at narrow widths with an odd ``BEATS`` and tall tiles.
There a level-2 row ends in a word of one beat right after a full word, the
three level-2 subbands and the level-5 subbands of one row pass complete
their words within a few cycles, and the level-1 rows of LH1 and HH1 add a
word every other cycle, so words arrive at up to 1.5 a cycle for about ten
cycles. A wider run over the widths 64, 68, 72, 76, 84, 100, 132, 260 and 516
at heights up to 4095 gave the same peaks of 9 and 7. Both queues hold
sixteen entries. With ``--op-depth 8`` the model reports the overflow of the
word queue at 68 wide and 257 high. The unit testbench's random timing
brings the word queue to 10 of its 16 entries at 68 x 4095 at four lanes.

8. Clock, hold and reset
========================

``u_mask`` has one clock gate, enabled by (run & (``tile_active`` | busy)) |
rst, where run and rst are the unit's registers of ``run_next`` and ``rst`` and
busy is a registered flag that is high while any stage, queue or drain pass
holds work. A held cycle is invisible to every register and SRAM of the unit.
A ``tile_start`` pulse in a cycle with run low is kept in a register of the
free clock until the next gated edge. The subband sizes are formed from
``cfg_beats`` and ``cfg_last_line`` within eight gated cycles of ``tile_start``.
Reset clears the valid flags, the queues, the drain state and the scale
count, and sets ``mask_done``. The contrast SRAMs, the accumulators, the
packing registers and the datapath registers are not cleared.

9. Verification
===============

The unit testbench drives both inputs with beats from the reference model,
with random holds of ``run_next`` and a random ``cbs_tready``, and checks every
scale of every subband, ``cbs_tlast`` and ``mask_done`` against the model. The
tiles of one run follow each other without reset, and one tile is abandoned
by a reset in the middle and followed by a checked tile. The cases are listed
below.

==================  ===========================================================
Parameter           Values
==================  ===========================================================
Width               64, 68, 512 and 2048
Height              1, 2, 3, 7, 64, 65 and 128, each with every width, and
                    4095 at 64 and 68 wide
EPSILON             1, 256 and 65535
Contrast table      Default, random (reaches the 65535 clamp) and piecewise
MAG_SHIFT           0, 2, 5, 9 and 15
Weights             Random, signed, one per subband
Subbands            Transformed tiles, and synthetic extreme coefficients
Realistic timing    Beats at the cycles of the two engines' cycle models
Random timing       Level-1 beats in the engine's order with 0 to 30 %
                    gaps, levels 2 to 5 beats in 30 to 60 % of the cycles,
                    each level drawn in proportion to its beats left and its
                    beats in the engine's order
==================  ===========================================================

The testbench runs with ``tb/unit/mask/run.sh``, which writes the cases and
the simulator's build under ``build/mask``. It prints the peak occupancy of
both queues.

10. Two lanes
=============

At ``LANES`` = 2 the unit keeps the ports, word packing, row SRAMs,
queues, codeblock sums and scale stage of four lanes, and works at half a
word a cycle. A level-1 beat, still four coefficients, waits in a
four-entry beat queue and is mapped on two contrast lanes over two cycles.
The levels 2 to 5 input has one mapper, which takes a beat in two cycles,
since that stream is at most half full. A word issues at most every second
cycle, so the stored rows are picked at the SRAM outputs and the vertical
sum of a word takes two cycles on half the adders. The unit then takes two
coefficients a cycle on average. The drain passes after a subband's last
row also run at one word every two cycles, which makes the time from a
tile's last beat to ``mask_done`` about twice that of four lanes (302
cycles against 146 at 2048 x 1 in the unit bench). In the unit bench at the
two-lane timing of the level-1 cycle model, and with the levels 2 to 5
beats at the four-lane schedule at half rate, the queues peak at 3 of 4
beats, 6 of 16 words and 4 of 16 events.
