.. ===========================================================================
.. interface.rst : ports, registers and stream formats of dwtm
.. ===========================================================================

=====================
dwtm Interface
=====================

1. Overview
===========

``dwtm`` receives one component tile at a time on the input stream, runs five
levels of the irreversible 9/7 wavelet transform on it, and returns the
level-1 detail subbands on the level-1 stream, the subbands of levels 2 to 5
on the levels 2 to 5 stream, and one distortion scale per codeblock of every
output subband on the scale stream. Every stream is AXI4-Stream with TVALID
and TREADY. A transfer takes place on a rising edge of ``clk`` at which both
are high. The arithmetic is defined in *dwtm Arithmetic* and by the
reference model, which is bit-exact with the RTL. The ports and formats are
the same at both values of ``LANES`` (*dwtm Specification*, section 1), and
only the rates of sections 3.3 and 10 differ.

All ports are synchronous to ``clk``, except ``rst_n``. Every input is
registered at the port, and every output comes from a register, except that
``rst_n`` also gates ``in_tready`` (section 9).

2. Ports
========

The ports of ``dwtm`` are listed below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================
``clk``                in     1       Clock, 680 ps in functional mode
``rst_n``              in     1       Asynchronous reset, active low
``scan_en``            in     1       Scan shift enable, low in functional mode
``scan_in``            in     16      Scan chain inputs
``scan_out``           out    16      Scan chain outputs
``in_tdata``           in     64      Four samples, or one register write
``in_tuser``           in     1       1 marks a configuration beat
``in_tlast``           in     1       Line end, not used by the block
``in_tvalid``          in     1       Input beat valid
``in_tready``          out    1       Input beat accepted
``l1_tdata``           out    64      Four level-1 coefficients
``l1_tuser``           out    16      Subband and position
``l1_tlast``           out    1       Last beat of a subband row
``l1_tvalid``          out    1       Level-1 beat valid
``l1_tready``          in     1       Level-1 beat accepted
``lx_tdata``           out    32      Two coefficients of levels 2 to 5
``lx_tuser``           out    16      Level, subband and position
``lx_tlast``           out    1       Last beat of a subband row
``lx_tvalid``          out    1       Levels 2 to 5 beat valid
``lx_tready``          in     1       Levels 2 to 5 beat accepted
``cbs_tdata``          out    32      One codeblock scale and its position
``cbs_tlast``          out    1       Last scale of the tile
``cbs_tvalid``         out    1       Scale valid
``cbs_tready``         in     1       Scale accepted
=====================  =====  ======  ==========================================

The scan ports exist in the RTL so that the layout and the RTL have the same
ports. ``scan_out`` is driven low in the RTL. Scan flip-flops and chains are
inserted in the layout flow.

3. Input stream
===============

3.1 Data beats
--------------

A data beat (``in_tuser`` = 0) carries four horizontally adjacent samples of
one line. Lines are sent top to bottom and each line left to right, as
``BEATS`` beats per line and ``HEIGHT`` lines per tile. The block counts beats
and lines itself, so ``in_tlast`` has no effect on the transform. A tile ends
with its last beat, and the next data beat starts a new tile.

The sample fields of a data beat are given below. Bits 10 to 15 of each field
are ignored.

===============  ===========================================================
Bits             Content
===============  ===========================================================
``[9:0]``        Sample at column 4b (b is the beat index within the line)
``[25:16]``      Sample at column 4b + 1
``[41:32]``      Sample at column 4b + 2
``[57:48]``      Sample at column 4b + 3
===============  ===========================================================

With ``FORMAT`` = 0 a sample is unsigned and the block subtracts 512 (DC
level shift). With ``FORMAT`` = 1 it is two's complement. The transform
always sees signed 10-bit values.

3.2 Configuration beats
-----------------------

