.. ===========================================================================
.. masking.rst : masking unit and scale egress of dwtm
.. ===========================================================================

=====================
dwtm Masking Unit
=====================

1. Function
===========

The masking unit ``u_mask`` turns the three level-1 detail subbands HL1, LH1
and HH1 into one distortion scale per 32 x 32 codeblock. It takes the level-1
beats from the horizontal engine, four coefficients at a time, maps each
magnitude through the piecewise-linear contrast table, sums the contrast
values over the 3 x 3 neighbourhood within the subband, adds the sums per
codeblock and converts each codeblock sum into a scale. The scale egress
``u_egress_cbs`` packs the scales into the scale stream. The arithmetic
follows section 2 of the specification and is bit-exact with the reference
model.

The unit runs on its own gated clock. It keeps two contrast rows of every
subband in six SRAMs and the codeblock sums of one codeblock row of every
subband in a seventh.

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
``cfg_height``         in     12      Lines per tile
``cfg_epsilon``        in     16      EPSILON, 0 taken as 1
``cfg_mag_shift``      in     4       MAG_SHIFT
``cfg_logw_hl``        in     16      LOGW_HL1, signed Q4.11
``cfg_logw_lh``        in     16      LOGW_LH1, signed Q4.11
``cfg_logw_hh``        in     16      LOGW_HH1, signed Q4.11
``cfg_pwl``            in     1024    Contrast table, entry k at [32k+31:32k]
``d1_valid``           in     1       Level-1 beat valid
``d1_band``            in     2       Subband: 1 HL1, 2 LH1, 3 HH1
``d1_data``            in     64      Four coefficients, unused lanes zero
``d1_row``             in     11      Row within the subband
``d1_beat``            in     8       Beat within the row
``d1_row_last``        in     1       Last beat of the row
``mask_valid``         out    1       Scale valid, held while the clock is held
``mask_band``          out    2       Subband of the scale
``mask_cb_row``        out    7       Codeblock row
``mask_cb_col``        out    5       Codeblock column
``mask_scale``         out    16      Scale, signed Q4.11
``mask_last``          out    1       Last scale of the tile
``mask_done``          out    1       Every scale of the tile pushed
=====================  =====  ======  ==========================================

