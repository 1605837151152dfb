.. ===========================================================================
.. memory_plans.rst : plans for 15 SRAM macros, worked through
.. ===========================================================================

=========================================
Memory Plans for Fifteen Macros
=========================================

1. Purpose
==========

Release 1.0 holds 16 SRAM macros against the 15 of the requirements. The
sixteenth, ``u_lx_llbuf``, is the LL row buffer of the levels 2 to 5
engine. Five plans that would move the LL1 queue and the LL rows into the
space that the column state leaves in the engine's four 256x128 macros were
worked through with the engine's cycle models and a bound, before any change
to the RTL. The plans are described in *dwtm Levels 2 to 5 Engine*, section
8, and their review in *dwtm Design Review*, section 4. No RTL, layout or
sign-off run was made for a 15-macro design, so there are no layout figures
to compare with R25.

2. Present schedule in the free space (plan A)
==============================================

``python3 model/lx_schedule.py --occupancy`` at the strict LL1 timing gave
the peaks below.

========  ======  ===========  ===============  =========  ==========  =======
Width     Height  Queue peak   Row buffer peak  Peak sum   Free space  Result
========  ======  ===========  ===============  =========  ==========  =======
64        128     16           28               40         7,952       Fits
512       128     128          244              244        6,272       Fits
1024      128     256          500              500        4,352       Fits
1984      128     496          496              732        752         Fits
1988      128     498          497              734        720         Over
2044      128     512          511              754        520         Over
2048      128     512          512              756        512         Over
========  ======  ===========  ===============  =========  ==========  =======

A sweep at height 17 in steps of 4 fits at every width up to 1984 and is
over at every width from 1988, on a count of values. At 2048 wide the sum
first passes the free space 354 cycles after pair 0 of an even LL1 row, with
352 queue values and 162 values of the row's own LL2 output, and peaks at
756 after 518 cycles. The count was seen to fail once: with the read of
queue word 0 left out, every tile reported values never read and exited 1,
and with that check off the peak at 2048 x 128 grew from 756 to 1004.

3. Bound for schedules of the present form (plans B and C)
==========================================================

``python3 model/lx_memory_bound.py`` counts what the levels 2 to 5 stream
can carry while an even LL1 row arrives, for schedules in which an even row
emits both of its rows. Its lines at 2048 wide are given below.

.. code-block:: text

   16-bit values, 64-bit columns
     plan      width    held  fewest    bits    free  verdict
     release    2048   768.0   768.0   12288    8192  OVER
     one-lane   2048   651.6   554.7   10426    8192  OVER
     any        2048   645.6   540.4   10329    8192  OVER
   13-bit values, 64-bit columns
     one-lane   2048   651.6   554.7    8471    8192  OVER
     any        2048   645.6   540.4    8392    8192  OVER

Plan B (levels 3 to 5 taking each LL row at once on engines of their own)
holds at least 651.6 values against 512, which is decided. Plan C (plan B
with every stored value in 13 bits) is over by 279 bits, fewer than the
pipeline registers hold, so the bound does not decide it. A width that is
not a whole number of beats stops the bound with exit 2 (seen with 66).

4. Packed column state (plan D)
===============================

Packing the column fields of levels 2 and 3 to bounds scaled from the
level-1 interval analysis (58 and 62 bits a column) leaves 15,360 bits at
2048 wide against about 10,100 for plan A's peak in 13- and 14-bit values.
The plan was not taken further: its bounds are not proved, the macros have
no write mask, so a packed column crosses word edges, and lane 2 would use
232 of the 256 bits a cycle of lines 0 and 1.

5. Split-step schedule (plan E)
===============================

The review of plans A to D showed that an even row need not emit both of
its rows, and plan E was worked out from that. ``python3
model/lx_split_schedule.py`` checks it cycle by cycle, with every SRAM
single-port. Its default run gave the lines below at 2048 wide.

.. code-block:: text

   arithmetic: 4000 columns of split-step passes and 300 rows of both pipes match the reference model
    width height gaps        map   drain in merge fifo margin      held
     2048     17    0     0+S/45    6124  1     1    1    471   512/512
     2048    128    0     0+S/45    6768  2     2    1     21   512/512
   126 tiles, 0 failed, 8 s

The runs below all passed.

=========================================================  ======
Run                                                        Tiles
=========================================================  ======
Default: 64, 68, 128, 512, 1024, 2044 and 2048 wide,       126
heights 1 to 17 and 128
64, 68, 1024, 2044 and 2048 wide at heights 1,900, 4,095   10
Every width from 64 to 2048 in steps of 4, heights 6, 9,   1,988
40 and 128
``--gaps 5 20 40`` at 64, 68 and 2048 wide, 4 runs each    684
Gapped sweep in steps of 20 at heights 40 and 128          642
=========================================================  ======

Every rule of the schedule fails the model when turned off, on 16 tiles at
the strict timing or 30 gapped tiles (*dwtm Levels 2 to 5 Engine*, section
8.5). The queue and the LL slot peak at 512 of the 512 free values at 2048
wide, and the smallest margin of the main lane before a queued pass is 21
cycles there.

6. Outcome
==========

Plans A to C cannot hold the LL storage at 2048 wide, plan D was not taken
further, and plan E fits in its cycle model. The review of plan E (*dwtm
Design Review*, section 4, MP-7 to MP-11) found it not ready for RTL: the
shared slot had no interlock, and its new logic is large. With a time budget
of 16 cycles before each queued pass (``--budget``), the model finds that
every width from 1924 to 2048 misses it, with 1 to 11 cycles of predicted
margin and less with added latency, because the level-3, level-4 and
level-5 passes of one window must all read the shared slot before the queue
reaches it. Its two largest datapaths were then built as trial RTL and
synthesized alone with the block's settings (``make trial-synth``, *Split-Step
Trial Datapaths*): the widened lane 2 takes 5,591 cells (733.2 um2) and the
two-sample row pipe 4,177 cells (545.3 um2), against 5,392 cells for the
row pipe of today and 461 for one registered alpha half-step. Both trials
pass their benches bit-exact against the reference model. With the queues
and word assemblers, which were not built, the block would grow by about
11,000 cells and 1,700 um2, to about 120,000 synthesized cells and about
67% at the floorplan on the frozen outline, against 351 um2 for the macro
saved. It was not built, so the block keeps 16 macros and deviation DR-1
stays open.
