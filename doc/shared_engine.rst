.. ===========================================================================
.. shared_engine.rst : levels 2 to 5 engine, schedule and memory map
.. ===========================================================================

=============================
dwtm Levels 2 to 5 Engine
=============================

1. Design
=========

One engine runs levels 2 to 5 of the tile at two samples a cycle. It takes LL1
from the level-1 horizontal engine and returns the HL, LH and HH subbands of
levels 2 to 5 and LL5 on the levels 2 to 5 stream (dwtm Interface, section 6).
It consists of four instances.

=================  ==============  =============================================
Instance           Module          Content
=================  ==============  =============================================
``u_lx_sched``     ``lx_sched``    LL1 row routing, pass sequence of every
                                   level, job selection, row buffer slots,
                                   ``lx_done``
``u_lx_vert``      ``lx_vert``     LL1 queue, lane 2, main vertical lane, the
                                   five SRAMs, row buffer writer
``u_lx_horz``      ``lx_horz``     Two one-sample row pipes, subband packing,
                                   beat merge
``u_egress_lx``    ``egress_lx``   Output FIFO (``stream_fifo``, 8 beats)
=================  ==============  =============================================

Each level filters its columns first and its rows second. A column is
processed in passes, one pass for each input row and two flush passes at the
bottom edge. Between passes a column keeps four 16-bit fields in 64 bits,
``{U, T, Q, A}``, where ``A`` is the last even sample (after an even row) or
the partial ``P`` (after an odd row). Two columns share one 128-bit word.

Two vertical lanes do the passes. Lane 2 has four alpha half-step units and
takes the level-2 rows that only load or update ``A``, two columns a cycle,
straight from LL1. The main lane takes all other passes of every level, one
column a cycle, and feeds the low and the high row of the pass to the two row
pipes. A pass on the main lane is a job. Jobs run back to back, and a row
pipe takes the next row in the cycle after the last sample of the previous
one, so the pipes are shared between levels row by row.

2. Normal operation
===================

2.1 LL1 input
-------------

An LL1 row arrives as ``BEATS`` pairs, normally in consecutive cycles, one row
every two input lines. Its route is set by its index r among the ceil(H/2) rows.

=========================  ==========  =========================================
LL1 row                    Route       Handling
=========================  ==========  =========================================
r = 0, more than one row   Lane 2      Load pass (``A`` and ``Q`` take x)
r odd, not the last        Lane 2      P pass, ``A`` takes P = h(x, A, alpha)
r odd, the last            Lane 2      P+d1 pass, ``A`` takes h(P, A, alpha)
r even, r >= 2             Queue       Main-lane pass, column 0 issued five
                                       cycles after pair 0
The only row (H <= 2)      Queue       Main-lane copy pass
=========================  ==========  =========================================

A queued row is written four pairs to a word into the LL1 queue in line 3 and
read by its main-lane pass at one value a cycle, so the pass spans two input
lines. With pair 0 in cycle T and no gaps, queue word k is written in cycle
T + 4k + 5 and read in cycle T + 8k + 6. A word is written in the cycle after
its last pair. It waits in a two-entry queue when the pass reads line 3 in
that cycle, which happens only for a partial last word or when LL1 has gaps.
The queue holds at most W/4 values, 64 words at 2048 wide.

LL1 may have gaps inside a row, because the level-1 engine passes gaps in the
input on to LL1. A queued pass that reaches a queue word not yet written
pauses for two cycles and tries again, and the scheduler holds its counters
while the pass pauses. After a pause of two cycles the reads of lines 0 and 1
fall in the cycles that the write-backs still in flight leave free. A pause
of one cycle would put a line 0 read on a line 0 write. The pass then ends at
most one cycle later than the gaps of its row delay the next row (section 5),
and the lane-2 delay below covers that cycle. Pauses of four cycles can
overshoot by three cycles, and the next lane-2 row then meets the last
write-backs of the pass in the cycle model.

Lane 2 reads each pair through a delay of 12 pairs. Pair p is read in cycle
T + p + 14 and written back in cycle T + p + 19. A write that meets a lane-2
read of the same SRAM, which only happens with gaps, waits one cycle. Lane 2
uses lines 0 and 1 in every cycle of its row, so the delay must cover the
write-back of the last words of the queued row before it. The main-lane write
of a word comes nine cycles after its read, which puts the last write of a
queued row 13 cycles after pair 0 of the next row, or 14 after a pause that
overshoots the gaps by one cycle. A delay of eight or eleven pairs therefore
fails in the cycle model (section 6), and 12 is the shortest that passes. At
the other end the row after next starts 4 x ``BEATS`` cycles after the queued
row, which leaves lane 2 a margin of ``BEATS`` - 12 cycles.

2.2 Column passes
-----------------

Every pass of the main lane goes through the same eight stages and selects
its operands by kind. Stage 0 only selects the operands of stage 1, and each
of stages 1 to 6 is a bare half-step. A kind that bypasses a half-step gives
it a zero tap, because h(a, 0, k) = a exactly, and every tap that depends on
the kind is prepared in a register of the stage before. The names follow the
lifting steps of the dwtm specification (d1, s1, d2, s2). A pass at vertical
row 2m produces low row m - 2 and high row m - 2. At m = 1 (top edge) s1
takes a second beta half-step with the mirrored d1, and at m = 2 s2 takes a
second delta half-step with the mirrored d2.

