.. ===========================================================================
.. level1.rst : level-1 path of dwtm
.. ===========================================================================

=========================
dwtm Level-1 Engines
=========================

1. Design
=========

The level-1 path takes the input stream ``LANES`` samples a cycle and returns
the level-1 detail subbands HL1, LH1 and HH1 on the level-1 stream and LL1
to the shared engine. It is built from five units, each in a file of its
own. The block is built at two lanes. Sections 2 to 9 give the path at four
lanes, which the RTL still builds, and section 10 the changes at two.

==================  =================  ==============================================================
Instance            Module             Function
==================  =================  ==============================================================
``u_ingress``       ``ingress``        Input port, beat queue, line and tile control, DC level shift
``u_config``        ``config_regs``    Pending and active register sets
``u_l1_vert``       ``l1_vert``        Vertical lifting, ``LANES`` lanes, line SRAMs
``u_l1_horz``       ``l1_horz``        Horizontal lifting, band packing, LL1 pairs
``u_egress_l1``     ``egress_l1``      Level-1 stream FIFO, tags, ``l1_done``
==================  =================  ==============================================================

The vertical engine uses ``l1_vert_lane`` (one instance per lane) and
``l1_lift_mirror``. Both engines lift with ``lift_half`` and scale with
``lift_scale``, one half-step per pipeline stage. The arithmetic is the one
of *dwtm Arithmetic*, and the path is bit-exact with the reference model.
No level-1 half-step, mirror or scaling comes near the 16-bit limits
(*dwtm Arithmetic*, section 7), so every level-1 instance is built with
``SATURATE`` = 0 and has no clamp. Selects are made a stage ahead of the
half-step that uses them, so that a half-step stage holds no choice of
operand, apart from the two mirror taps of the horizontal engine
(section 4) and the final choice of a mirror unit (section 3.2).

Every input line produces at most one level-1 row, as stated in *dwtm
Specification*. An even line i >= 4 produces vertical low row (i-4)/2, which
gives LL1 and HL1, and an odd line i >= 5 produces the deferred vertical high
row (i-5)/2, which gives LH1 and HH1. The horizontal engine therefore sees at
most four values a cycle.

2. Ingress and configuration
============================

2.1 Input port
--------------

``in_tready``, the port registers and every later register are clocked by
``clk``. The port registers take ``in_tdata`` and ``in_tuser`` in every
cycle and are read only under the registered valid, so that ``in_tvalid``
drives no more than the valid register, the acceptance counters and
``in_tready``. Both outcomes of the handshake are formed from registers, and
the accepted beat chooses between them last. A configuration beat is written
to the pending set in the cycle after it is accepted. A data beat enters a four-entry queue, or goes straight to the
output slot when the queue is empty, so that a beat reaches the vertical
engine one edge after it was accepted.

``in_tready`` is registered. It is low in the cases below and high otherwise.

====================================================  ================================
Condition at the edge                                  ``in_tready`` after the edge
====================================================  ================================
``port_clear``, ``rst`` or the unit's own reset        Low
``run_next`` low                                       Low
Queue could overflow before a low ready takes effect   Low
The last beat of a line is accepted and BEATS is odd   Low for one cycle
The last beat of a tile is accepted                    Low until the tile retires
====================================================  ================================

2.2 Tile control
----------------

The first data beat of a tile is accepted only while no tile is active, which
is after the previous tile has retired. In the cycle after it is accepted it
copies the pending set to the active set (``config_load``). It leaves the
ingress only when ``run_next`` is high, so that ``tile_start`` is asserted in
a cycle in which every gated engine runs. ``tile_active`` rises with
``tile_start``.

The tile retires when its last beat has been accepted, ``block_idle`` is high
and four running cycles have passed since ``tile_start``. The settling count
keeps a done flag that a unit clears late from letting the next tile in early.
At retirement ``tile_active`` falls and ``in_tready`` rises again.

The engines take the ingress output slot at every edge on which their clocks
run. After the last beat of a line with an odd BEATS the ingress forces one
empty slot, whatever the stalls, because the vertical engine writes the lone
last column of the line in that slot.

The DC level shift inverts bit 9 of each sample when ``cfg_signed`` is low. It
sits after the output register, so that the first beat of a tile sees the
FORMAT loaded with it.

