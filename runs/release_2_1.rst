.. ===========================================================================
.. release_2_1.rst : measurement M1 and the runs after release 2.0
.. ===========================================================================

==================================
Runs After Release 2.0
==================================

1. Measurement M1: Stream Timing at the Ports
=============================================

Several figures in the documents of release 2.0 came from the cycle models
and were not true of the block at its ports. M1 measured them on the RTL of
commit 549c12d with a small Verilator bench that is not kept in the
repository. The bench wrote ``BEATS`` and ``HEIGHT``, offered a data beat in
every cycle with every TREADY high, and counted edges from the first data
beat that the port took. Internal handshakes were read through hierarchical
names. No data was checked.

The four-lane figures at 2048 wide are given below, in edges after the first
input beat. The drain runs from the last LL1 pair taken by the levels 2 to 5
engine to the last beat pushed into its egress FIFO.

======  ==============  ===============  ==============  ========  ==================
Height  Last LL1 pair   Last ``lx``      Last scale      Drain     Stated before
                        beat at the
                        port
======  ==============  ===============  ==============  ========  ==================
1       533             1,207            1,258           672       1,718, drain 670
2       2,069           2,743            2,976           672       2,230, drain 670
4       3,605           6,299            6,350           2,692     6,300, drain 2,692
17      10,773          16,527           16,576          5,752     16,528, drain 5,752
128     67,093          72,585           72,634          5,490     72,586, drain 5,490
======  ==============  ===============  ==============  ========  ==================

The documents count the tile time to one edge after the last levels 2 to 5
beat, as the rows of heights 4, 17 and 128 show. At heights 1 and 2 the
cycle model had let the last LL1 pair come straight after the input, while
in the block it waits for the level-1 drain (3B + 25 = 1,561 cycles at
H = 2). The corrected rows are 1,208 cycles with a drain of 672 (55.6%) and
2,744 cycles with a drain of 672 (24.5%), in *dwtm Specification*, section
6, and *dwtm Levels 2 to 5 Engine*, section 6.

At two lanes the level-1 drain of a one-line tile, from the edge that takes
the tile's last beat to the edge that transfers its last level-1 beat, was
21 cycles at ``BEATS`` 16, 17, 18, 19, 112 and 512, against the 20 that the
cycle model gives. At four lanes it was 24 at even and 25 at odd ``BEATS``,
as stated.