=============  =====================  ==================================  ===========
Kind           When                   New state                           Output
=============  =====================  ==================================  ===========
load           Row 0                  A = Q = x                           none
P              Odd row, not last      A = P                               none
P+d1           Last row, odd          A = d1                              none
even           Even row, not last     x, h(x, d1), T', U'                 m >= 2
even-last      Last row, even         x, s1 of the last row, T', U'       m >= 2
copy           Only row               none                                low = x
Fa             After P+d1             Q = s1, T', U'                      m >= 2
Fb             After Fa               none                                low, high
F1             After even-last        T = d2, U'                          low, high
F2             After F1               none                                low
=============  =====================  ==================================  ===========

The stages and their half-steps are listed below.

=======  ===============================================  ==========================
Stage    Half-steps                                       Bypass by zero operands
=======  ===============================================  ==========================
0        none, operand selection
1        d1 = h(A, x), or P = h(x, A) in P and P+d1       d1 = h(A, 0) in Fa,
                                                          d1 = 0 in Fb, F1 and F2
2        h(Q, d1), h(x, d1), d1 = h(P, A) in P+d1         h(Q, 0) = Q in Fb and F1
3        s1 = h(h(Q, d1), d1), h(h(x, d1), d1)            Tap zero below the top
                                                          edge
4        d2 = h(T, s1), T' = h(d1, s1)                    Q taken as 0 in F2, so
                                                          d2 = h(T, 0)
5        h(U, d2), U' = h(s1, d2)
6        second delta half-step of the top edge           Tap zero below the top
                                                          edge
7        scaling by 1/K and K                             copy keeps x
=======  ===============================================  ==========================

Every half-step computes its two overflow flags as the signs of two sums of
their own, with the bounds folded into the rounding constant, so that the
clamp to 16 bits is decided in parallel with the final addition. The result
is the same as sat16. Results that feed two multipliers (d1 after stage 1,
s1 after stage 3 and d2 after stage 4) are held in two registers.

Lane 2 works in the same way. Its first alpha half-step takes a zero tap in
a load row, and its second one a zero tap except in the last odd row, so that
the new ``A`` is always the result of the second half-step. The tap of the
first one is taken from the SRAM read data into a register of its own, in
the cycle that loads the read registers, so no selection precedes its
multiply.

2.3 Memory map
--------------

Every SRAM is single-port and is clocked by the engine's gated clock. Its
inputs and its read data are registered.

================  ==========  ==============  ==========================================
Instance          Macro       Words           Content
================  ==========  ==============  ==========================================
``u_lx_line0``    256x128     0 to 255        Level-2 columns 4j and 4j+1 in word j
``u_lx_line1``    256x128     0 to 255        Level-2 columns 4j+2 and 4j+3 in word j
``u_lx_line2``    256x128     0 to 255        Level-3 columns 2j and 2j+1 in word j
``u_lx_line3``    256x128     0 to 127        Level-4 columns 2j and 2j+1 in word j
``u_lx_line3``    256x128     128 to 191      Level-5 columns 2j and 2j+1 in word 128+j
``u_lx_line3``    256x128     192 to 255      LL1 queue, eight values a word
``u_lx_llbuf``    256x32      k x S to        LL row buffer slot k, two values a word
                              (k+1) x S - 1
================  ==========  ==============  ==========================================

S is ceil(``BEATS``/2) words, the size of one LL2 row. The number of slots is
4 up to 128 beats, 3 up to 170, 2 up to 256 and 1 above. A slot holds one LL
row. A job that reads a row and produces a low row writes its LL output into
the same slot behind its own read pointer, so an LL2 row becomes an LL3 row
and then an LL4 row in place. A job that produces a row without reading one
(a queued level-2 row or a flush pass) takes a free slot.

In a word, the even column is in bits 63 to 0 and the odd column in bits 127
to 64. A column holds ``A`` in bits 15 to 0, ``Q`` in 31 to 16, ``T`` in 47 to
32 and ``U`` in 63 to 48.

2.4 Phases
----------

Jobs of levels 3 to 5 and the level-2 flushes start in phase 0 of the
engine's own phase bit. Their reads of the row buffer and of lines 2 and 3
then fall in phase 1, and their write-backs, nine cycles after a read, in
phase 0. The row buffer writer issues only in phase 1, so its writes fall in
phase 0. Queued level-2 passes may start in either phase. They read and
write each of lines 0 and 1 once every four cycles at fixed offsets, and use
the row buffer only through its writer.

2.5 Job selection
-----------------

The scheduler keeps one candidate pass per level and starts at most one job a
cycle. A queued level-2 row always starts its pass five cycles after its pair
0, and no other job may start from that pair until then. Otherwise a
candidate starts when the conditions below hold, with level 5 first, then 4,
3, and the level-2 flushes last.

=================================  =============================================
Condition                          Rule
=================================  =============================================
Main lane                          The previous job has issued its last column
Phase                              The job starts in phase 0
Same level                         max(n, 10) cycles after the level's previous
                                   job (n its columns), n + 10 at level 2 and
                                   22 after the last pair of a lane-2 row
Input row, level 3                 The LL2 row is complete
Input row, levels 4 and 5          The row is complete, or is being written and
                                   holds at least min(W, ceil(W/2) + 4) values
Output slot                        A free slot for a producing job without input
Hold, levels 3 and 2 flushes       n <= hold + 4
Hold, levels 4 and 5               n + 5 <= hold
=================================  =============================================

W is the job's row width and n its number of columns, W rounded up to even.
The hold is loaded with 4 x ``BEATS`` - 1 at pair 0 of every even LL1 row that
has a queued row two rows later, and counts down to 0. It keeps the main lane
free for that row's pass, and keeps levels 4 and 5 out of line 3 when the LL1
queue starts to fill. Pair 0 of the odd row between loads it again with
2 x ``BEATS`` - 1. Gaps in the even row delay the odd row and stretch the
queued pass, so without the second load the hold would run out while the
pass still occupies the main lane. Levels 3 to 5 would then fall behind until
a queued LL1 row finds no free slot.