2.3 Register sets
-----------------

``config_regs`` holds the pending and active sets of *dwtm Interface*,
section 4. Reset returns both to the defaults. The clamps (BEATS to 16 to 512,
HEIGHT 0 to 1, EPSILON 0 to 1) are applied when the active set is loaded.

3. Vertical engine
==================

3.1 Column form
---------------

Lane l owns the columns 4j + l and the SRAM ``u_l1_line<l>``. A 128-bit word
holds the columns of beats 2w (bits 63:0) and 2w + 1 (bits 127:64). Each
column keeps the five fields below, in units of the transform (two fractional
bits) except F2, which holds the sample.

=======  =======  ==========  ===============================  ==============================
Field    Bits     Width       After an even line               After an odd line
=======  =======  ==========  ===============================  ==============================
F1       63:50    14          Deferred d2                      P = x_odd + R(alpha x_even)
F2       49:40    10          x_even                           x_even, kept for the bottom edge
Q        39:27    13          x_even + R(beta d1)              Unchanged
T        26:13    14          d1 + R(gamma s1)                 Unchanged
U        12:0     13          s1 + R(delta d2)                 Unchanged
=======  =======  ==========  ===============================  ==============================

3.2 Passes
----------

Each line is one pass over the SRAM words. After the last line the remaining
rows leave in drain passes of one row each, which read the fields back and
take no input. The pass kinds are listed below. A mirror half-step adds
2 R(k b) in one stage (``l1_lift_mirror``). It equals two half-steps on the
same neighbour, because no level-1 column value reaches the saturation limits
between the two. The doubled form is one adder tree,
(2^14 a + 2 p + 2^14 p[13]) >> 14 with p = k b, which equals a + 2 R(k b)
for every tap. Rounding 2 p
once instead would differ for half of the taps. The unit builds the single
and the doubled sum side by side and chooses at the output.

In the drain passes that take no new d1 (second even pass and the last pass
of an odd height) the unpack stage zeroes both alpha operands, so that d1 is
zero and the beta half-step returns its base. In the last pass of an odd
height it also zeroes the beta base, so that the gamma half-step returns F1
as d2, and stage 3 takes the delta base from the Q field.

==========================  =====================================================  =========
Pass                        Work                                                   Output
==========================  =====================================================  =========
Line 0                      F2 = x                                                 LL copy if H = 1
Odd line                    F1 = P, high row from the old F1                       High, i >= 5
Line 2                      s1[0] by mirror, Q, T, U = s1[0]                       None
Even line i >= 4            d1, s1, d2, s2; s2[0] by mirror at i = 4; the last      Low
                            line of an odd height stores s1[H-1] by mirror in Q
Drain, even height, pass 0  d1[H-1] with x[H] = x[H-2], Q = s1[H-2]                Low, H >= 4
Drain, odd pass             High row from F1                                       High
Drain, second even pass     d2 from T and the s1 in Q, low row                     Low
Drain, odd height, last     s2[H-1] by mirror from Q and F1                        Low
==========================  =====================================================  =========

Heights 2 and 3 skip the drain pass that would produce nothing. A tile of
height 1 copies its line to the vertical low row, unscaled, and has no drain.

3.3 Pipeline
------------

The stages of a column are given below, counted from the edge at which the
beat is accepted at the input port.

=====  ====================================================================
Edge   Register
=====  ====================================================================
1      Ingress output slot
2      SRAM inputs (read of the word at the first column of a pair)
3      SRAM access
4      ``read_word``
5      Unpack, operands selected or zeroed
6      Stage 1, alpha
7      Stage 2, beta (s1 and the next Q)
8      Stage 3, gamma (d2 and the next T)
9      Stage 4, delta (s2 and the next U), write-back word formed, high row
       scaled and chosen against the copy of a one-line tile
10     Stage 5, low row scaled and chosen against the stage-4 value
=====  ====================================================================

The results of stages 1 to 3 are each held in two registers. One feeds the
main unit of the next stage (``stage1_r1``, ``stage2_s1``, ``stage3_d2``) and
the other (``*_next``) feeds the unit that forms the next field and the
write-back, so that no register drives more than one or two multipliers.

3.4 Line SRAM schedule
----------------------