A configuration beat (``in_tuser`` = 1) writes one 32-bit register. Its data
is ``in_tdata[31:0]`` and its address ``in_tdata[39:32]``. The remaining bits
are ignored, and so is a write to an address that is not in the register map.

A register write goes to a pending register set. The pending set is copied to
the active set when the first data beat of a tile is accepted, so a write
takes effect at the next tile that starts after it. A configuration beat may
arrive at any time, in the middle of a tile too, and never changes the tile in
progress. Several writes to one address before a tile starts leave the last
value.

3.3 Acceptance
--------------

``in_tready`` is low while the block is in reset, for one cycle after the
last beat of every line with an odd number of beats, while any output stream
holds the engines, and from the last beat of a tile until the block has
emitted every output of that tile. Configuration beats are accepted whenever
``in_tready`` is high, between tiles too.

At ``LANES`` = 2 ``in_tready`` is also low in the cycle after every accepted
data beat. Within a line it is therefore high in every other cycle while the
input offers a beat in every cycle, and a line of W samples takes W/2
cycles. With input offered in every cycle, no line end adds an idle cycle
beyond that rhythm, with an odd number of beats too, apart from one cycle at
the end of a tile's first line. The extra refused cycle of four lanes after
a line with an odd number of beats does not occur. After a line of an odd
number of beats with a gap inside it, the engines wait two more cycles, and
``in_tready`` falls once the ingress queue holds the beats that arrive in
them.

4. Register map
===============

The registers are write-only. Values are taken as shown when the pending set
is copied to the active set. Reset returns both sets to the defaults.

=========  ==============  ========  =========  =====================================
Address    Name            Bits      Default    Meaning
=========  ==============  ========  =========  =====================================
0x00       ``BEATS``       [9:0]     128        Beats per line; below 16 taken as
                                                16, above 512 as 512
0x01       ``HEIGHT``      [31:0]    128        Lines per tile; 0 taken as 1
0x02       ``FORMAT``      [0]       0          1 = signed samples
0x03       ``EPSILON``     [15:0]    256        Masking epsilon in contrast units;
                                                0 taken as 1
0x04       ``MAG_SHIFT``   [3:0]     5          Right shift of the coefficient
                                                magnitude ahead of the table
0x08-0x17  ``LOGW_<sb>``   [15:0]    0          log2 of the weight of output
                                                subband sb, signed Q4.11
0x20+k     ``PWL[k]``      [31:0]    see text   Segment k of the contrast table,
                                                slope in [31:16], base in [15:0]
=========  ==============  ========  =========  =====================================

The tile width is 4 x ``BEATS`` samples, so every width is a whole number of
beats, from 64 to 2048. Only bits 9 to 0 of ``BEATS`` are kept, and the
clamp applies to them. The tile height is ``HEIGHT`` lines, from 1 to
2\ :sup:`32` - 1 at every width. All 32 bits are kept, and a write of 0 is
taken as 1. The default of
segment k is base 2048 k and slope
2048, which maps the shifted magnitude linearly.

Each output subband has its own weight register. The HL, LH and HH subbands
of level L are at address 0x08 + 3 (L - 1) + b - 1, with b = 1 for HL, 2 for
LH and 3 for HH, and LL5 is at 0x17. The addresses are listed below.

=========  =========================  =========================================
Level      Addresses                  Registers
=========  =========================  =========================================
1          0x08, 0x09, 0x0A           ``LOGW_HL1``, ``LOGW_LH1``, ``LOGW_HH1``
2          0x0B, 0x0C, 0x0D           ``LOGW_HL2``, ``LOGW_LH2``, ``LOGW_HH2``
3          0x0E, 0x0F, 0x10           ``LOGW_HL3``, ``LOGW_LH3``, ``LOGW_HH3``
4          0x11, 0x12, 0x13           ``LOGW_HL4``, ``LOGW_LH4``, ``LOGW_HH4``
5          0x14, 0x15, 0x16, 0x17     ``LOGW_HL5``, ``LOGW_LH5``, ``LOGW_HH5``,
                                      ``LOGW_LL5``