A level-4 or level-5 job may start on a row that is still being written. It
reads one value a cycle against a writer that adds one value every two cycles
and never pauses, so it never overtakes the writer. Level 3 waits for whole
LL2 rows, because a queued level-2 pass may pause.

2.6 Latencies
-------------

The figures below are counted from the cycle that issues column c of a job.
The cycle model uses the same figures.

====================================  ========
Event                                 Cycle
====================================  ========
State, queue and row buffer read      c + 1
State write of the word of column c   c + 9, c odd
Samples at the row pipes              c + 11
Low-row coefficient c out             c + 24
High-row coefficient c at packing     c + 26
====================================  ========

2.7 Output
----------

Each row pipe lifts one sample a cycle with the whole-sample mirror at both
ends of the row. A lifting step takes three cycles, each a bare half-step.
The lower half-step is taken as the sample arrives, with the left
neighbour kept from the sample before, and the upper one when the right
neighbour arrives. The third one takes the right neighbour a second time for
the first sample of a row and the left neighbour a second time for the last
one. Samples that are not lifted by a step get zero taps. The low pipe gives
LL (to the row buffer, or LL5 to the stream) and HL, the high pipe LH and
HH. Each subband has its own packer, which joins two coefficients into a
beat, or ends a row of odd length with one. The high pipe reaches its
packers two cycles after the low pipe, which spreads the level-5 beats over
alternate cycles. A merge queue of eight beats takes up to two beats a cycle
and gives one a cycle to ``u_egress_lx``.

A low ``lx_tready`` fills the egress FIFO. Its ``lx_space`` then stops
``run_next`` for the whole block, and the engine, its SRAMs and the LL1
source all hold until the FIFO drains. ``lx_done`` is set when every job has
been issued and the vertical lane, the row pipes, the packers and the merge
queue have been empty for four cycles, which is after the last beat has been
pushed into the FIFO.

3. Edge cases
=============

A level whose input has one row runs a copy pass, which passes the row to the
low band unchanged and produces no high row. Its rows are still transformed
horizontally. Heights and widths that are odd at a deeper level use the same
mirror as at level 1. An odd width issues one more column, which completes
the last word of the column state and produces no output.

At the bottom edge the last row completes up to four output rows. They come
from the last row pass and two flush passes, which read the column state back
and run as jobs of their own after the last input row.

4. Interface of the units
=========================

The units connect to each other and to the block as listed below. Every
unit except ``u_egress_lx`` has its own clock gate, enabled by
(run & (``tile_active`` | ``lx_busy``)) | reset, where run is the unit's own
register of ``run_next``, so the three gated units advance in exactly the
same cycles.

4.1 Block connections
---------------------

The connections to the rest of the block are listed below.

==========================  ========  ==============================================
Signal                      Width     Connection
==========================  ========  ==============================================
``clk``                     1         All four units
``rst``                     1         All four units
``scan_en``                 1         ``u_lx_sched``, ``u_lx_vert``, ``u_lx_horz``
``run_next``                1         All four units
``port_clear``              1         ``u_egress_lx``
``tile_start``              1         ``u_lx_sched``
``tile_active``             1         ``u_lx_sched``, ``u_lx_vert``, ``u_lx_horz``
``cfg_beats``               10        ``u_lx_sched``, ``u_lx_vert``
``cfg_height``              12        ``u_lx_sched``
``ll1_valid``               1         From ``u_l1_horz`` to ``u_lx_sched`` and
                                      ``u_lx_vert``
``ll1_row_last``            1         From ``u_l1_horz`` to ``u_lx_sched`` and
                                      ``u_lx_vert``
``ll1_data``                32        From ``u_l1_horz`` to ``u_lx_vert``
``lx_done``                 1         From ``u_lx_sched``
``lx_tdata``                32        Port, from ``u_egress_lx``
``lx_tuser``                16        Port, from ``u_egress_lx``
``lx_tlast``                1         Port, from ``u_egress_lx``
``lx_tvalid``               1         Port, from ``u_egress_lx``
``lx_tready``               1         Port, to ``u_egress_lx``
``lx_space``                1         From ``u_egress_lx`` to ``run_next``
``lx_empty``                1         From ``u_egress_lx``
==========================  ========  ==============================================

4.2 Internal connections
------------------------

The connections between the units are listed below. Every one of them comes
from a register except ``ll1_route``, ``lx_pause`` and the ``ll_*`` signals,
which are decoded from registers.

==========================  ========  =====================  =====================
Signal                      Width     From                   To
==========================  ========  =====================  =====================
``lx_busy``                 1         ``u_lx_sched``         ``u_lx_vert``,
                                                             ``u_lx_horz``
