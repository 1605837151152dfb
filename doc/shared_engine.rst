.. ===========================================================================
.. shared_engine.rst : levels 2 to 5 engine, schedule and memory map
.. ===========================================================================

=============================
dwtm Levels 2 to 5 Engine
=============================

1. Design
=========

One engine runs levels 2 to 5 of the tile at ``LANES``/2 samples a cycle,
two at four lanes and one at two. The block is built at two lanes, in the
one-column form of section 10, which runs the engine of sections 2 to 9 in
steps of two cycles. It takes LL1 from the
level-1 horizontal engine and returns the HL, LH and HH subbands of levels 2
to 5 and LL5 on the levels 2 to 5 stream (*dwtm Interface*, section 6). It
consists of the instances below.

=======================  ==============  ==========================================
Instance                 Module          Content
=======================  ==============  ==========================================
``u_lx_sched``           ``lx_sched``    Pass sequence of every level, free-job
                                         choice and interlock, LL slot buffers,
                                         ``lx_done``
``u_lx_vert``            ``lx_vert``     The four line SRAMs, pair issue, state
                                         read and write-back, slot reads, LL word
                                         writer
``u_lx_vert.u_lx_lane``  ``lx_lane``     Vertical lane, two columns at four lanes
                                         and one at two
``u_lx_horz``            ``lx_horz``     Two-sample row pipe, packers, beat merge
``u_egress_lx``          ``egress_lx``   Output FIFO (``stream_fifo``, 8 beats)
=======================  ==============  ==========================================

Each level filters its columns first and its rows second. A column is
processed in passes, one pass for each input row and four flush passes at
the bottom edge, and between passes it keeps four 16-bit fields in 64 bits.
Two columns, a pair, share one 128-bit word. One lane runs every pass of
every level, one pair a cycle at most, and every pass emits at most one row.
An even pass keeps {x, d1, s1, d2} and emits the low row, and the next pass
of the column completes Q, T and U from them and emits the high row. The
lane's output pairs go to one row pipe in issue order, so the pipe takes
rows of every level one after the other.

Every LL1 pair is issued in the cycle after it arrives, so LL1 needs no
queue. Level 2 uses ``u_lx_line0`` and ``u_lx_line1``. Levels 3 to 5 and the
LL slot, which holds LL2 to LL4 rows until the next level reads them, share
``u_lx_line2`` and ``u_lx_line3``. Levels 3 to 5 and all flush passes run
as free jobs between LL1 rows.

2. Normal operation
===================

2.1 LL1 rows
------------

An LL1 row arrives as ``BEATS`` pairs, normally in consecutive cycles, one
row every two input lines. Pair p of every LL1 row is issued one cycle after
it arrives, whatever else happens, and the free jobs are kept out of those
cycles by the interlock of section 2.5. The row's pass is the next entry of
the level-2 pass sequence (section 2.2). A pass of an even LL1 row emits a
low row, HL2 at one coefficient a cycle and LL2 at one value a cycle into
the slot. A pass of an odd LL1 row emits a high row, LH2 and HH2 at two
coefficients a cycle, which fills the stream (section 2.8).

2.2 Column passes
-----------------

Every level runs the same pass sequence over each column. N is the level's
input height (``ceil(H/2)`` at level 2) and m the vertical row 2m that a
low-row pass stands for. A high-row pass carries the m of the low-row pass
before it. The sequence is given below.

==============  ================================================================
Height N        Passes
==============  ================================================================
1               copy
2 or more       Row 0 load. Odd row r: P, or P+d1 when r = N - 1. Even row
                r = 2m: even, also when it is the last row
Even N          Flushes Fd, Fs, Fm and Ft
Odd N, 3 or     Flushes Fq, Fm, Ft and Fl
more
==============  ================================================================

A column therefore has N + 4 passes (one at N = 1). A low-row pass emits low
row m - 2 and a high-row pass high row m - 2 when m is 2 or more, and copy
emits low row 0 unchanged and unscaled. Each pass emits at most one row, low
and high rows each come out in order, and low row k always comes before high
row k. The kinds and their codes on ``row_kind`` and ``job_kind`` are listed
below.

======  =======  =========  ===============================================
Code    Kind     Row        Use
======  =======  =========  ===============================================
0       load     none       Row 0, N of 2 or more
1       P        high       Odd row, not the last
2       P+d1     high       Last row, odd (N even)
3       even     low        Even row from 2, last or not
4       copy     low        N = 1
5       Fq       high       First flush, N odd
6       Fd       low        First flush, N even
7       Fs       high       Second flush, N even
8       Fm       low        Third flush for N even, second for N odd
9       Ft       high       Fourth flush for N even, third for N odd
10      Fl       low        Fourth flush, N odd
======  =======  =========  ===============================================