=========  =========================  =========================================

5. Level-1 stream
=================

A level-1 beat carries four coefficients of one row of one level-1 detail
subband, in signed 16-bit form with two fractional bits. Coefficient i of the
beat is ``l1_tdata[16i+15:16i]`` and lies at column 4 ``l1_tuser[7:0]`` + i of
the subband. A subband row of N coefficients takes ceil(N/4) beats, and the
unused coefficients of its last beat are zero.

The fields of ``l1_tuser`` are given below.

===========  =================================================================
Bits         Content
===========  =================================================================
``[15:14]``  Subband: 1 HL1, 2 LH1, 3 HH1
``[13:8]``   Row within the subband, modulo 64
``[7:0]``    Beat index within the subband row
===========  =================================================================

``l1_tlast`` marks the last beat of each subband row. Within one subband,
beats leave in raster order. The order between subbands is free. LL1 stays
inside the block.

6. Levels 2 to 5 stream
=======================

A beat carries two coefficients of one row of one subband of levels 2 to 5,
coefficient i in ``lx_tdata[16i+15:16i]`` at column 2 ``lx_tuser[7:0]`` + i.
The unused coefficient of the last beat of an odd-length row is zero.

The fields of ``lx_tuser`` are given below.

===========  =================================================================
Bits         Content
===========  =================================================================
``[15:13]``  Level, 2 to 5
``[12:11]``  Subband: 0 LL (level 5 only), 1 HL, 2 LH, 3 HH
``[10:8]``   Row within the subband, modulo 8
``[7:0]``    Beat index within the subband row
===========  =================================================================

``lx_tlast`` marks the last beat of each subband row. Within one subband,
beats leave in raster order. The order between subbands and levels is free.

7. Scale stream
===============

Each beat carries the distortion scale of one 32 x 32 codeblock of an output
subband: HL, LH or HH of levels 1 to 5, or LL5. Codeblocks are aligned to the
subband's top left corner, so those at the right and bottom edges can be
smaller. An output subband of W_s x H_s coefficients has
ceil(W_s / 32) x ceil(H_s / 32) scales, and an empty subband (LH and HH when
H = 1) has none.

===========  =================================================================
Bits         Content
===========  =================================================================
``[15:0]``   Scale, signed Q4.11
``[20:16]``  Codeblock column
``[26:21]``  Codeblock row, modulo 64
``[28:27]``  Subband: 0 LL (level 5 only), 1 HL, 2 LH, 3 HH
``[31:29]``  Level, 1 to 5
===========  =================================================================

Within one subband, scales leave in raster order of codeblocks, and a
codeblock row leaves once the subband row that completes it has been
processed. The last codeblock row of a subband leaves after the subband's
last row. The order between subbands is free. ``cbs_tlast`` marks the last
scale of the tile.

8. Flow control
===============

Each output stream has a FIFO in front of its port. While its TREADY is low
the FIFO fills, and once fewer than four entries are free every engine holds
through a registered stall. ``in_tready`` is low in every cycle in which the
engines will hold, so no input beat waits inside the block and no output
data is lost. A held engine keeps its state and resumes where it stopped.
While every TREADY stays high and the input offers a beat in every cycle,
the block accepts one beat per cycle within each line at four lanes and one
beat every two cycles at two lanes (section 10).

Where requests meet on one resource, the outcome is as follows.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Configuration beat during a tile       Accepted; takes effect at the next tile
Two writes to one register             The later one holds
TREADY low on any output               That stream's FIFO fills, then every
                                       engine holds and ``in_tready`` falls; no
                                       data is lost
TREADY low on two outputs at once      As for one; each stream resumes when
                                       its own TREADY rises
Data beat offered between tiles        Held until the previous tile has left
                                       the block, then starts the next tile