``lx_phase``                1         ``u_lx_sched``         ``u_lx_vert``
``ll1_route``               2         ``u_lx_sched``         ``u_lx_vert``
``job_start``               1         ``u_lx_sched``         ``u_lx_vert``
``job_level``               2         ``u_lx_sched``         ``u_lx_vert``
``job_kind``                4         ``u_lx_sched``         ``u_lx_vert``
``job_top2``, ``job_top4``  1 each    ``u_lx_sched``         ``u_lx_vert``
``job_out_low``             1         ``u_lx_sched``         ``u_lx_vert``
``job_out_high``            1         ``u_lx_sched``         ``u_lx_vert``
``job_row``                 3         ``u_lx_sched``         ``u_lx_vert``
``job_width``               11        ``u_lx_sched``         ``u_lx_vert``
``job_read_slot``           2         ``u_lx_sched``         ``u_lx_vert``
``job_write_slot``          2         ``u_lx_sched``         ``u_lx_vert``
``ll_written``              1         ``u_lx_vert``          ``u_lx_sched``
``ll_written_level``        2         ``u_lx_vert``          ``u_lx_sched``
``ll_written_first``        1         ``u_lx_vert``          ``u_lx_sched``
``ll_written_last``         1         ``u_lx_vert``          ``u_lx_sched``
``ll_written_pair``         1         ``u_lx_vert``          ``u_lx_sched``
``lx_pause``                1         ``u_lx_vert``          ``u_lx_sched``
``vert_idle``               1         ``u_lx_vert``          ``u_lx_sched``
``v_low_valid``             1         ``u_lx_vert``          ``u_lx_horz``
``v_high_valid``            1         ``u_lx_vert``          ``u_lx_horz``
``v_low``, ``v_high``       16 each   ``u_lx_vert``          ``u_lx_horz``
``v_first``, ``v_last``     1 each    ``u_lx_vert``          ``u_lx_horz``
``v_odd``                   1         ``u_lx_vert``          ``u_lx_horz``
``v_index``                 9         ``u_lx_vert``          ``u_lx_horz``
``v_band_last``             1         ``u_lx_vert``          ``u_lx_horz``
``v_level``                 2         ``u_lx_vert``          ``u_lx_horz``
``v_row``                   3         ``u_lx_vert``          ``u_lx_horz``
``v_slot``                  2         ``u_lx_vert``          ``u_lx_horz``
``ll_valid``                1         ``u_lx_horz``          ``u_lx_vert``
``ll_value``                16        ``u_lx_horz``          ``u_lx_vert``
``ll_index``                9         ``u_lx_horz``          ``u_lx_vert``
``ll_last``                 1         ``u_lx_horz``          ``u_lx_vert``
``ll_level``, ``ll_slot``   2 each    ``u_lx_horz``          ``u_lx_vert``
``horz_idle``               1         ``u_lx_horz``          ``u_lx_sched``
``beat_valid``              1         ``u_lx_horz``          ``u_egress_lx``
``beat_data``               32        ``u_lx_horz``          ``u_egress_lx``
``beat_user``               16        ``u_lx_horz``          ``u_egress_lx``
``beat_last``               1         ``u_lx_horz``          ``u_egress_lx``
==========================  ========  =====================  =====================

The codes of ``job_kind`` are 0 load, 1 P, 2 P+d1, 3 even, 4 even-last,
5 copy, 6 Fa, 7 Fb, 8 F1 and 9 F2. ``job_level`` and ``v_level`` hold the
level minus 2. The codes of ``ll1_route`` are 0 queue, 1 load, 2 P and
3 P+d1. ``u_egress_lx`` pushes ``beat_*`` in every cycle in which
``beat_valid`` and its own run register are high.

5. Requirements on the LL1 source
=================================

The schedule holds for the LL1 timing below, which the level-1 engine must
keep. The cycles are those of the gated clock, so a block stall is invisible.

=========================================  ======================================
Item                                       Requirement
=========================================  ======================================
Pairs of a row                             In order, gaps allowed
Start of consecutive LL1 rows              At least 2 x ``BEATS`` cycles apart,
                                           drain rows included
Start of the row after a row with gaps     At least ``BEATS`` + 1 cycles after
                                           the last pair of that row,
                                           ``BEATS`` + 2 for an odd ``BEATS``
=========================================  ======================================

The level-1 engine meets all three. An odd input line lies between two LL1
rows, and so does the forced empty slot after each line when ``BEATS`` is
odd. Its drain passes alternate low and high rows. Line-end idle cycles only
delay rows and are always safe. The third rule is needed because the
queued pass of a row with gaps pauses, and the lane-2 row after it must not
start before the pass has written back its last words. A queued row that
comes early meets a busy main lane, and an assertion in ``u_lx_sched``
reports it.

6. Cycle model figures
======================

The cycle model ``model/lx_schedule.py`` runs the schedule above with the
RTL's latencies and memory map. It takes the LL1 rows at the strictest timing
of section 5, with no line-end idle and drain rows 2 x ``BEATS`` cycles
apart. In every cycle it checks that each SRAM is accessed at most once, that
every read finds the word that it expects (column state of the previous pass
of its level, queue word of its row, LL row value), that every queued row
finds the main lane free and a free slot, and that every subband gets its
number of beats. It also checks the arithmetic of the column passes and of
the row pipe against the reference model on 300 random columns and rows. It
exits non-zero on any failure.

With ``--gaps`` the model stretches every LL1 row by random gaps instead. A
pair comes one cycle later with the given probability, repeated, and one pair
in a hundred comes up to 40 cycles later. Each row starts at the closest
spacing of section 5 after the row before, with a random idle of 1 to 16
cycles in half of the rows. The queued passes pause as in the RTL, and the
checks are the same.

The figures below were produced by ``python3 model/lx_schedule.py`` for
heights 1 to 17 and 128. Drain is the number of cycles from the last LL1 pair
to the last beat pushed into the egress FIFO, as the largest over the heights
and at height 128. The occupancy peaks are with ``lx_tready`` high.

========  =====  ===========  ===========  ===========  ==========
Width     Slots  Drain, max   Drain, 128   Merge peak   FIFO peak
========  =====  ===========  ===========  ===========  ==========
64        4      330          330          1            1
68        4      353          353          3            1
128       4      526          478          1            1
512       4      1798         1580         1            1
1024      2      3526         3078         1            1
2044      1      7019         6125         2            1
2048      1      7024         6128         1            1
========  =====  ===========  ===========  ===========  ==========

