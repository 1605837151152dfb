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
first one is picked from the two read registers by select registers loaded
one stage early.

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