2.3 Lane
--------

The lane has one pipeline of bare half-steps per column, seven half-step
units (two alpha, two beta, one gamma, two delta) and the two scalers. A
kind that bypasses a unit gives it a zero tap, because h(a, 0, k) = a
exactly, and every tap and operand that depends on the kind is selected into
a register one stage ahead, so no select precedes a multiply. The kind, m
and the output flag come from registers of ``u_lx_vert``. The stages are
listed below for the two shapes of pass. R0 to R3 are the four fields read
and x the new sample.

=====  ====================================  ====================================
Stage  Low-row pass (load, even, Fd, Fm,     High-row pass (P, P+d1, Fq, Fs, Ft)
       Fl)
=====  ====================================  ====================================
1      d1 = h(R0, x, alpha) in even          P = h(x, R0, alpha) in P and P+d1
2      s1 = h(R1, d1, beta)                  d1 = h(P, R0, alpha) in P+d1;
                                             h(R0, R1, beta) in Fq
3      second beta half-step at m = 1        Q = h(R0, R1, beta), twice in Fq
4      d2 = h(R2, s1, gamma)                 T = h(R1, R2, gamma)
5      s2 = h(R3, d2, delta)                 none
6      second delta half-step at m = 2       U = h(R2, R3, delta), or R2 at m = 1
7      low = s2 scaled by 1/K (copy: x)      high = R3 scaled by K
=====  ====================================  ====================================

The fields after each kind are given below (F0 in bits 15 to 0 of the
column up to F3 in bits 63 to 48).

======  =====  ======  ======  ======  ==========================================
Kind    F0     F1      F2      F3      Note
======  =====  ======  ======  ======  ==========================================
load    x      0       0       0
P       P      Q       T       U
P+d1    d1     Q       T       U       d1 of the last row
even    x      d1      s1      d2      Split state
Fd      s1     d1      s1      d2      s1 also in F0 for Fs
Fs      s1     s1      T       U       Q = s1 for Fm
Fq      R0     s1      T       U       s1 of the last row
Fm      s1     d2      s1      d2      d2 also in F1 for Ft
Ft      R0     R0      d2      U       d2 kept in F2 for Fl
Fl      any    any     any     any     Never read
======  =====  ======  ======  ======  ==========================================

The second gamma half-step of the last d2 and the second delta half-step of
the last s2 at the bottom edge are spread over the flushes, so the lane
needs no second gamma unit. The second alpha unit serves P+d1, whose d1
takes two alpha half-steps with the row above, and the second beta and delta
units the top edge.

2.4 Memory map
--------------

Every SRAM is single-port and is clocked by the engine's gated clock. Its
inputs are registered, and its read data goes straight into the lane's
stage-0 registers. The map is given below. Pair p holds columns 2p and
2p + 1.

================  ==========  ==================================================
Instance          Words       Content
================  ==========  ==================================================
``u_lx_line0``    p/2         Level-2 pair p, p even
``u_lx_line1``    p/2         Level-2 pair p, p odd
``u_lx_line2``    0 to 127    Level-3 pair p in word p/2, p even
``u_lx_line3``    0 to 127    Level-3 pair p in word p/2, p odd
``u_lx_line2/3``  128 to 191  Level-4 pair p in word 128 + p/2 of line 2 + p%2
``u_lx_line2/3``  192 to 223  Level-5 pair p in word 192 + p/2 of line 2 + p%2
``u_lx_line2/3``  224 to 255  LL slot word g (0 to 63) in word 224 + g/2 of line
                              2 + g%2
================  ==========  ==================================================

In a word, the even column is in bits 63 to 0 and the odd column in bits 127
to 64. A slot word holds eight LL values, value v in bits 16v + 15 to 16v.
The slot is divided into buffers of S = ceil(``BEATS``/8) words, one LL2
row each: four buffers up to 512 wide, three from 516 to 672, two from 676
to 1024 and one from 1028. Word k of an LL row in buffer b is slot word
b x S + k.

2.5 Free jobs
-------------

Every pass that is not the pass of an LL1 row is a free job: every pass of
levels 3 to 5 and every flush of every level. A free job issues its pairs in
one of the two patterns below. s is the job's first issue cycle.

============  ===================================  ==================================
Pattern       Pairs issued in                      Used by
============  ===================================  ==================================
Period        s + 10k + i, i = 0 to 7, in period   Passes of levels 3 to 5 that read
              k = 0, 1, and so on                  an input row, and level-3 and
                                                   level-4 flushes that write an LL
                                                   row
Full rate     s to s + n - 1                       Level-2 flushes, every other
                                                   flush
============  ===================================  ==================================