A word is read when the first column of its pair enters the engine and is
written back when the second column leaves stage 4, or, for the lone last
column of an odd BEATS, in the forced empty slot after it. Reads are at least
two cycles apart and so are writes. A write that meets a read goes into the
lane's one-word write buffer and is issued in the next cycle, which is always
free of reads. A word is written 9 or 10 cycles after the second column of
its pair enters the engine, and the next pass reads it at least 15 cycles
after that column, so no pass reads a word before the previous pass has
written it.

With continuous input the reads fall on one cycle parity and the writes on
the other, so the buffer is used only when a configuration beat, a gap in the
input or a stall shifts the parity. Without the empty slot after an odd
line, two lines of 17 beats put 18 accesses into 17 cycles, and the buffer
overflows. The cycle model (section 7) fails on that case.

4. Horizontal engine
====================

Slot j of a row carries input columns 4j to 4j + 3 and completes output
columns 4j - 4 to 4j - 1. Each lifting step has a low-side unit, which
reaches back into the previous slot through a register of that slot's values,
and a high-side unit, which works within the slot. Each step takes two stages,
one per half-step, and a scaling stage follows, so the engine has nine stages.

The slot after a row's last beat finishes the row with mirrored taps
(x[W] = x[W-2], s1[W] = s1[W-2]) on its low-side units. When the next row
follows at once, its first beat uses the high-side units of the same slot, so
back-to-back rows need no extra cycle. The left edge mirrors d1[-1] = d1[1] in
the first slot and d2[-1] = d2[1] in the second.

Band packing follows the scaling stage. A low row gives one LL1 pair per slot
and one HL1 beat every second slot. A high row gives one LH1 beat every second
slot and the HH1 beat of the same columns one cycle later, so no band has
beats on ``d1`` in consecutive cycles. With an odd BEATS the half beats at the
end of a row wait in two spill registers and leave in the two cycles that the
forced empty slot frees.

5. Level-1 egress
=================

``egress_l1`` pushes ``d1`` into an 8-deep ``stream_fifo`` whenever
``d1_valid`` and its own ``run`` are high. The entry is ``{band, row[5:0],
beat}`` as ``l1_tuser``, ``d1_row_last`` as ``l1_tlast`` and the four
coefficients as ``l1_tdata``. ``l1_done`` is cleared at ``tile_start`` and set
when the FIFO has taken the last row of the tile, counted as
H + floor(H/2) rows with ``l1_tlast``. It is high after reset.

6. Clocks, stalls and reset
===========================

``u_l1_vert`` and ``u_l1_horz`` each have a ``clock_gate`` enabled by
``(run & (tile_active | busy)) | rst_local``, where ``run`` and ``rst_local``
are the unit's own registers of ``run_next`` and ``rst`` and ``busy`` is a
registered OR of the engine's valid flags. Every engine register and the four
line SRAMs are on the gated clock. The ingress and the egress run on ``clk``
and take a slot from, or push a beat of, a gated engine only when ``run`` is
high. Datapath registers have no reset.

7. Figures
==========

The figures below were measured by the unit testbench with continuous input
and ``l1_tready`` high, and agree with the cycle model
(``model/l1_schedule.py``). They hold at the block's ports while every TREADY
is high and input is offered in every cycle. B is BEATS and H the height.
Latency is counted as in *dwtm Interface*, section 10. The drain runs from the edge accepting the tile's last beat to the
edge transferring its last level-1 beat. The gap runs from the same edge to
the first edge at which the next tile's first beat can be accepted, counting
only the level-1 path.

=========================  ==========  ==========  ========================================
Figure                     Even BEATS  Odd BEATS   Note
=========================  ==========  ==========  ========================================
Line latency, low row      24          25
Line latency, high row     25          26          HH1 one cycle behind LH1
Idle cycles at a line end  0           1
Idle cycles within a line  0           0
Drain, H >= 4              4B + 25     4B + 30     One cycle less for an odd H
Drain, H = 3               3B + 24     3B + 28
Drain, H = 2               3B + 25     3B + 29
Drain, H = 1               24          25
Inter-tile gap             Drain + 2   Drain + 2
=========================  ==========  ==========  ========================================

The drain and gap at the tested widths are given below for even heights of 4
or more.

=======  ======  ======
Width    Drain   Gap
=======  ======  ======
64       89      91
68       98      100
512      537     539
2044     2074    2076
2048     2073    2075
=======  ======  ======

