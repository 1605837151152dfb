.. ===========================================================================
.. arithmetic.rst : bit-exact arithmetic of the transform and masking
.. ===========================================================================

=====================
dwtm Arithmetic
=====================

1. Number format
================

Every coefficient and every intermediate value of the transform is a signed
16-bit integer with two fractional bits (Q13.2). A 10-bit input sample is
first made signed, by subtracting 512 with ``FORMAT`` = 0 or by reading it as
two's complement with ``FORMAT`` = 1, and enters the transform as four times
that value. The coefficients on the level-1 and levels 2 to 5 streams are in
the same format. The reference model (``model/dwtm_model.py``) defines every
value bit for bit, and the RTL must match it.

2. Constants
============

The lifting and scaling constants are the standard's values (ITU-T T.800,
Annex F, table F.4) times 2^14, rounded half up. They are listed below.

=========  ====================  ===============  ==================
Name       Standard value        Q2.14 integer    Value represented
=========  ====================  ===============  ==================
ALPHA      -1.586134342059924    -25987           -1.58612060546875
BETA       -0.052980118572961    -868             -0.052978515625
GAMMA       0.882911075530934     14466            0.8829345703125
DELTA       0.443506852043971     7266             0.4434814453125
K           1.230174104914001     20155            1.23016357421875
INV_K       0.812893066115961     13318            0.8128662109375
=========  ====================  ===============  ==================

3. Half-step and rounding
=========================

A product of a coefficient b and a constant k is rounded half up to two
fractional bits, R(k b) = (k b + 8192) >> 14, where >> is an arithmetic
shift (floor). A product of exactly -0.5 LSB therefore rounds to 0. The two
operations of the datapath are defined below, where sat16 clamps to
-32768..32767.

=============  =====================================  ==================
Operation      Definition                             RTL module
=============  =====================================  ==================
Half-step      h(a, b, k) = sat16(a + R(k b))         ``lift_half``
Scaling        g(b, k) = sat16(R(k b))                ``lift_scale``
=============  =====================================  ==================

A lifting step y = a + k (b + c), where b is the neighbour with the lower
index (the upper row, or the left column) and c the one with the higher
index, is computed as two half-steps in that order, t = h(a, b, k) and
y = h(t, c, k). Every partial result is a 16-bit value.

4. Step order and symmetric extension
=====================================

The one-dimensional transform of x[0] to x[N-1], N >= 2, runs the four steps
below in order, each over every index of its parity. The first half-step
result of each step has a name, because the level-1 column state holds it
(section 7).

======  ======  ==========================================  ============  ===========
Step    Index   Full step                                   First half    Result
======  ======  ==========================================  ============  ===========
1       odd     x[n] + ALPHA (x[n-1] + x[n+1])              P             d1
2       even    x[n] + BETA (d1[n-1] + d1[n+1])             Q             s1
3       odd     d1[n] + GAMMA (s1[n-1] + s1[n+1])           T             d2
4       even    s1[n] + DELTA (d2[n-1] + d2[n+1])           U             s2
======  ======  ==========================================  ============  ===========

The low output is g(s2[n], INV_K) for even n (ceil(N/2) values), and the high
output is g(d2[n], K) for odd n (floor(N/2) values). The edges use
whole-sample symmetric extension for the input and for every intermediate
sequence, so a neighbour at index -1 is the one at index 1 and a neighbour at
index N is the one at index N-2.

5. One-sample rows and columns
==============================

A sequence of one sample (N = 1) is copied unchanged to the low output,
without scaling, and has no high output. This is the standard's rule for a
one-sample signal. Every tile of height 16 or less reaches such a column at
some level, and a tile of height 1 has no LH or HH subband at any level.

6. Two-dimensional order and subband sizes
==========================================

Each level lifts every column of its input first and then every row of the
vertical result. The input of level 1 is the tile, and the input of level k
is LL of level k-1. Five levels are computed. LL1 to LL4 stay inside the
block and LL5 leaves on the levels 2 to 5 stream.

The subband sizes of a level whose input is Wk wide and Hk high are given
below. Widths become odd at deeper levels (68 wide gives a level-3 input 17
wide), and the rules hold unchanged.

======  ==========================  ===========================
Band    Width x height              Content
======  ==========================  ===========================
LL      ceil(Wk/2) x ceil(Hk/2)     Row low of column low
HL      floor(Wk/2) x ceil(Hk/2)    Row high of column low
LH      ceil(Wk/2) x floor(Hk/2)    Row low of column high
HH      floor(Wk/2) x floor(Hk/2)   Row high of column high
======  ==========================  ===========================

7. Level-1 field widths
=======================

A level-1 column keeps its lifting state between lines in five fields that
fill 64 bits. The fields hold the first half-step results of section 4, so
that each input line completes the pending half-steps with its own sample and the
column emits one row per line. The content of each field is given below.