A pair's state word is read in the cycle after its issue and written back
nine cycles after its issue, so a read and a write-back of the same pair
parity never meet. In a period, line 2 has no state access in period cycles
8 and 9 and line 3 none in cycles 9 and 0 of the next period. Cycle 9 of
line 2 and cycle 0 of line 3 carry the slot reads of the next period, and
the other free cycle of each line carries the LL word writes. A period
therefore issues 1.6 columns a cycle.

The start of a free job in cycle s is decided in cycle s - 4, on the state
of that cycle, and is never taken back. In each cycle with no decision
outstanding, the scheduler looks at the levels in the order 5, 4, 3, 2 and
takes the first whose next pass is ready. A pass is ready when it is the
next of its level's sequence, when level 2 has issued every LL1 row of the
tile (for a level-2 flush), when every word of its input row has been
written (for a pass that reads one), and when a free slot buffer exists (for
a flush that writes an LL row without reading one). For that level the
conditions below must then hold, and if one of them fails the scheduler
waits. The interlock comes last, and if it fails the next lower level is
tried.

=======================  ========================================================
Condition                Rule
=======================  ========================================================
Lane                     Every pair of the current LL1 row has arrived by the
                         decision, and the last pair of the current LL1 row and
                         of the previous free job issue before s
Parity                   s is an even number of cycles after the tile start, and
                         the lane idles one cycle after a job with an odd number
                         of pairs
Same level               s is at least 11 - n cycles after the last pair of the
                         level's previous pass (n its pairs), so that a pass of
                         fewer than ten pairs reads each pair at least ten cycles
                         after the previous pass issued it
Reader gap               A job that reads an input row starts at least 3 cycles
                         after the last pair of the previous free job of levels 3
                         to 5, so that its first slot reads find their lines free
Interlock                The job's last pair issues before the earliest issue of
                         pair 0 of the next LL1 row, which is one cycle after
                         max(T0 + 2 x ``BEATS``, E + ``BEATS`` + 1), plus one when
                         ``BEATS`` is odd and the current row had gaps. T0 and E
                         are the arrival cycles of pair 0 and of the last pair of
                         the current row. There is no limit after the tile's last
                         LL1 row
=======================  ========================================================

2.6 Write-backs, slot reads and LL words
----------------------------------------

A level-2 write-back that meets a read of its line, which happens only with
gaps in LL1 or at the first level-2 flush, waits one cycle in a one-word
write buffer of that line. Reads of one line are at least two cycles apart,
so the next cycle is always free.

Period k of a job that reads an input row uses LL words 2k and 2k + 1 of
that row, four pairs each, one in each of lines 2 and 3. The word in line 2
is read in cycle s + 10k - 1 and the word in line 3 in cycle s + 10k, and
one register per line holds it until the last pair that uses it has issued.

A low row of levels 2 to 4 gives one LL value per pair. Values 8k to 8k + 7
form word k of the LL row. The word enters a four-word FIFO of its line two
cycles after its last value and is written in the first cycle in which the
line has no state access and no slot read. A pass of an even LL1 row, and a
flush that writes an LL row, take a free buffer at pair 0. A job that reads
a row and emits a low row writes its LL row in place into the buffer that it
reads, word k over input word k, which it has read by then, so an LL2 row
becomes an LL3 row and then an LL4 row. A buffer is free again when the last
word of a row that has no successor in place has been read. Level 5 sends
LL5 to the stream.

2.7 Latencies
-------------

The figures below are counted from the cycle I that issues a pair. The cycle
model uses the same figures.

================================================  ============
Event                                             Cycle
================================================  ============
Level-2 pair issued, after its LL1 arrival        Arrival + 1
State read at the SRAM                            I + 1
Lane inputs (read data, x, kind, flags)           I + 2
State write at the SRAM                           I + 10
Pair into the row pipe                            I + 10
LL value and coefficients out of the row pipe     I + 24
First beat of a row into the egress FIFO          I + 25
================================================  ============

The row pipe holds a pair until the next pair of its row has arrived, so a
gap inside a row delays the pairs before it by up to the gap.

2.8 Output
----------

The row pipe lifts a pair a cycle with the whole-sample mirror at both ends
of the row, each lifting step in three register stages and two bare
half-steps. The low output of a low vertical row gives LL (to the slot, or
LL5 to the stream) and the high output HL. A high vertical row gives LH and
HH. Rows leave the pipe one at a time, so one packer for the low output and
one for the high output join two coefficients into a beat each, and end a
row of odd length with one. A merge queue of eight beats takes up to two
beats a cycle and gives one a cycle to ``u_egress_lx``.

A pass of an odd LL1 row fills the stream, one beat a cycle for ``BEATS``
cycles. A low ``lx_tready`` fills the egress FIFO, whose ``lx_space`` then
stops ``run_next`` for the whole block, and the engine, its SRAMs and the
LL1 source all hold until the FIFO drains. The condition on ``lx_tready``
under which level 1 is not stopped is given in *dwtm Interface*,
section 10.