8. Register names for bit-slice placement
=========================================

The per-lane pipeline registers and the line-SRAM data registers carry the
lane in a generate block name and the bit in the bus index.

=========================  ===============================================================
Registers                  Hierarchical name
=========================  ===============================================================
SRAM read data             ``u_l1_vert/g_lane[L].u_lane/read_word[B]``
SRAM write data            ``u_l1_vert/g_lane[L].u_lane/write_word[B]``
Vertical lane pipeline     ``u_l1_vert/g_lane[L].u_lane/<name>[B]``, every register of
                           ``l1_vert_lane``
Horizontal pipeline        ``u_l1_horz/g_lane[L].stage<N>_q[B]``, N = 1 to 9
Horizontal previous slot   ``u_l1_horz/g_lane[L].previous<N>_q[B]``, N = 0, 2, 4, 6
=========================  ===============================================================

In the horizontal engine L is the position within the slot, which follows the
lane of the vertical output that feeds it. The SRAM address and enables come
from registers shared by the four lanes (``u_l1_vert/sram_addr``,
``sram_ce``, ``sram_we``).

9. Verification
===============

The unit testbench ``tb/unit/l1`` runs ``u_ingress`` to ``u_egress_l1`` with
vectors from the reference model and checks every HL1, LH1 and HH1 beat and
every LL1 pair bit-exactly. Each tile's registers are written in the middle of
the tile before it. It also checks that the write buffer is free whenever a
read comes, that an empty slot follows every lone column and that no band is
on ``d1`` in consecutive engine cycles. ``run.sh`` builds it with Verilator
and runs the sets below.

==========  ========================================================  ============================
Run         Tiles                                                     Stimulus
==========  ========================================================  ============================
clean       Widths 64, 68, 512, 2048, heights 1 to 9 and 32           Continuous, figures printed
workload    512 x 128                                                 Continuous, figures printed
stress      As clean                                                  Ready 70%, run 85%, valid 90%
ready       Widths 64, 68, heights 1 to 6 and 9, and 2044 x 7         Ready 40%
stall       As ready                                                  Run 50%
gaps        As ready                                                  Valid 60%, ready 80%
wide        2044 x 1, 5 and 8                                         Ready 90%, run 80%, valid 95%
==========  ========================================================  ============================

The cycle model ``model/l1_schedule.py`` runs widths 64, 68, 128, 512, 2044
and 2048 at heights 1 to 17 and 128 with continuous input. It exits non-zero
when a line SRAM would be used twice in a cycle, when a pass would read a word
before the previous pass has written it, or when a band would be on ``d1`` in
consecutive cycles. With ``--no-odd-idle`` it fails at 68 wide.

10. Two-lane form
=================

10.1 Ingress
------------

At ``LANES`` = 2 the path takes one beat every two cycles within a line.
``in_tready`` is low in the cycle after every accepted data beat, so a line
of W samples takes W/2 cycles. Each beat leaves the ingress as two pairs of
columns, 4b and 4b + 1 first and 4b + 2 and 4b + 3 in the next cycle. With
input flowing, the queue is empty when a beat arrives, and the first pair
goes from the port register straight into the lanes' first register, with no
output slot between. The DC level shift is made in front of that register,
and the first beat of a tile waits for ``tile_start`` so that it meets the
FORMAT loaded with it. The ingress carries that cycle through line 0 and
takes it back with one more refused cycle at the end of the line. The output
slot would delay the second pair of a line's last beat by one cycle, which
the line latency cannot spare (*dwtm Specification*, section 2.4).

A line always has an even number of pairs, so no lone column is left at its
end. After a line of odd ``BEATS`` with a gap inside it, the ingress holds
its feed for two cycles, and after such a last line the drain starts two
cycles later, because the levels 2 to 5 engine needs its next LL1 row that
much later (*dwtm Levels 2 to 5 Engine*, section 10). Without a gap the
lines follow each other with no empty cycle.

10.2 Vertical engine
--------------------