``BEATS`` outside 16 to 512            Clamped to the range
``EPSILON`` = 0                        Taken as 1
A scale outside Q4.11                  Saturated to -32768 or 32767
Reset in the middle of a transfer      See section 9
=====================================  ========================================

9. Reset
========

``rst_n`` may fall at any time. ``in_tready`` is the ready register of the
ingress gated by ``rst_n``, so it falls with ``rst_n``, and no input
transfer completes at an edge at which ``rst_n`` is low. When ``rst_n``
falls within the window of section 9.1, ``in_tready`` is low at the first
rising edge of ``clk`` after the fall, and every TVALID is cleared at that
edge. An output transfer may still complete there, because the receiver
sampled the handshake of the cycle before, and the beat that it takes is
whole and valid. An output beat that has not been taken by that edge is
withdrawn, so its TVALID falls without a transfer, and the receiver must
treat the beat as never sent. No transfer completes at any later edge while
``rst_n`` is low. Clearing the TVALIDs on a clock edge keeps them inside the
timing that the receivers rely on, and the window keeps the fall of
``in_tready`` inside the input's. The control logic behind the ports is
reset one cycle later.

While ``rst_n`` is low, every engine's clock gate is open, every control
register returns to its reset value and both register sets return to their
defaults. The tile in progress is abandoned, and its outputs that have not
left are lost. Datapath registers and memories are not cleared, and no
output depends on their content after reset.

``rst_n`` must stay low for at least 8 cycles of ``clk``. Its release is
synchronized through two stages. ``in_tready`` rises no later than 6 cycles
after ``rst_n`` rises, and the first beat then offered starts a new tile.

9.1 Assertion window
--------------------

The flip-flops of the synchronizer are cleared as soon as ``rst_n`` falls,
and its output clears the registers below, which take it as data at a clock
edge like any other input. Each of them takes the clear at the first edge
whose setup its own path from ``rst_n`` meets, and these paths differ in
length.

The registers that take the clear as data are listed below.

==================================  ====  =============================================
Register                            Bits  Drives
==================================  ====  =============================================
``u_ingress.in_tready``             1     ``in_tready``, with ``rst_n``
``u_ingress.port_valid``            1     Acceptance of the beat taken at the edge
``u_egress_l1.u_fifo.out_valid``    1     ``l1_tvalid``
``u_egress_lx.u_fifo.out_valid``    1     ``lx_tvalid``
``u_egress_cbs.u_fifo.out_valid``   1     ``cbs_tvalid``
``rst``                             1     Control reset, one edge later
==================================  ====  =============================================

The data registers of the output streams (TDATA, TUSER and TLAST, held in
``out_data`` of each egress FIFO)
take the control reset ``rst`` and not the port clear, so they are cleared
one or two edges after their TVALID, while TVALID is low.

Every register above takes the clear at one edge, and ``in_tready`` falls
inside its output budget for that edge, when ``rst_n`` falls between 120 ps
and 290 ps after a rising edge at the ``clk`` pin. The window is derived by
``make reset-window`` on the routed layout (run R34), with sign-off's
parasitics, derates and clock uncertainty at SS, FF and TT, from the paths
to the registers and the gate's path to ``in_tready``. The early end is set
by ``rst`` at FF (59.5 ps) and the late end by the scale stream's TVALID
register at SS (309.6 ps). On the gate's path alone any fall from 48.3 to
364.6 ps would do. The window is rounded inwards to 10 ps and kept at 120 to
290 ps. A fall in it is a synchronous assertion, for example from a reset
controller clocked by ``clk``. Only the cases of section 9.2 that have no
effect at the ports can then arise.

The block's own constraints leave ``rst_n`` asynchronous, so the sign-off
does not check the window. The timer does not follow the synchronizer's
clear on to the registers, and an input delay on ``rst_n`` would hold it to
the input budget of every port. Both hand-off timing models carry the window
instead, as a hold check of 120 ps and a setup check of 390 ps (the period
less 290 ps) on the fall of ``rst_n`` against the rising edge of ``clk``,
beside the arc from ``rst_n`` to ``in_tready``, so the chip's timing fails a
fall outside it (*dwtm Integration Notes*, section 4.1).