``lx_done`` is set when every pass of the tile has been issued and the lane,
the write buffers, the LL FIFOs, the row pipe, the packers and the merge
queue have been empty for four cycles. The next tile's LL1 may start in the
cycle after ``lx_done``.

3. Edge cases
=============

A level whose input has one row runs a copy pass, which passes the row to
the low band unchanged and produces no high row. Its rows are still
transformed horizontally. Heights and widths that are odd at a deeper level
use the same mirror as at level 1. The last pair of a row of odd width holds
one real column, and the lane writes the second column's fields too.

At the bottom edge every level owes four flush passes after its last row.
They read the column state back, run as free jobs, and lengthen the drain
at the tile end (section 6).

Passes that follow each other on one SRAM must keep it single-port at the
join. At 2044 wide a level-2 row has 511 pairs, so a pass ends on line 0 and
the next can begin there. The parity rule of section 2.5 gives such a join
an idle cycle. At 64 wide a level-5 flush has two pairs, fewer than the ten
cycles from a pair's issue to its write-back, and the same-level rule holds
the next flush of those columns back until the write-backs are done.

4. Interface of the units
=========================

The units connect to each other and to the block as listed below. Every
unit except ``u_egress_lx`` has its own clock gate, enabled by
(run & (``tile_active`` | ``lx_busy``)) | reset, where run is the unit's own
register of ``run_next``, so the three gated units advance in exactly the
same cycles. The lane runs on the clock of ``u_lx_vert``.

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
``cfg_last_line``           32        ``u_lx_sched``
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

The connections between the units are listed below. The ``row_*`` signals
describe the pass of the LL1 row that is arriving, and the ``job_*`` signals
the free job that has been decided, announced four cycles before its first
issue.

==========================  ========  =====================  =====================
Signal                      Width     From                   To
==========================  ========  =====================  =====================
``lx_busy``                 1         ``u_lx_sched``         ``u_lx_vert``,
                                                             ``u_lx_horz``
``row_kind``                4         ``u_lx_sched``         ``u_lx_vert``
``row_top2``, ``row_top4``  1 each    ``u_lx_sched``         ``u_lx_vert``
``row_out``                 1         ``u_lx_sched``         ``u_lx_vert``
``row_row``                 3         ``u_lx_sched``         ``u_lx_vert``
``row_buffer``              2         ``u_lx_sched``         ``u_lx_vert``
``job_start``               1         ``u_lx_sched``         ``u_lx_vert``
``job_periodic``            1         ``u_lx_sched``         ``u_lx_vert``
``job_level``               2         ``u_lx_sched``         ``u_lx_vert``
``job_kind``                4         ``u_lx_sched``         ``u_lx_vert``
``job_top2``, ``job_top4``  1 each    ``u_lx_sched``         ``u_lx_vert``
``job_out``                 1         ``u_lx_sched``         ``u_lx_vert``
``job_input``               1         ``u_lx_sched``         ``u_lx_vert``
``job_release``             1         ``u_lx_sched``         ``u_lx_vert``
``job_row``                 3         ``u_lx_sched``         ``u_lx_vert``
``job_last_pair``           9         ``u_lx_sched``         ``u_lx_vert``
``job_odd``                 1         ``u_lx_sched``         ``u_lx_vert``
``job_read_buffer``         2         ``u_lx_sched``         ``u_lx_vert``
``job_write_buffer``        2         ``u_lx_sched``         ``u_lx_vert``
``ll_done``                 1         ``u_lx_vert``          ``u_lx_sched``
``ll_done_level``           2         ``u_lx_vert``          ``u_lx_sched``
``release_valid``           1         ``u_lx_vert``          ``u_lx_sched``
``release_buffer``          2         ``u_lx_vert``          ``u_lx_sched``
``vert_idle``               1         ``u_lx_vert``          ``u_lx_sched``
``v_valid``, ``v_high``     1 each    ``u_lx_vert``          ``u_lx_horz``
``v_even``, ``v_odd``       16 each   ``u_lx_vert``          ``u_lx_horz``
``v_full``                  1         ``u_lx_vert``          ``u_lx_horz``
``v_first``, ``v_last``     1 each    ``u_lx_vert``          ``u_lx_horz``
``v_high_last``             1         ``u_lx_vert``          ``u_lx_horz``
``v_level``                 2         ``u_lx_vert``          ``u_lx_horz``
``v_row``                   3         ``u_lx_vert``          ``u_lx_horz``
``v_buffer``                2         ``u_lx_vert``          ``u_lx_horz``
``ll_valid``                1         ``u_lx_horz``          ``u_lx_vert``
``ll_value``                16        ``u_lx_horz``          ``u_lx_vert``
``ll_index``                9         ``u_lx_horz``          ``u_lx_vert``
``ll_last``                 1         ``u_lx_horz``          ``u_lx_vert``
``ll_level``                2         ``u_lx_horz``          ``u_lx_vert``
``ll_buffer``               2         ``u_lx_horz``          ``u_lx_vert``
``horz_idle``               1         ``u_lx_horz``          ``u_lx_sched``
``beat_valid``              1         ``u_lx_horz``          ``u_egress_lx``
``beat_data``               32        ``u_lx_horz``          ``u_egress_lx``
``beat_user``               16        ``u_lx_horz``          ``u_egress_lx``
``beat_last``               1         ``u_lx_horz``          ``u_egress_lx``
==========================  ========  =====================  =====================