``python3 model/lx_schedule.py --sweep --heights 6 9 40 65`` runs every width
from 64 to 2048 in steps of 4. All 1,988 tiles pass, and the merge queue peaks
at 5 of its 8 beats. The model fails as it should on broken schedules:
``--pair-delay 8`` reports two accesses to line 1 in one cycle in 80 of the
126 tiles, and ``--no-hold`` reports a busy main lane for LL1 row 6 at 64 wide
from height 13.

With ``--gaps 5 20 40`` at widths 64, 68, 128, 512 and 2048 and heights 1 to
17, 128 and 1900, the model runs four random stretchings of every tile at
each gap percentage, and all 1,140 tiles pass. The gapped runs below, at
widths 64, 68 and 128 and heights 128 and 1900 with ``--runs 3``, show that
the rules of section 2 are needed.

=====================  ============  ===================================
Option                 Failed tiles  First failure reported
=====================  ============  ===================================
None                   0 of 54
``--pause 4``          28 of 54      Two accesses to line 0 or line 1
``--pair-delay 11``    26 of 54      Two accesses to line 0 or line 1
``--no-reload``        46 of 54      No free slot for a queued LL1 row
=====================  ============  ===================================

7. Verification
===============

The unit testbench ``tb/unit/lx/run.sh`` builds the four units with the
simulator (Verilator, ``--binary --timing``) and the SRAM and clock gate
models of ``tb/models``. It takes the LL1 rows and the expected beats of each
case from the reference model, feeds the rows with the level-1 timing, and
checks every beat bit-exactly against its subband's expected stream, with
``tlast`` and ``tuser``. The run stalls at random (standing for the other
FIFOs), and ``lx_tready`` is random with occasional low periods of 50 to 400
cycles. A third of the cases add up to 16 idle cycles at random between LL1
rows, and a quarter put gaps of 1 to 6 cycles before one pair in ten inside
the rows. Assertions check the single-port use of every SRAM, the LL1 queue
writer, the lane-2 write deferral, the row buffer writer and the merge queue.

The cases cover widths 64, 68, 128, 512 and 2048 at heights 1 to 9, 17 and 32,
and 1024 x 9, 2044 x 5, 2044 x 17, 256 x 33 and 68 x 40. Six more cases,
68 x 1900 and 64 x 600 at 5, 20 and 40 percent, take their LL1 timing from
the gapped rows of the cycle model (section 6), 66 cases in all. They run
once with a reset before every tile and once back to back after a single
reset, so that each tile follows one of another width and height. A last
step runs seven cases at the strict timing and compares the start cycle and
kind of every main-lane job with the cycle model, which must agree exactly.

8. Memory plans for fifteen macros
==================================

The requirements allow 15 macros, and this engine uses five: the four line
SRAMs and ``u_lx_llbuf``. This section works out whether the LL1 queue and
the LL row buffer can share the four line SRAMs with the column state. It
was written before any change to the RTL. No plan below has been built, so
the engine keeps ``u_lx_llbuf`` and the block keeps 16 macros.

8.1 Budget
----------

A column of level L holds four 16-bit fields, and level L has
ceil(W / 2^(L-1)) columns at tile width W. A level with an odd number of
columns issues one more, which fills its last word. The four line SRAMs hold
8,192 values. The space that the column state leaves is given below in
16-bit values.

========  ======================  ===========  ===========
Width     Column state (values)   Free         Free words
========  ======================  ===========  ===========
64        240                     7,952        994
512       1,920                   6,272        784
1024      3,840                   4,352        544
1984      7,440                   752          94
2044      7,672                   520          65
2048      7,680                   512          64
========  ======================  ===========  ===========

At 2048 wide the free space is the 64 words of ``u_lx_line3`` that hold the
LL1 queue, and the queue fills them on its own at the end of every even LL1
row (section 2.1). The masking unit's macros have 4,224 bits to spare (68
words of ``u_mask_cb`` and 32 words of the contrast rows). They are not
counted, because requirement 3 gives those macros their roles and their port
load was not worked out.

8.2 Occupancy of the present schedule
-------------------------------------

``python3 model/lx_schedule.py --occupancy`` counts, in every cycle, the LL1
values written to the queue and not yet read and the LL values written to
the row buffer and not yet read, and reports the peak of their sum against
the free space. A value counts from its write through its read. Values in
the engine's pipeline registers are not counted. The figures below are at
the strict LL1 timing of section 5.

========  ======  ===========  ===============  =========  ==========  =======
Width     Height  Queue peak   Row buffer peak  Peak sum   Free space  Result
========  ======  ===========  ===============  =========  ==========  =======
64        128     16           28               40         7,952       Fits
512       128     128          244              244        6,272       Fits
1024      128     256          500              500        4,352       Fits
1984      128     496          496              732        752         Fits
1988      128     498          497              734        720         Over
2044      128     512          511              754        520         Over
2048      17      512          512              756        512         Over
2048      128     512          512              756        512         Over
========  ======  ===========  ===============  =========  ==========  =======

A sweep at height 17 in steps of 4 fits up to 1984 wide and is over at every
width from 1988 to 2048. At 2048 wide the sum passes 512 354 cycles after
pair 0 of every even LL1 row from row 4 on, with 352 queue values and 162
values of the row's own LL2 output. It peaks at 756 (512 + 244) 518 cycles
after pair 0 and stays over for 642 cycles. Row 2 stays within the space,
because its pass is at the top edge and writes no LL2. With random gaps in
LL1 (5, 20 and 40%) the peaks are lower, and 2048 wide is still over. The
counts are of values only. Whether the row buffer could share ports with the
column state at 1984 wide was not checked, and it cannot where a level-4 job
uses line 3 in every cycle while its input row would have to lie there.