9.2 Assertion outside the window
--------------------------------

A fall outside the window, between 390 ps before and 120 ps after a rising
edge at the ``clk`` pin, can reach some of these registers before an edge
and the rest after it. Each register then takes the clear at one of two
consecutive edges, called edge 1 and edge 2 below, and a register whose setup
or hold the fall just misses can go metastable (section 9.3). Each port
follows its own registers, so different ports can be cleared at different
edges.

The outcome at the ports when some registers take the clear at edge 2 and
the rest at edge 1 is given below.

=======================================  ============================================
Taken at edge 2                          Outcome at the ports
=======================================  ============================================
None                                     As at the start of this section
Every register of one output port        That port behaves as at the start of this
                                         section, one edge later. One more transfer
                                         can complete on it at edge 2, with a beat
                                         that is whole and in order
``u_ingress.in_tready``                  None. ``rst_n`` holds ``in_tready`` low
``u_ingress.port_valid``                 None. The beat taken at edge 1 is
                                         discarded by the control reset instead
The TVALID register of an output         TVALID stays or goes high for one more
                                         cycle with the beat that the FIFO gives
                                         it, whole, since the data registers take
                                         no part of the clear. A receiver whose
                                         TREADY is high at edge 2 takes that beat
``rst``                                  None. The control reset follows one edge
                                         later, while the ports are held clear
=======================================  ============================================

Whatever the division, an output beat transferred at edge 2 is whole and in
order, and no transfer completes on any port after edge 2 while ``rst_n`` is
low. Outside the window the gate's path can also bring the fall of
``in_tready`` to the source too late for edge 1 or while the source samples
it, so that the source may count a beat as sent at edge 1 or see
``in_tready`` change. Such a beat is discarded, as is any beat that the
ingress took at edge 1 or edge 2. The data
registers of the outputs took the port clear as well until they were moved
to the control reset. A TVALID register taken at edge 2 ahead of some of its
data registers could then complete a transfer with zeroed fields, because
the windows in which a TVALID register and its data registers took the clear
overlapped.

9.3 Resolution time and MTBF
----------------------------

A TVALID register that goes metastable at edge 1 must settle before the
receiver samples its port at edge 2. The time it has for this, beyond its
normal clock-to-output delay, is the output setup slack of its port's
register path, as ``make reset-window`` gives it on sign-off's parasitics
(run R34). That slack allows for the register's clock-to-output delay, the
path to the pin, the port's output budget (*dwtm Integration Notes*,
section 2) and the clock uncertainty. The ready register of the ingress is
not counted, because ``rst_n`` holds ``in_tready`` low whenever that
register takes the clear.

The resolution time of each port at each corner is given below, with the
port's output budget.

==============  ======  ======  ======  ======
Port            Budget  TT      SS      FF
==============  ======  ======  ======  ======
``l1_tvalid``   240 ps  249 ps  181 ps  289 ps
``lx_tvalid``   240 ps  275 ps  213 ps  313 ps
``cbs_tvalid``  305 ps  227 ps  164 ps  263 ps
==============  ======  ======  ======  ======

A failure is counted whenever one of these three ports has not settled at
edge 2. With :math:`t_i` the resolution time of port :math:`i`,
:math:`T` = 680 ps and :math:`R` the rate at which ``rst_n`` falls at a
random time,

.. math::

   \mathrm{MTBF} = \frac{1}{R \sum_i (T_0 / T) \, e^{-t_i / \tau}}

The cell library gives neither the settling time constant :math:`\tau` nor
the window :math:`T_0` of its flip-flops, so both are assumed. :math:`\tau`
is taken as 5 ps at TT and 7 ps at SS, :math:`T_0` as 20 ps, and :math:`R`
as one assertion per second.