``job_level`` and ``v_level`` hold the level minus 2, and ``job_periodic`` is 1
for the period pattern and 0 for full rate. ``u_egress_lx`` pushes
``beat_*`` in every cycle in which ``beat_valid`` and its own run register
are high.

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
delay rows and are always safe. The interlock of section 2.5 rests on the
second and third rules. An LL1 pair that comes while the lane issues a free
job's pair is a fault of the source, and an assertion in ``u_lx_sched``
reports it.

6. Cycle model figures
======================

The cycle model ``model/lx_two_column.py`` runs the schedule of section 2
with the RTL's latencies and memory map. It takes the LL1 rows at the
strictest timing of section 5, with no line-end idle. In every cycle it
checks that each SRAM is accessed at most once, that every state read finds
the word that the previous pass of its column wrote, that every slot read
finds the LL value that it expects and no slot word is written over before
its last read, that the slot holds no more than its space, that every LL1
pair finds the lane free in the cycle after it arrives, that the stream
carries at most one beat a cycle with the merge queue and the egress FIFO
within their depths, and that every subband gets its number of beats. The
values of every pass and row go through the schedule bit-exactly against the
reference model, and the arithmetic of the pass kinds and of the row pipe is
checked on 4,212 columns and 400 rows. It exits non-zero on any failure.
With ``--gaps`` it stretches every LL1 row by random gaps, as the release
1.0.1 model does, and with ``--tiles`` it runs tiles of different widths
and heights back to back, each starting after the previous ``lx_done``.

The figures below were produced by ``python3 model/lx_two_column.py
--widths 64 68 128 512 1024 2044 2048 --heights 1 2 4 17 128 --compare``.
Drain is the number of cycles from the last LL1 pair to the last beat pushed
into the egress FIFO, and release 1.0.1's drain of the same tile comes from
``model/lx_schedule.py``. Margin is the fewest cycles from the last free-job
issue to the issue of the next LL1 pair, over the free lines of the tile.

========  ===========  ===========  ===========  ============  =========  ========
Width     Slot peak    Drain, 17    1.0.1, 17    Drain, 128    1.0.1,     Margin
          (values)                                             128
========  ===========  ===========  ===========  ============  =========  ========
64        16 of 512    326          324          302           330        2
68        22 of 512    354          343          326           353        5
128       40 of 512    472          526          426           478        6
512       160 of 512   1,490        1,798        1,364         1,580      22
1024      352 of 512   2,890        3,526        2,714         3,078      70
2044      511 of 512   5,749        7,019        5,489         6,125      164
2048      512 of 512   5,752        7,024        5,490         6,128      166
========  ===========  ===========  ===========  ============  =========  ========

At 2048 wide the drain and its share of the tile's time, from the first
input beat to ``lx_done``, are given below for the short tiles and for 128
lines. The rows of heights 1 and 2 come from the block at four lanes, with
input offered in every cycle and every TREADY high, because there the last
LL1 pair waits for the level-1 drain, which the model's input timing leaves
out. Release 1.0.1's share in those rows puts its drain in place of the
block's.

========  ===========  ==========  ==========  ===================  ============
Height    Tile time    Drain       Share       Release 1.0.1 drain  Its share
========  ===========  ==========  ==========  ===================  ============
1         1,208        672         55.6%       1,466                73.2%
2         2,744        672         24.5%       1,466                41.4%
4         6,300        2,692       42.7%       3,028                45.6%
17        16,528       5,752       34.8%       7,024                39.5%
128       72,586       5,490       7.6%        6,128                8.4%
========  ===========  ==========  ==========  ===================  ============