8.3 Bound for schedules of the present form
-------------------------------------------

In the present schedule the pass of an even row emits both of its output
rows. During the arrival of an even LL1 row, 2 x ``BEATS`` values come in
within ``BEATS`` cycles. A value leaves storage in one of two ways. A pass
that only updates column state (load or P) absorbs it at no cost on the
stream. A pass that produces output rows takes one column, emits 1.5 detail
coefficients on the levels 2 to 5 stream (HL, LH and HH of its pair) and
leaves 0.5 LL values for the next level. At level 5 the LL value leaves on
the stream as well, so a column there costs 2 coefficients and frees one
value. From LL1 row 12 on, every second level-2 pass produces an even LL2
row of index 4 or more, whose level-3 pass has output rows.

The stream carries 2 coefficients a cycle, and the registers between the
engine and the port hold a few dozen more (E, taken as 64). The values
retired by the end of the row are then at most (2 x ``BEATS`` + E) / k,
where k is the stream cost of one LL1 value with its share of the deeper
levels, taken in the best ratio along the chain. When the LL3 row that the
level-3 pass produces is odd, level 4 absorbs it at no cost, k is 2.25 and
at least 540.4 values stay held at 2048 wide. When the LL3 and LL4 rows are
even as well, k is 2.875 and 645.6 values stay held. Both are above the 512
values of free space, but the held values include those in pipeline
registers (about 23 columns in the main lane and 24 values in lane 2's
delay line), so an excess of a few dozen values decides nothing.
``python3 model/lx_memory_bound.py`` computes the bound at every width for
three kinds of plan, with the worst of these cases deciding the fit.

======================================  ================  =================  ===============
Plan                                    Held at 2048      Largest width      Largest width,
                                        (values)          that fits          13-bit values
======================================  ================  =================  ===============
Level-2 pass at one column a cycle,     768               1984               2016
LL2 row kept whole (present schedule)
Level-2 pass at one column a cycle,     651.6             2012               2040
levels 3 to 5 take each LL row at once
on engines of their own
Any engines, limited by the stream      645.6             2012               2040
======================================  ================  =================  ===============

The bound does not hold for a schedule in which an even row emits only part
of its output, which section 8.4 uses.

8.4 Plans worked through
------------------------

Five plans were worked through. They are given below.

=====  ==========================================  =========================================================
Plan   Content                                     Result
=====  ==========================================  =========================================================
A      Present schedule, row buffer moved into     Over from 1988 wide: 756 values against 512 at 2048
       the free words of the four line SRAMs       wide, from 354 cycles after pair 0 of an even LL1 row
B      Levels 3 to 5 take each LL row while it is  Odd LL rows go to lane 2 as load or P passes at no cost,
       produced: odd rows on lane 2, even rows on  but even LL2 rows with output need a second main lane,
       a second main lane with two more row pipes  two more row pipes and stream time. The stream then
                                                   carries 2.25 coefficients a cycle in the first half of
                                                   the level-2 pass, and the bound leaves 651.6 values held
                                                   at 2048 wide, 140 over