=====  ===============================  ===========================  =======
Field  After an even line               After an odd line            Width
=====  ===============================  ===========================  =======
F1     d2 of the pair, unscaled         P = x_odd + R(ALPHA x_even)  14
F2     x_even, in sample units          unused                       10
Q      x_even + R(BETA d1_prev)         held                         13
T      d1 + R(GAMMA s1)                 held                         14
U      s1 + R(DELTA d2_prev)            held                         13
=====  ===============================  ===========================  =======

The bounds were computed by affine arithmetic over every legal signed
sample (-512 to 511). Each value is carried as an exact linear form in the
input samples plus one error term of at most 1/2 LSB for each rounding, and
every half-step is checked against the 16-bit range, so the bound is sound
and holds at the first and last rows of a tile as well as inside it.
Columns of 1 to 13 rows and rows 64 wide contain every edge case, because no
level-1 value depends on a sample more than four places away in either
direction. The results below were produced by ``python3 model/intervals.py``,
in Q.2 LSBs and, in parentheses, in sample units.

=====  =====  ========================  ========================  ========  =======
Field  Value  Minimum                   Maximum                   Needed    Width
=====  =====  ========================  ========================  ========  =======
F1     P      -5290 (-1322.50)          5292 (1323.00)            14        14
F1     d2     -4320 (-1080.00)          4320 (1080.00)            14        14
F2     x      -512 (raw sample)         511 (raw sample)          10        10
Q      Q      -2501 (-625.25)           2496 (624.00)             13        13
T      T      -6426 (-1606.50)          6430 (1607.50)            14        14
U      U      -3437 (-859.25)           3432 (858.00)             13        13
=====  =====  ========================  ========================  ========  =======

The drain rows at the bottom of a tile hold finished values. The unscaled
column low s2 lies within -3481 to 3476 (13 bits), and the unscaled column
high d2 needs 14 bits as above.

No level-1 half-step saturates. The largest magnitudes of each pass are
listed below.

==============================  ==============  ==============================
Pass                            Largest value   Where
==============================  ==============  ==============================
Columns                         8541            d1
Rows of the column low          11807           d1
Rows of the column high         22175           d1
==============================  ==============  ==============================

The same run drives the reference model with 168 tiles (all -512, all 511,
checkerboards, stripes, random tiles up to 2048 wide and 300 high, and the
input that maximises the linear part of each bound) and checks that every
observed value lies within its bound. The worst-case inputs come within 4
LSBs of every column bound and within 24 LSBs of every row bound. The run
fails when a width is narrowed (``--width-q 12`` reports that Q needs 13
bits).

8. Masking
==========

8.1 Contrast
------------

Every output subband is masked: HL, LH and HH of levels 1 to 5, and LL5. LL1
to LL4 are not output subbands and are not masked. Each coefficient c is
mapped to an 8-bit contrast value v through the table ``PWL[k]`` (slope in
bits 31 to 16, base in bits 15 to 0, both unsigned), as follows.

======  ===========================================================
Step    Definition
======  ===========================================================
1       m = min(abs(c), 32767)
2       x = min(m >> ``MAG_SHIFT``, 1023)
3       k = x >> 5, f = x & 31
4       v = min(65535, base_k + ((slope_k f) >> 5)) >> 8
======  ===========================================================

The table keeps its 16-bit format, and only the upper byte of the clamped
value is used, so v lies within 0 to 255.

8.2 Neighbourhood and codeblock sums
------------------------------------

S(r, c) is the sum of v over the 3 x 3 neighbourhood of (r, c) in the same
subband. At the subband's edges the same whole-sample mirror as in section 4
is used (index -1 is index 1, index N is index N-2), and along an axis of one
sample every neighbour is the sample itself. Codeblocks are 32 x 32, aligned
to the top left corner of their subband, and partial at the right and bottom
edges. SUM is the sum of S over a codeblock and n the number of coefficients
in it. The rules are the same in every subband of every level.

8.3 Logarithm
-------------

For an integer v >= 1, let p = floor(log2 v), the position of the leading
one, and i the six bits below it, i = ((v << 6) >> p) & 63 (bits below bit 0
count as zero). Then L(v) = 2048 p + T[i], in Q.11, with the 64-entry table
T[i] = floor(2048 log2(1 + i/64) + 0.5). The table starts 0, 46, 91, 135 and
ends 1978, 2001, 2025.

8.4 Scale
---------

The distortion scale of a codeblock is given below::

    scale = clamp(LOGW + L(EPS n) - L(SUM + EPS n), -32768, 32767)

in signed Q4.11, where LOGW is the weight register of the codeblock's subband
(dwtm Interface, section 4) read as a signed value and EPS is the
``EPSILON`` register (0 is taken as 1). This equals log2 of the weight minus
log2(1 + mean / EPS) with mean = SUM / n, and needs no division. L is
monotonic, so the scale never exceeds LOGW.

The largest SUM is 9 x 255 n = 2295 n. With LOGW >= 0 and EPSILON = 1 the
lowest scale is L(n) - L(2296 n), which lies within -22901 to -22825 for
every codeblock size, so every value of ``EPSILON`` from 1 to 65535 is legal.
Only a LOGW below -9867 can bring a scale down to the saturation at -32768.