``python3 model/lx_two_column.py --sweep --compare`` runs every width from 64
to 2048 in steps of 4 at heights 1 to 17 and 128. All 8,946 tiles pass (393
s on four workers), and with height 4095 added all 9,443 pass, with the
drain at 4095 equal to that at 128 at every width. A sweep of every 20th
width with gaps of 5, 20 and 40% passes its 3,500 tiles. The drain exceeds release 1.0.1's only at 64, 68, 72,
76, 84 and 88 wide, by up to 11 cycles (68 x 17), the smallest margin is 2
cycles (64 x 128), the merge queue peaks at 3 of its 8 beats and the egress
FIFO at 1 with ``lx_tready`` high, and the LL write FIFOs at 2 of 4 words. The stream is
busy in at most 50% of the cycles of a pair of LL1 rows at 2048 x 128, and
in every cycle of the odd row's pass. The rules that the schedule needs are each seen to
fail the model when turned off, as listed below (``--quick`` runs them).

=======================  ===================  ==============================================
Option                   Tile                 First failure reported
=======================  ===================  ==============================================
``--no-join-idle``       2044 x 4             Line 0 used twice: a flush read and the
                                              level-2 write-back of pair 502
``--no-short-wait 5``    64 x 17              A level-5 flush reads state that the previous
                                              pass has not written back
``--no-write-buffer``    64 x 17, 20% gaps    Line 0 used twice: a read and a level-2
                                              write-back
``--no-interlock``       2048 x 40            LL1 row 13 finds the lane issuing a level-4
                                              pass
``--no-period``          68 x 1               A slot word not read in time for its pair
``--slot-buffers 2``     2044 x 9             An LL3 row beyond the slot's 64 words
=======================  ===================  ==============================================

``--tready`` runs the 2048 x 128 tile with ``lx_tready`` low in bursts and
at random, and gives the longest burst that does not stop the block: 3 to 6
cycles when its beats meet the pass of an odd LL1 row, 8 to 11 for an even
row, and 5 or more in the lines between. The model absorbs four single low
cycles in one odd-row pass, but the block does not. Its egress FIFO holds
one beat in steady flow, so the fourth low cycle in the pass stops it for
two cycles, and the condition of *dwtm Interface*, section 10, is three. With ``lx_tready`` low in 0.2% of the cycles at
random the block never stops, at 0.5% it stops for 21 cycles of the tile,
and at 2% for 247.

7. Verification
===============

The unit testbench of the lane and the row pipe, ``tb/unit/lx_lane/run.sh``,
feeds ``lx_lane`` with every pass kind of columns 1 to 40 rows high, lifted
through the pass sequence, and with unrelated full-range states that
saturate often, and ``lx_horz`` with rows of 1 to 300 samples with gaps. It
checks every write-back word, output pair, LL value and beat bit-exactly
and at its cycle. Each bench fails on planted faults in a copy of the
sources (rounding, clamp, top-edge tap, flush operand, row-pipe rounding,
row-end mirror, last-coefficient flag), and the script fails if a fault run
passes.

The unit testbench of the engine, ``tb/unit/lx/run.sh``, builds the four
units with the SRAM and clock gate models and feeds them the LL1 rows and
arrival cycles of each case from the reference model and the level-1 timing
(*dwtm Testbenches*, section 5). It covers widths 64, 68, 128, 512, 2044 and
2048 at heights 1 to 9, 17 and 32, 2048 x 128 with and without gaps, and
64 x 600 and 68 x 1900 with the gapped LL1 rows of the cycle model, 74 tiles,
with random block stalls, random low ``lx_tready`` and idle cycles and gaps
in LL1 within the rules of section 5. It runs them once with a reset before
every tile and once back to back after one reset. From the LL1 pairs and the
announced jobs it predicts every lane pair, SRAM access, write-back, slot
read and LL word, and checks each in its cycle, together with every beat.
It then compares the start cycle, level and kind of every pass with the
cycle model, which must agree exactly on every tile. Eight fault runs on
copies of the RTL with one change each (start parity, write buffer,
same-level wait, slot release, merge queue, egress margin, a dropped LL1
pair, inverted parity) must each fail their own check or the compare.

``tb/unit/lx/stall.sh`` runs a 2048 x 128 tile through the whole block with
``lx_tready`` low in 0 to 20% of the cycles, as single cycles and as bursts,
and checks that level 1 stops exactly when a run of full-stream cycles meets
four low cycles, as section 2.8 and *dwtm Interface*, section 10, give.

``make gate-check`` binds a checker of the LL1 source rules of section 5
into ``u_lx_sched`` in every run of the top-level testbench, so the rules
that the interlock rests on are tested on the real level-1 output.

8. Memory plans for fifteen macros
==================================

The engine of release 1.0.1 used five macros: the four line SRAMs and the
256x32 LL row buffer ``u_lx_llbuf``. Its two lanes took each even LL1 row at
one column a cycle over two input lines, so an LL1 queue in line 3 held up
to ``BEATS`` values beside the column state, and the row buffer held the LL
rows. This section records the plans worked out for 15 macros before the
two-column schedule of section 9, with the figures that were found then. In
it, the present schedule is that of release 1.0.1, which the release 1.0.1
edition of this document describes, and section references below 8 are to
that edition. None of these plans was built.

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
does not bar a block of that size. Plan E was not built, and the
two-column schedule of section 9 replaced it.