C      Plan B with every queued and buffered       8,471 bits held against 8,192 at 2048 wide, with an
       value packed to 13 bits (LL1's width)       optimistic 13 bits for LL2 to LL4. The excess is within
                                                   what the pipeline registers hold, so the bound does not
                                                   decide this plan. Plan A's measured peak in 13-bit
                                                   values is 9,828 bits
D      Column fields of levels 2 and 3 packed to   15,360 bits free at 2048 wide against about 10,100 for
       their bounds (A, Q, T, U in 15, 14, 15 and  plan A's peak of 512 LL1 and 244 LL2 values in 13 and
       14 bits at level 2, one bit more each at    14 bits, 96% of the words used. The field bounds of
       level 3), with 13- and 14-bit queue and     levels 2 and 3 are scaled from level 1 and not proved,
       row buffer values                           the macros have no write mask, so a 58-bit column
                                                   crosses word edges, and lane 2 would need 232 of the 256
                                                   bits a cycle that lines 0 and 1 give
E      Split-step schedule: an even pass keeps     Fits with every SRAM single-port in the cycle model of
       {x, d1, s1, d2} in the column's fields and  section 8.5: 512 of 512 values at 2048 wide, at heights
       emits only its low row, and the next pass   1 to 17, 128, 1,900 and 4,095, and at every width from
       of the column completes Q, T and U and      64 to 2048. The split is bit-exact against the
       emits the high row. Even LL1 rows go to a   reference model. Costs: lane 2 grows from four alpha
       widened lane 2 at two columns a cycle with  units to the whole even pass at two columns a cycle
       a two-sample low-row pipe and no queue,     (about ten to twelve more half-step units) and a
       odd LL1 rows to the queue and the main      two-sample row pipe, whose trial synthesis is in
       lane, levels 3 to 5 to the main lane        section 8.6
       between them
=====  ==========================================  =========================================================

Plan E moves a third of the level-2 detail coefficients from the even row
to the odd row, so an even LL1 row costs 0.5 coefficients a column and can
be taken as it arrives. The odd row is queued instead, while no LL row is
held, and the queue's peak of 512 values is the same as today's. Its margin
at 2048 wide is zero, as the present queue's is.

8.5 Split-step schedule
-----------------------

Plan E is the plan for 15 macros. It changes the engine as listed below and
keeps the ports, the stream formats and every other unit.

* Split step at every level. An even pass keeps {x, d1, s1, d2} in the
  column's four fields and emits its low row. The next pass of the column,
  a P or P+d1 pass or a flush, first forms Q = h(x, d1), T = h(d1, s1) and
  U = h(s1, d2) (U = s1 at the top edge, and Q = h(h(x, d1), d1) after an
  even-last pass), emits the high row that the even pass kept, and then
  does its own kind. F1 also hands its high row to F2, so that no pass
  emits more than one row to each row pipe.
* Level 2. Every even LL1 row (load, even, even-last, copy) goes to lane 2,
  widened to the whole even pass at two columns a cycle, with its low row
  into a two-sample row pipe. Lane 2 reads each pair through the present
  12-pair delay. Every odd LL1 row goes to the LL1 queue and the main lane,
  which completes the split state, forms P and sends the high row to the
  one-sample high pipe.
* Levels 3 to 5 and the level-2 flushes run on the main lane between the
  queued passes, in phase 0, with level 5 first, then 4, 3 and the flushes.
  Level 3 follows lane 2's LL2 writes from the first written word and
  pauses for two cycles when it catches up. Levels 4 and 5 may start on a
  row once half of its words are written.
* The queue's reservation of the main lane is loaded with 4 x ``BEATS`` at
  an odd LL1 row and renewed with 2 x ``BEATS`` at an even one, and it
  stops counting in input gaps. A job whose state is in line 3 must also
  end before lane 2's first LL2 write of a row in progress or of the next
  one that can arrive.
* LL rows are stored eight values a word in slots of one LL2 row, and LL3
  and LL4 are written in place behind the read pointer. Queue word 0 goes
  straight from its write register to the pass, which lets a line-3 job run
  up to the queued pass. A level-4 or level-5 job whose state is in line 3
  reads two words ahead and idles two cycles before every 16th column, and
  once more in 32 columns if it also writes LL words there. LL writes wait
  in a four-word queue for each of lines 2 and 3.

The memory map follows the width. Levels 4 and 5 share line 2 with level 3
while they fit, and move to line 3 above that. The slots go below the queue
in line 3. Where fewer than two fit, one slot shares the queue's words,
which never hold queue and LL values at the same time, with an LL4 area
where one fits. The map at 2048 wide is given below with each region's peak
at 2048 x 128.

================  ==========  =====================================  ====================
SRAM              Words       Content                                Peak
================  ==========  =====================================  ====================
``u_lx_line0``    0 to 255    Level-2 columns 4j and 4j+1            256 words of state
``u_lx_line1``    0 to 255    Level-2 columns 4j+2 and 4j+3          256 words of state
``u_lx_line2``    0 to 255    Level-3 columns                        256 words of state
``u_lx_line3``    0 to 127    Level-4 columns                        128 words of state
``u_lx_line3``    128 to 191  Level-5 columns                        64 words of state
``u_lx_line3``    192 to 255  LL1 queue                              512 of 512 values
``u_lx_line3``    192 to 255  Shared slot (LL2, then LL3 and LL4)    496 of 512 values
================  ==========  =====================================  ====================

The queue and the shared slot together peak at 512 of the 512 free values,
so the margin at 2048 wide is zero words, as the queue's is today. At 1024
wide levels 4 and 5 sit in line 2, line 3 holds four slots below the queue,
and the peak is 256 of 4,352 free values.

``python3 model/lx_split_schedule.py`` runs this schedule at the RTL
latencies of the present engine and the assumed latencies of the new parts
(lane 2 writes a word nine cycles after reading it, and the two-sample pipe
takes 13 cycles). In every cycle it checks that each SRAM is accessed at
most once, that every read finds the word that it expects, that no region
overflows, that the stream carries at most one beat and the merge queue and
egress FIFO never overflow, that every LL1 pair is taken in the cycle it
arrives, and that every subband gets its coefficients. It checks the split
passes and both row pipes against the reference model on 4,000 columns and
300 rows. Its results are given below, for heights 1 to 17 and 128. Margin
is the fewest cycles between the main lane going free and a queued pass.

========  ============  =============  ===========  ======  ==================
Width     Map           Drain, max     Merge peak   Margin  Queue and LL peak
========  ============  =============  ===========  ======  ==================
64        4 slots       336            2            7       40 of 7,952
68        4 slots       363            2            9       44 of 7,920
128       4 slots       538            2            7       80 of 7,712
512       4 slots       1,676          2            23      160 of 6,272
1024      4 slots       3,308          2            23      256 of 4,352
2044      Shared slot   6,763          3            21      512 of 520
2048      Shared slot   6,768          2            21      512 of 512
========  ============  =============  ===========  ======  ==================

The 126 tiles above pass, as do 64, 68, 1024, 2044 and 2048 wide at heights
1,900 and 4,095, a sweep of every width from 64 to 2048 in steps of 4 at
heights 6, 9, 40 and 128 (1,988 tiles), ``--gaps 5 20 40`` at 64, 68 and 2048
wide (684 tiles), and a gapped sweep in steps of 20 (642 tiles). The merge
queue peaks at 5 of 8 beats and the egress FIFO at 1. Each rule is needed.
At widths 64, 68, 128, 1376, 1600, 1668, 1924 and 2048 and heights 40 and
128, the options below each turn one rule off.

=====================  ======  =============================================================
Option                 Failed  First failure
=====================  ======  =============================================================
``--no-stream``        8/16    A queue write on an unread LL2 word (1600 x 40)
``--no-derate``        10/16   The line-3 LL write queue over four words (1376 x 40)
``--no-guard``         1/16    The LL write queue over four words (1668 x 128)
``--no-area``          1/16    A queue write on an unread LL4 word (1668 x 128)
``--no-bypass``        1/16    A queue write on an unread LL4 word (1924 x 128)
``--no-hold``          2/16    Main lane busy when queued row 5 arrives (128 x 40)
=====================  ======  =============================================================

With gaps at 5, 20 and 40% on 30 tiles, ``--no-freeze`` fails 10 (no free
slot for lane 2), and ``--pair-delay 11`` and ``--pause 4`` fail 2 each (two
accesses to line 0).

The margin column holds only the widths of the table. A sweep from 1540 to
2048 wide at heights 128 and 256 finds 5 cycles at 1636, 1640 and 1672
wide. The latencies of the widened lane 2 and the two-sample pipe are
assumptions, and the shared slot has no interlock. ``--extra-latency N``
adds N cycles to them, and the scheduler's estimates follow. Over that sweep
the failures are given below. Each is a queue write on an unread LL4 word
in the shared slot, at the widths without an LL4 area (1924 and up), whose
margin is 13 to 15 cycles at N = 0. The widths with 5 cycles never fail up
to N = 16, so the main lane's margin alone does not predict the failure.

=====  ==============  ================
N      Failed tiles    Failing widths
=====  ==============  ================
0-6    0 of 256
7-8    2 of 256        1924
12     24 of 256       1924 to 1988
16     54 of 256       1924 to 2036
=====  ==============  ================

``--budget`` gives every job that uses the shared slot a time budget. The
job and the passes that read its output from the slot must be predicted to
end 16 cycles before the next queued pass, or the run fails. Holding the job
back instead cannot help, because its input row already lies in the slot.
In the sweep from 1540 wide the slot is first used at 1636, and up to 1920
wide, where an LL4 area exists, the predicted margin is 117 to 163 cycles.
From 1924 wide LL2, LL3 and LL4 of one window all lie in the shared slot,
and the level-3, level-4 and level-5 passes must follow each other before
the queued pass. The predicted margin there is 1 to 11 cycles (13 to 21
measured), so the plan misses the budget at every width from 1924 to 2048,
at 0, 8, 12 and 16 added cycles alike. These widths need an LL4 store
outside the shared slot or more time before the queued pass, and neither
was modelled.

``--tiles`` runs tiles back to back, each with the map of its own width, and
starts the next tile's LL1 the cycle after ``lx_done``, as the present engine
requires. A chain 2048, 64, 2048, 512, 2048, 2044, 68 and 2044 wide at
heights 128 and 17 passes every check across the boundaries. The idle time
before the next tile equals the outgoing tile's drain: 6,768 cycles after a
2048 x 128 tile against 6,128 today, and 1,676 after 512 x 128 against
1,580. The levels 2 to 5 stream pushes a beat in 495 of any 512 cycles at
2048 x 128 (416 today), with runs of up to 478 cycles (256 today). The model
leaves out a low ``lx_tready``, which stops the whole engine as today. The
new parts are the
widened lane 2 (about ten to twelve half-step units more than its four
alpha units), the two-sample row pipe, the hand-over from F1 to F2, the
queue word-0 bypass, the LL4 area, two four-word LL write queues, a
two-word read-ahead buffer and two eight-value word assemblers. The block
had 109,553 synthesized cells at release 1.0, so a trial synthesis of these
parts comes before the RTL (section 8.6).

8.6 Outcome
-----------

No schedule in which an even row emits both of its rows fits at 2048 wide,
and plan E, which splits the even row's output, fits with every SRAM
single-port in its cycle model. Its review (*dwtm Design Review*, section 4,
MP-7 to MP-10) found it not ready for RTL. Its shared slot misses a time
budget of 16 cycles at every width from 1924 to 2048, the drain before the
next tile grows by 640
cycles at 2048 wide, and the levels 2 to 5 stream is busy in 495 of 512
cycles, so a short low ``lx_tready`` stops level 1. Above all, its new logic
is large.

The two largest new datapaths were built as trial RTL (*Split-Step Trial
Datapaths*, in ``trials/``), checked bit-exact against the reference model
and synthesized alone at SS with the block's settings (``make
trial-synth``). Their figures are given below.