The resulting MTBF is given below, and in the last column with
:math:`\tau` doubled.

======  ============  ==============================  ========================
Corner  :math:`\tau`  MTBF                            MTBF at 2\ :math:`\tau`
======  ============  ==============================  ========================
TT      5 ps          :math:`5 \times 10^{13}` years  6,700 years
SS      7 ps          14,000 years                    36 days
======  ============  ==============================  ========================

The MTBF falls in proportion to :math:`R` and :math:`T_0`, and it depends
most on :math:`\tau`. At SS ``cbs_tvalid``, with the shortest resolution
time, gives nine tenths of the failures and ``l1_tvalid`` most of the rest. The data registers of the outputs are not counted, because they take
the control reset and not the clear. ``port_valid`` and ``rst`` are not
counted either, because the control reset that follows discards whatever
they pass on.

10. Timing of the streams
=========================

The figures below hold while every TREADY is high and the input offers a beat
in every cycle. W is the tile width and H its height. At two lanes the
cycle that ``in_tready`` refuses after every beat (section 3.3) is not an
idle cycle.

==============================  =================================  =================================
Figure                          ``LANES`` = 4                      ``LANES`` = 2
==============================  =================================  =================================
Beats accepted within a line    One per cycle, no idle cycle       One every two cycles, no idle
                                                                   cycle
Idle cycles at a line end       At most 16 (one for an odd         At most 16
                                ``BEATS``)
Line latency                    At most 27 cycles (definition      At most 27 cycles
                                below)
Inter-tile gap                  Given in the specification         Given in the specification
==============================  =================================  =================================

At four lanes the levels 2 to 5 stream carries a beat in every cycle while
the block works on the pass of an odd LL1 row, in which the stream carries
that row's LH2 and HH2 beats, ``BEATS`` cycles in every four input lines,
and less in the other lines. A low ``lx_tready`` fills the FIFO of that
stream, and the block stops once fewer than four of its eight entries are
free (section 8). The FIFO holds one beat in steady flow, so the figures of
the table above hold while ``lx_tready`` is low for at most three cycles,
consecutive or not, in the pass of each odd LL1 row. Outside those passes the
block absorbs 8 to 11 consecutive low cycles during an even row's pass and
5 or more between rows. With ``lx_tready`` low in 0.5% of the cycles at
random, a 2048 x 128 tile is stopped for 21 cycles in the engine's cycle
model and for 12 in the stall testbench, and every stop holds the input
within a line and adds to the line latency.

At two lanes the engine pushes at most one beat every two cycles, in every
pass and in the drain, so beats come in consecutive cycles only while the
FIFO drains after a low ``lx_tready``. The pass of an odd LL1 row, in which
the stream carries that row's LH2 and HH2 beats, takes 2 x ``BEATS`` cycles
in every four input lines. The FIFO and its stop rule are the same. In the engine's cycle model at
2048 x 128 the block absorbs a burst of low ``lx_tready`` of up to 8 cycles
in the pass of an odd LL1 row, 19 in an even row's pass and 9 between rows,
and a ``lx_tready`` low in every second cycle of a whole odd-row pass. Low
at random in 0.2 to 20% of the cycles, it never stops the block there. A
stop holds the input within a line and adds to the line latency, as at four
lanes. In the stall testbench on the whole two-lane block, single low cycles
in up to 20% of the cycles never stop it, and bursts of 16 low cycles stop
it from 0.5% of the cycles on.

Line i of a tile, for 4 <= i <= H-1, produces one level-1 row. An even line
produces HL1 row (i-4)/2, and an odd line produces LH1 and HH1 rows (i-5)/2.
Its latency is the number of cycles from the edge that accepts its last beat
to the edge that transfers the last beat of the rows it produces. The last
two rows of each level-1 subband are produced after the last line, as the
drain of the tile, and their timing is given in the specification.