At ``LANES`` = 2, which the requirements accept, LL1 would arrive at one
value a cycle and the main lane could take it as it comes, so no LL1 queue
would be needed beside the LL row buffer. That halves the block's input
rate, which the targets of release 1.0 do not allow, and it was not worked
through in a model.

9. Two-column schedule
======================

9.1 Plan
--------

The plans of section 8 all ran some level-2 pass at one column a cycle, and
that is what needed an LL1 queue beside the LL rows, because LL1 arrives at
two values a cycle. The two-column schedule of sections 1 to 3 runs every
pass at two columns a cycle, the ``LANES``/2 of the requirements, on one
lane, and splits the step as the level-1 engine does, so each pass emits one
row. Both LL1 rows of a pair are then taken as they arrive, the pass of an
odd row fills the stream as a high-row line fills the level-1 stream, and
the only LL storage left is one LL2 row with its LL3 and LL4 rows in place,
512 values at 2048 wide. Lines 2 and 3 hold it in the 64 words that the
column state of levels 3 to 5 leaves free. The engine loses lane 2 and its
alpha units, the LL1 queue, both one-sample row pipes and ``u_lx_llbuf``,
and gains the two-column lane and one two-sample row pipe.

9.2 Changes to the plan
-----------------------

Working the plan out in the cycle model and the RTL changed it as follows.

=====================================  ==========================================================
Plan                                   As built, and why
=====================================  ==========================================================
Deeper passes at about 1.7 columns a   1.6 (8 pairs in 10 cycles, 318 cycles for a level-3 pass
cycle, about 330 cycles for level 3    at 2048 wide). The period must be even to keep state reads
at 2048 wide                           and write-backs on opposite line parities, and each line
                                       needs one slot read and up to one LL write in its two
                                       free cycles
One period grid for the whole engine   Periods count from each job's start, and every job starts
                                       an even number of cycles after the tile start. With one
                                       grid an 8-pair job fits a 16-cycle free line at 64 wide
                                       only when a period boundary falls in 7 of its cycles, and
                                       level 3 fell behind until no slot buffer was free
Flush passes at the deeper rate        Flushes that read no row and write no LL row run at one
                                       pair a cycle, which shortens the drain and needs the
                                       same-level wait of section 2.5
Level 2 owes the flushes               Every level owes four flushes, because every pass emits at
                                       most one row
A deeper pass's beats leave the row    The interlock bounds the pass's last issue. Its beats
pipe before the next odd-row pass      still leave after the odd-row pass has started, which is
                                       safe because the pipe takes one pair a cycle, and up to
                                       ``BEATS`` + 1 beats in ``BEATS`` cycles fit the forced
                                       empty cycle after an odd line
Row pipe of 13 cycles                  14. The first layout read -16.7 ps on the path from the
                                       lane's output register into the pipe's first multiply,
                                       with 79 ps between the two units' gated clock branches,
                                       so ``lx_horz`` registers the pairs first
=====================================  ==========================================================

9.3 Size
--------

The units of the engine were synthesized alone with the block's settings
(``make engine-synth``, four threads), for release 1.0.1 at commit 1fe7a6d
and for the two-column engine at four lanes. The figures below include the
SRAM macros, four in ``lx_vert`` (five in release 1.0.1).

=============  =================  ===============  ==========  ==========
Unit           Release 1.0.1      Two-column       Registers,  Registers,
               cells              cells            1.0.1       two-column
=============  =================  ===============  ==========  ==========
``lx_vert``    18,352             17,686           4,510       4,455
``lx_horz``    14,179             6,524            2,059       1,293
``lx_sched``   3,081              3,110            600         721
Engine         35,612             27,320           7,169       6,469
=============  =================  ===============  ==========  ==========

The lane has 14 half-step units and four scalers, against 9 half-step
units and two scalers in the main lane and four alpha units in lane 2 of
release 1.0.1, and the two-sample row pipe has 8 half-step units against
12 in each one-sample pipe. At four lanes the block synthesizes to 100,873
cells against release 1.0.1's 108,602, so the plan's estimate of about 11,000 more cells for plan E does
not apply: plan F needs no queues and one row pipe.

9.4 Review
----------

The plan was reviewed against the requirements alone (*dwtm Design Review*,
section 6). No serious fault was found. The margin findings are stated as
conditions in this document and in *dwtm Interface*, and the LL1 source
rules are now checked on the block.

10. One-column form
===================

10.1 Steps
----------