=================================  ======  =========  =========
Trial top                          Cells   Area um2   Registers
=================================  ======  =========  =========
Widened lane 2, two columns        5,591   733.2      924
Row pipe, two samples a cycle      4,177   545.3      641
Row pipe of today, one sample      5,392   670.9      535
One registered alpha half-step     461     60.1       48
=================================  ======  =========  =========

The widened lane 2 replaces four alpha units (about 1,850 cells), and the
two-sample pipe comes on top of the two pipes of today, so the datapaths add
about 8,000 cells. The queues, the LL write queues, the read-ahead buffer
and the word assemblers hold about 1,500 registers and were not built. With
them the block would grow by about 11,000 cells and 1,700 um2, to about
120,000 synthesized cells and about 67% utilization at the floorplan on the
frozen outline, against the 351 um2 of the macro saved. The sign-off run of
release 1.0.1 peaked at 24.1 GB of the machine's 47 GB, so sign-off's memory
does not bar a block of that size. Plan E has not been built, the engine
keeps ``u_lx_llbuf``, and deviation DR-1 stays open.

At ``LANES`` = 2, which the requirements accept, LL1 would arrive at one
value a cycle and the main lane could take it as it comes, so no LL1 queue
would be needed beside the LL row buffer. That halves the block's input
rate, which the targets of release 1.0 do not allow, and it was not worked
through in a model.