Two beats of one subband must never arrive in consecutive cycles of the gated
clock. ``mask_done`` is 1 after reset, falls at ``tile_start`` and rises at
the edge that pushes the last scale of the tile.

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
``mask_band``          in     2       Subband
``mask_cb_row``        in     7       Codeblock row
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
eight entries. ``cbs_tdata`` carries ``{2'b00, band, cb_row, cb_col, scale}``
as the interface description gives it.

3. Datapath
===========

3.1 Contrast
------------

Each of the four lanes computes the contrast value of one coefficient in five
stages. The product of the 16-bit slope and the 5-bit fraction is formed from
three partial products of two fraction bits each. The base enters the sum as
base x 32, so that the five bits below the final shift carry nothing and the
sum equals base + ((slope x f) >> 5) before the clamp to 65535. In the last
beat of a row with an odd ``BEATS``, lanes 2 and 3 lie past the row end and
their contrast is forced to zero, also in the stored rows.

3.2 Neighbourhood sum
---------------------

The sum S of row r - 1 is formed when row r arrives, from the two stored rows
at the same beat position and the new row. The vertical sum of every column is
formed first. The operands for the cases at the subband's top and bottom edges
are given below, where older is row r - 2, newer is row r - 1 and current is
row r.

===============================  ============================================
Case                             Vertical sum
===============================  ============================================
Level-1 row r >= 2               older + newer + current
Level-1 row 1                    current + newer + current
Drain pass, two rows or more     older + newer + older
Drain pass, one row              newer + newer + newer
Level-1 row 0                    None, the row is only stored
===============================  ============================================

The horizontal part is not formed per coefficient. For one row of a codeblock
with columns c0 to c1 and vertical sums V, the sum of S over the row is
3 (V[c0] + ... + V[c1]) + V[c0 - 1] - V[c0] + V[c1 + 1] - V[c1], with
V[-1] = V[1] and V[N] = V[N - 2] at the subband's edges. The unit accumulates
this per subband in a segment register. A segment closes at the first beat of
the next codeblock column, which brings V[c1 + 1], or at the last beat of the
row. When the last codeblock column of a row holds a single beat (68 and 132
samples wide, for example), both columns close in the same beat.

3.3 Drain pass
--------------

After the last row of a subband, a drain pass reads the two stored rows once
more and forms the sums of the bottom row. A drain beat takes a cycle in which
the input stage holds no level-1 beat. Drain beats of one subband may follow
each other in consecutive cycles because they only read. A drain pass starts
two cycles after the subband's last level-1 beat at the earliest, so its
reads never meet that beat's write. One drain pass runs at a time, HL1 before
LH1 before HH1 when several wait.

3.4 Pipeline
------------

The stages of a beat are listed below, counted in cycles of the gated clock
after the beat is registered at the input.

=======  ====================================================================
Cycle    Operation
=======  ====================================================================
1        Magnitude, drain beat inserted in an empty slot
2        Shift by ``MAG_SHIFT`` and clamp to 1023
3        Segment select in the contrast table
4 to 6   Partial products, partial sums, contrast and clamp
6        Read command to the two row SRAMs of the subband
7        Row SRAM read, write command for the older row
8        Row SRAM write, read data registered
9 to 11  Operand select and vertical sum
12 to 15 Pair sums, edge terms, three times the column total
16       Segment sum accumulated, codeblock events formed
17       Events enter the event queue
=======  ====================================================================

4. Memories
===========

The unit uses seven SRAMs, all on its gated clock. Their use is given below.

===============  ==============  ==============================================
Instance         Macro           Content
===============  ==============  ==============================================
``u_mask_row0``  sram_256x64     HL1 rows of even index
``u_mask_row1``  sram_256x64     HL1 rows of odd index
``u_mask_row2``  sram_256x64     LH1 rows of even index
``u_mask_row3``  sram_256x64     LH1 rows of odd index
``u_mask_row4``  sram_256x64     HH1 rows of even index
``u_mask_row5``  sram_256x64     HH1 rows of odd index
``u_mask_cb``    sram_256x32     Codeblock sums, word {band - 1, column}
===============  ==============  ==============================================

A row SRAM word holds the four 16-bit contrast values of one beat, and the
beat index is the address, so one SRAM holds a row of up to 1024 values. A
level-1 beat of row r reads both SRAMs of its subband and writes row r over
row r - 2 in the next cycle. Because two beats of one subband are at least two
cycles apart, no SRAM sees two accesses in one cycle. The codeblock SRAM uses
96 of its 256 words. Every SRAM input comes from a register and every SRAM
output is registered before use.

5. Codeblock sums
=================

Each closed segment becomes an event in an eight-entry queue, which takes up
to two events per cycle. An event leaves the queue in every other cycle of
the gated clock. The accumulator access of an event depends on the row of the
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
codeblock row of a subband leaves with the drain pass at the bottom of the
tile.

6. Scale
========

The scale stage computes EPS x n from EPS x 32 or EPS x the width of the last
codeblock column, both formed once per tile, and the codeblock height. It
then adds EPS x n to the codeblock sum in two halves, takes the fixed-point
logarithm of both values and forms LOGW + L(EPS x n) - L(SUM + EPS x n),
saturated to Q4.11. The logarithm takes three stages (leading one, six bits
below it, table). The stage takes eleven cycles from the departure of an
event to ``mask_valid``.

A scale is the last of the tile when it is the last scale of its subband and
every other subband has either finished or has no rows. ``mask_last`` marks
it.

7. Clock, hold and reset
========================

``u_mask`` has one clock gate, enabled by (run & (``tile_active`` | busy)) |
rst, where run and rst are the unit's registers of ``run_next`` and ``rst`` and
busy is a registered flag that is high while any stage, the queue or a drain
pass holds work. A held cycle is invisible to every register and SRAM of the
unit. A ``tile_start`` pulse in a cycle with run low is kept in a register of
the free clock until the next gated edge. Reset clears the valid flags, the
queue, the drain state and the scale count, and sets ``mask_done``. The
contrast SRAMs, the accumulators and the datapath registers are not cleared.

8. Verification
===============

The unit testbench feeds level-1 beats taken from the reference model, with
random gaps, random holds of ``run_next`` and a random ``cbs_tready``, and
checks every scale, ``cbs_tlast`` and ``mask_done`` against the model. The
tiles of one run follow each other without reset, and one tile is abandoned
by a reset in the middle and followed by a checked tile. The cases are listed
below.

==================  ===========================================================
Parameter           Values
==================  ===========================================================
Width               64, 68, 512 and 2048
Height              1, 2, 3, 7, 64, 65 and 128, each with every width
EPSILON             1, 256 and 65535
Contrast table      Default, random (reaches the 65535 clamp) and piecewise
MAG_SHIFT           0, 2, 5, 9 and 15
Weights             Random, non-zero, signed
Subbands            Transformed tiles, and synthetic extreme coefficients
Beat spacing        Back to back, 5 % and 30 % gaps
==================  ===========================================================

The testbench runs with ``tb/unit/mask/run.sh``, which writes the cases and
the simulator's build under ``build/mask``.