At ``LANES`` = 2 LL1 arrives from the level-1 horizontal engine at one value
a cycle in column order, and the engine runs at one column a cycle. Its
cycles are grouped in steps of two, and a step stands for one cycle of the
four-lane engine. ``lx_sched``, the control of ``lx_vert`` and ``lx_horz``
are the logic of four lanes, clocked by their own gates, which open only in
the second cycle of each step. The pass sequence, the pass kinds, the
scheduler's decisions, the memory map, the row pipe and the merge queue are
therefore those of sections 2 and 3 counted in steps.

A second gate in ``lx_sched`` and in ``lx_vert``, ``g_two.u_cycle_gate``,
has the enable of the four-lane engine and runs in every cycle of a running
engine.
It clocks the LL1 pairing in both units, and in ``lx_vert`` also the lane
and the four line SRAMs with their input registers. The pairing registers
join two LL1 values into a pair, which the engine takes as the four-lane
engine takes an LL1 pair. The SRAMs are accessed only in the first cycle of
a step, so each sees the accesses of four lanes at half the rate.

The lane (``lx_lane`` with one column) has one set of the seven half-step
units (two alpha, two beta, one gamma, two delta) and the two scalers. The
even column of a pair enters it in the second cycle of the step after the
issue and the odd column in the first cycle of the next. The row pipe is
the two-sample ``lx_hpipe`` of four lanes, taking one pair a step, which
needs 8 half-step units against the 12 of a one-sample pipe. ``lx_horz``
offers a beat to the egress only in the first cycle of a step.

A pass of an even LL1 row emits HL2 and LL2 at half a value a cycle each. A
pass of an odd LL1 row emits LH2 and HH2 at one coefficient a cycle, so the
levels 2 to 5 stream is at most half full. The condition on ``lx_tready``
at two lanes is given in *dwtm Interface*, section 10. The beats of each
subband leave in the order of four lanes, in the same beat format.

10.2 Latencies and source rules
-------------------------------

The latencies of section 2.7 are given below in steps from the step I that
issues a pair, with the four-lane cycles beside them.

================================================  ==============  =============================
Event                                             ``LANES`` = 4,  ``LANES`` = 2, steps
                                                  cycles
================================================  ==============  =============================
Level-2 pair issued, after its LL1 arrival        1               1, counted from the step in
                                                                  which its odd value arrives
State read at the SRAM                            I + 1           I + 1, first cycle
Lane inputs                                       I + 2           Even column in the second
                                                                  cycle of I + 1, odd column in
                                                                  the first cycle of I + 2
State write at the SRAM                           I + 10          I + 6
Pair into the row pipe                            I + 10          I + 6
Row pipe                                          14              14
First beat of a row into the egress FIFO          I + 25          I + 21, first cycle
================================================  ==============  =============================

The LL1 source rules of section 5 become the rules below at two lanes, in
cycles of the engine's running clock. Value 1 is the odd value of a row's
pair 0. The level-1 engine meets both with continuous input, and with gaps
through the two-cycle hold after a line of odd ``BEATS`` with a gap (*dwtm
Level-1 Engines*, section 10.1). Without that hold the LL1 source check
fails two of the twelve testbench runs. The rules are sufficient, not
necessary: the cycle model did not fail without the two extra cycles, but
no smaller bound was shown safe.

=========================================  ======================================
Item                                       Requirement at ``LANES`` = 2
=========================================  ======================================
Start of consecutive LL1 rows              Value 1 at least 4 x ``BEATS`` cycles
                                           apart
Start of the row after another             Value 1 at least 2 x ``BEATS`` + 2
                                           cycles after the last value of the
                                           row before, 2 more for an odd
                                           ``BEATS`` when that row had gaps
=========================================  ======================================

10.3 Figures
------------

At two lanes the cycle model passes every width from 64 to 2048 in steps of
4 at heights 1 to 17 and 128 (8,946 tiles), height 4095 at 64, 68, 1024,
2044 and 2048 wide, and gapped and chained tiles. Its figures of section 6
are given below, with the bursts and shares at 2048 x 128.

================================================  ===============  ===============
Figure                                            ``LANES`` = 4    ``LANES`` = 2
================================================  ===============  ===============
Drain at 2048 x 128                               5,490            10,954
Drain at 2048 x 17                                5,752            11,470
Drain at 64 x 17                                  326              627
Smallest margin, heights 1 to 17 and 128          2                2 steps
Longest ``lx_tready`` burst absorbed in the       3 to 6           8 to 12
pass of an odd LL1 row
Longest burst absorbed in an even row's pass      8 to 11          19 to 22
Longest burst absorbed between rows               5 or more        9 or more
Stream share of a pair of LL1 rows at             50%              25%
2048 x 128
Stopped cycles at 0.5% random low ``lx_tready``   21               0
================================================  ===============  ===============