Lane l owns the columns 2j + l and two line SRAMs, which hold its words
alternately. Lane 0 keeps its even words in ``u_l1_line0`` and its odd
words in ``u_l1_line1``, and lane 1 in ``u_l1_line2`` and ``u_l1_line3``. A
word holds the two columns of its lane from one beat. Each lane takes one
column a cycle, so it reads a word every two cycles from alternate SRAMs,
and each SRAM is read once and written once in four cycles. The two lanes
share the address and enables of each bank, lines 0 and 2 for even words
and lines 1 and 3 for odd words. A write waits in the write buffer only
when it meets a read of its own bank, and one buffer serves both banks,
because a lane writes at most one word every two cycles. The column fields
and pass kinds of sections 3.1 and 3.2 are unchanged.

The stages of the last beat of a line are given below, counted from the
edge at which it is accepted.

======  ===================================================================
Edge    Register
======  ===================================================================
0       Port register
1       First pair in the lanes' first register, DC shift in front of it,
        bank address and enables
2       Second pair in the lanes' first register, SRAM access for the
        first pair's word
3       ``read_word``, through a bank select on the SRAM outputs
4 to 8  Unpack and stages 1 to 4 of the first pair, the second pair one
        edge behind
9       Row value of the first pair
10      Row value of the second pair, with ``row_last`` at the row's last
        pair
======  ===================================================================

The engine sends the horizontal engine two values a cycle, columns 2p and
2p + 1, with the row flags of four lanes counted in pairs.

10.3 Horizontal engine
----------------------

The two-lane horizontal engine (``l1_horz_two_lane``, instance
``u_l1_horz.g_two_lane.u_engine``) takes two samples a cycle and lifts across
the two lanes, one half-step a stage, with the K scaling of the high band
in the delta stage and the 1/K scaling of the low band in a fifth stage.
Slot p completes output pair p - 2. Two flush slots follow every row and
complete its last two pairs with the mirrored taps on the units that the
next row's first two pairs leave free, so the next row can start in the
first flush slot.

LL1 leaves for the shared engine at one value a cycle in column order. The
band packing forms beats of four coefficients of one subband row, with the
beat order and numbering of four lanes within each subband, so ``d1``, the
level-1 egress and the masking unit are unchanged. Beats of one subband are
at least two cycles apart, HH1 leaves one cycle ahead of the LH1 beat of the
same columns, and the stream carries at most one beat every two cycles on
average.
No spill register is needed.

10.4 Figures
------------

The figures of section 7 at two lanes are given below, measured with
continuous input by the unit testbenches ``tb/unit/l1_vert`` and
``tb/unit/l1_horz`` at widths 64, 68, 512, 2044 and 2048, with the ingress
rhythm left out of the idle counts (*dwtm Specification*, section 2.5).
They hold at the block's ports while every TREADY is high and input is
offered in every cycle.

=========================  ==========  ==========  ====================================
Figure                     Even BEATS  Odd BEATS   Note
=========================  ==========  ==========  ====================================
Line latency, low row      20          20
Line latency, high row     21          21
Idle cycles at a line end  0           0           1 after line 0 of a tile
Idle cycles within a line  0           0
Drain, H >= 4              8B + 21     8B + 21     One cycle less for an odd H
Drain, H = 3               6B + 20     6B + 20
Drain, H = 2               6B + 21     6B + 21
Drain, H = 1               21          21
Inter-tile gap             Drain + 2   Drain + 2
=========================  ==========  ==========  ====================================

The drain figures come from the cycle model, whose line latencies equal
those of the unit testbenches at their widths and are the same at every
width from 64 to 2048. At H = 1 the block drains one cycle later than the
model, because line 0 is also the last line and the ingress still carries
the cycle of section 10.1 when the drain is counted.

The write buffer is not used with continuous input. With input offered in
55% of the cycles it is.

10.5 Register names
-------------------

The bit-slice names of section 8 hold for the vertical lanes with L = 0 and
1. At two lanes ``read_word[B]`` takes a bank select of ``rd_out[B]`` of
``u_l1_line<2L>`` and ``u_l1_line<2L+1>``, and ``write_word[B]`` drives
``wd_in[B]`` of both. The address and enables come from
``u_l1_vert/g_access_pair.bank_addr[K]``, ``bank_ce[K]`` and ``bank_we[K]``,
with K = 0 for lines 0 and 2 and K = 1 for lines 1 and 3. The horizontal
engine is one block, ``u_l1_horz.g_two_lane.u_engine``.
