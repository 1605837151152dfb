.. ===========================================================================
.. release_notes.rst : releases of the dwtm block
.. ===========================================================================

===========================
dwtm Release Notes
===========================

1. Release 2.1
==============

Release 2.1 mends three faults of release 2.0. Tiles may have any height
(``HEIGHT`` keeps its 32 bits), ``rst_n`` gates ``in_tready`` so that no
input transfer completes at an edge at which ``rst_n`` is low, and the
routing script opens its incremental global route before the repair that
follows the global route. The shared engine's clock gate is held at the
centre of its four SRAMs' clock pins while the clock tree is built. The
outline, the ports, the stream formats other than ``HEIGHT`` and the
register map are those of release 2.0.

Release 2.1 is commit d9f2d56, signed off by run R34 (*Runs After Release
2.0*, section 6): ``make release`` in a fresh clone at that commit, with an
empty ``HOME`` and ``build``. Its flow built the routed layout of trial T19
and run R33 again, with the DEF's SHA-256 starting 986dc6a2. The sign-off
command ended ``SIGNOFF PASS dwtm: 31 passed`` with the release bars, ``signoff/pending`` is
empty, the faults check saw each of the 16 planted faults caught, and
``record`` found every figure at its value in ``runs/signoff.csv``. The
project's own checks passed on the same layout. Later commits add documents
and records only. The figures below are those of R34.

1.1 Changes for integration
---------------------------

Every change that chip integration sees against release 2.0 is given below,
with the figures of run R34 beside those of run R31.

======================================  ======================================  ======================================
Item                                    Release 2.1 (run R34)                   Release 2.0 (run R31)
======================================  ======================================  ======================================
``HEIGHT``                              Bits 31 to 0, any height from 1 to      Bits 11 to 0, 1 to 4,095 lines
                                        2\ :sup:`32` - 1 lines
Scale stream codeblock row              Modulo 64, in a subband of more than    Up to 63
(``cbs_tdata[26:21]``)                  2,048 rows
``in_tready`` in reset                  Low at every edge at which ``rst_n``    Cleared at the first edge after the
                                        is low, through a gate from ``rst_n``   fall; a beat taken there was
                                                                                discarded
Timing models                           An arc from ``rst_n`` to ``in_tready``  No arc from ``rst_n`` to an output
                                        in both, beside the window's checks
Reset assertion window                  120 to 290 ps after the edge at the     The same (115.3 to 292.8 ps derived)
                                        ``clk`` pin (59.5 to 309.6 ps derived)
MTBF at SS, assumed settling constant   14,000 years (36 days at twice the      20 years (1 day)
                                        constant), ``in_tready`` not counted
Setup and hold WNS                      +7.7 ps at SS, +6.5 ps at FF            +8.8 ps, +9.9 ps
Scan chains                             16, of 1,338 or 1,339 flops; the 13     16 of 1,351 flops
                                        of 1,339 return the complement
Cells, synthesized and placed           83,320 and 95,840                       82,705 and 95,282
Routed utilization over the L           67.4%                                   67.4%
Power in the workload                   148.7 mW                                148.5 mW
Static drop, VDD and VSS                1.45%, 1.66%                            1.39%, 1.17%
LEF                                     Unchanged                               The same
======================================  ======================================  ======================================

1.2 What was run
----------------

The runs behind release 2.1 are given below.

==============================  ==================================================================
Run                             What it did
==============================  ==================================================================
T13 to T19                      Trials that laid out the mends on the frozen outline; T19 holds
                                the shared engine's clock gate beside its SRAMs
R33                             ``make signoff`` with ``--record`` in a fresh clone at c47ada8,
                                89 minutes, on T19's layout, which wrote ``runs/signoff.csv``
R34                             ``make release`` in a fresh clone at d9f2d56, 98 minutes. The same
                                routed DEF as T19 and R33.
                                ``SIGNOFF PASS dwtm: 31 passed`` with the release bars, ``record`` 21 of 21,
                                faults 16 of 16, views equal to the committed ones. Every project
                                check passed
CI at commit d9f2d56            ``.ci/run`` in a fresh clone: 5 of 5 parts passed in 1,377 s, and
                                its flow built the routed DEF of R34
==============================  ==================================================================

1.3 Not run and open
--------------------

The items below were not run or stay open in release 2.1.

* The RTL at four lanes is not proven equal to release 1.1's: the height
  and reset mends change six of its units on purpose. The twelve testbench
  runs and the tall case pass at four lanes.
* No scan capture patterns or ATPG were made, so fault coverage is not
  known. Only the shift is simulated, without delays.
* The SRAM views are typical-only and carry a 10% derate, so the paths
  through them, the workload power and the static drop are estimates. The
  GDS holds the SRAMs as LEF abstracts, which DRC and LVS take as black
  boxes.
* The DRC deck runs on the windows that the sign-off command samples. The
  kit has no antenna rules and no LVS deck.
* No tile of more than 4,320 lines is simulated: the vector format holds
  heights below 65,536, and the testbench's input store about 8,190 lines
  at 64 wide.
* Mutants 0, 16, 25 and 105 survived the sign-off's draw of R34 (27 of 30
  and 19 of 20 caught). They make the same changes as survivors of earlier
  draws, answered in *dwtm Verification*, section 6.
* The sign-off's RTL comparison rests 878 of its 66,044 compare points on
  random cycles; the flow's own proof of the routed netlist against the RTL
  covers them.

1.4 Open deviations and known weaknesses
----------------------------------------

DR-8 stays open until the requirement owner accepts it (section 2.4). The
known weaknesses are listed below.

* The margins are +7.7 ps of setup at SS, in the levels 2 to 5 engine's row
  pipe, and +6.5 ps of hold at FF, at an input port register. At a top,
  hold inside a block can read a few picoseconds worse than alone.
* The routed utilization, 67.4%, lies near the floorplan check's band edge
  of 68%.
* The reset's assertion window, 120 to 290 ps after a rising edge at the
  ``clk`` pin, lies before the mean register arrival at SS, so a reset
  controller clocked as the neighbours are must launch the fall from the
  edge before. Outside the window ``in_tready`` can change while the
  source samples it.
* The drain at the end of a tile takes about twice the cycles of four
  lanes, and the LL1 source rules make the ingress hold two cycles after a
  gapped line of odd ``BEATS``.
* The L shape of the LEF is read only with a technology LEF that defines
  the ``OVERLAP`` layer, which the kit's has commented out.

2. Release 2.0
==============

Release 2.0 is the two-lane block. The sizing rule of *dwtm Specification*,
section 5, sets ``LANES`` to whichever of 2 and 4 comes nearest the planned
80,000 placed cells, and on the measured counts two lanes place 95,282
cells against 122,936 at four. The block therefore takes one input beat
every two cycles, runs two level-1 lanes with two line SRAMs each on
alternate words, runs the levels 2 to 5 engine at one column a cycle and
the masking unit at two coefficients a cycle. Its RTL is frozen at commit
caf697e, and its outline was derived again from the two-lane netlist at 64%
over the L.

Release 2.0 is commit fac92ea, signed off by run R31 (*Run R31: Release
2.0*): ``make release`` and then ``make handoff`` in a fresh clone at that
commit, with an empty ``HOME`` and ``build``. Its flow built the routed
layout of runs R29 and R30 again, with the DEF's SHA-256 starting cc968a74.
The sign-off command ended ``SIGNOFF PASS dwtm: 31 passed`` with the
release bars, with ``frozen``, ``antenna`` and ``levels`` not applicable,
``signoff/pending`` is empty, the faults check saw each of the 16 planted
faults caught, and ``record`` found every figure at its value in
``runs/signoff.csv``. The project's own checks passed on the same layout.
Later commits add documents only. The figures below are those of R31.

2.1 Changes for integration
---------------------------

Every change that chip integration sees against release 1.1 is given below,
with the figures of run R31 beside those of release 1.1 (run R27, which its
release run R28 repeated).

======================================  ======================================  ======================================
Item                                    Release 2.0 (run R31)                   Release 1.1 (run R27)
======================================  ======================================  ======================================
Level-1 lanes (``LANES``)               2                                       4
Ports, stream formats, register map     Unchanged                               The same
Input acceptance within a line          One data beat every two cycles.         One data beat a cycle, and one
                                        ``in_tready`` is low in the cycle       refused cycle after a line of odd
                                        after every accepted data beat          ``BEATS``
Input rate within a line at 680 ps      735 M beats/s, 2.94 Gsamples/s. A       1.47 G beats/s, 5.88 Gsamples/s. A
(1.47 GHz)                              2048-sample line takes 1,024 cycles     2048-sample line takes 512 cycles
                                        (696 ns)                                (348 ns)
Line-end idle cycles (workload)         1, at the end of a tile's first line    0
Line latency (workload)                 21 cycles at every width                25 cycles (26 at an odd ``BEATS``)
Stream use, input offered in every      Input 50%, level-1 50% in an odd line   Input 100%, level-1 100% and 50%,
cycle and every TREADY high             and 25% in an even line, levels 2 to    levels 2 to 5 100% and at most 50%
                                        5 50% in the pass of an odd LL1 row
                                        and at most 25% of a pair of LL1 rows
                                        at 2048 x 128
Tile-end drain and inter-tile gap,      3,553 and 3,555 cycles                  1,809 and 1,811 cycles
workload (512 x 128)
Levels 2 to 5 drain at 2048 x 128,      10,954 of the tile's 145,123 cycles     5,490 of 72,586 cycles
cycle model
``lx_tready`` low, cycle model at       A burst of up to 8 cycles in the pass   At most 3 cycles, consecutive or
2048 x 128                              of an odd LL1 row, 19 in an even        not, in each odd LL1 row's pass, or
                                        row's pass and 9 between rows, with     the block stops
                                        no stop
Outline                                 350.46 x 175.23 um (61,411.1 um2)       375.30 x 187.65 um (70,425.0 um2)
Notch                                   157.734 x 87.750 um, corner at          168.912 x 93.960 um, corner at
                                        (192.726, 87.480) um                    (206.388, 93.690) um
Pin edges, layers and order along       Unchanged, those of release 1.0, held   Those of release 1.0
each edge                               by the LEF comparison
Pin positions                           Moved with the outline (table below)    Those of release 1.0
``clk`` pin                             x 86.604 um, in the horizontal          x 125.964 um, in the middle channel
                                        engine's channel                        of the level-1 lanes
Supply pins                             32 M9 and 16 M8 straps of each rail     34 M9 and 17 M8 straps of each rail
Reset assertion window                  120 to 290 ps after the rising edge     40 to 200 ps
                                        at the ``clk`` pin (derived 115.3 to
                                        292.8 ps)
Reset window in the views               Checks on the fall of ``rst_n`` in      Not carried, left to the chip
                                        both models (hold 120 ps, setup 390
                                        ps) and input delays of the fall in
                                        ``dwtm_func.sdc``
SRAM macros                             15 (eight 256x128, six 256x64, one      15, the same
                                        256x32), 15,800.4 um2
Synthesized and placed cells            82,705 and 95,282                       100,873 and 122,936
Scan flops and chains                   21,616 in 16 chains of 1,351            25,888 in 16 chains of 1,618
SLVT share                              8.0%                                    10.8%
Utilization of the L at floorplan,      64.0%, 65.8%, 67.4%                     61.8%, 63.6%, 65.7%
placed and routed
Setup slack, ``func``, SS / TT / FF     +8.8 / +113.9 / +159.6 ps               +2.4 / +96.8 / +144.4 ps
Hold slack, ``func``, SS / TT / FF      +24.7 / +15.9 / +9.9 ps                 +16.7 / +11.9 / +6.8 ps
Setup slack, ``shift``, SS              +580.2 ps, on the ``rst_n`` maximum     +498.4 ps
                                        delay
Mean register arrival, SS / FF          285.4 / 167.9 ps                        291.5 / 173.0 ps
Port registers from the mean, SS        -13.6 to +14.4 ps                       -13.2 to +12.2 ps
SRAM clock leads at SS                  14.8 to 27.2 ps                         15.4 to 28.8 ps
Timing models against flat timing       Within 1.25 ps, at the input setup      Within 0.86 ps
                                        of ``l1_tready`` at FF
Static drop, VDD / VSS                  1.39% / 1.17%                           1.36% / 1.48%
Workload power                          148.5 mW, 80.3 mW of it SRAM            177.8 mW, 80.4 mW of it SRAM
                                        estimates                               estimates
Workload tile (512 x 128)               36,848 cycles, about 3.7 uJ             18,464 cycles, about 2.2 uJ
======================================  ======================================  ======================================

The block draws less power but takes twice the cycles for a tile, so a tile
costs about 1.7 times the energy of release 1.1 (the power times the
workload's cycles at 680 ps). The input rate within a line is half that of
release 1.1, and the source must hold a refused beat until it is taken.

Every pin keeps its edge, its layer and its place in the order along its
edge, and the LEF comparison of ``make signoff`` holds each new LEF to the
frame of release 1.0 (*dwtm Verification*, section 12). The positions move
with the smaller outline, as given below for each group (pin centres in um).

===================================  ===========  =================================  =================================
Ports                                Edge         Release 2.0 (run R31)              Release 1.1 (run R27)
===================================  ===========  =================================  =================================
``in_*`` (68)                        West         y 4.332 to 170.892, pitch 2.448    y 4.428 to 183.228, pitch 2.640
                                                  to 2.496                           to 2.688
``l1_*`` (83)                        Notch floor  y 87.140, x 195.660 to 346.476,    y 93.350, x 209.388 to 371.244,
                                                  pitch 1.824 to 1.872               pitch 1.968 to 2.016
``lx_*`` (51)                        Notch wall   x 192.386, y 90.300 to 171.324,    x 206.048, y 96.540 to 183.708,
                                                  pitch 1.584 to 1.632               pitch 1.728 to 1.776
``rst_n``, ``clk``, ``scan_en``      South        x 85.644 to 87.564                 x 125.004 to 126.924
``cbs_*`` (35)                       South        x 184.524 to 217.164               x 209.484 to 242.124
``scan_in``, ``scan_out`` (32)       South        x 10.764 to 330.444, one pair      x 11.724 to 355.404, one pair
                                                  under each chain's stripe          under each chain's stripe
===================================  ===========  =================================  =================================

The reset assertion window is derived by ``make reset-window`` from the
routed layout's paths from ``rst_n`` to the port registers, so it moved with
the new layout. It is stated in *dwtm Interface*, section 9.1. Release 2.0
also gives it to the chip, which release 1.1 left to check it alone. Both
timing models carry a ``hold_rising`` constraint of 120 ps and a
``setup_rising`` constraint of 390 ps (the 680 ps period less 290 ps) on the
fall of ``rst_n`` against the rising edge of ``clk``, so a fall earlier than
120 ps or later than 290 ps after the edge fails the chip's timing. The
hand-off constraints of ``func`` carry
``set_input_delay -clock clk -fall -min 120`` and ``-fall -max 290`` on
``rst_n``, with a comment that names the window. ``make check-reset-views``
times each model in a small wrapper with the fall at 100, 120, 200, 290 and
300 ps, and requires a failure at 100 and 300 ps and a pass at the others.
The committed models were written again from the database of run R30 with
the window added, and are otherwise equal to those that R30 built. R31
built them again, byte-equal to the committed ones (*dwtm
Integration Notes*, section 4.1).

2.2 What was run
----------------

The runs behind release 2.0 are given below.

==============================  ==================================================================
Run                             What it did
==============================  ==================================================================
R29                             ``make flow``, ``make handoff`` and ``make signoff`` with
                                ``--record``, the first full pass of the frozen RTL. The sign-off
                                run failed only on two planted faults still written for the
                                four-lane RTL. Once they were rewritten, the faults check caught
                                all 16
R30                             The whole ``make signoff`` with ``--record`` in a fresh clone, 1 hour
                                51 minutes. The same routed DEF as R29. ``SIGNOFF PASS``: timing
                                in both modes at every corner, gate-level simulation,
                                equivalence, coverage (99.6% of lines, 99.5% of branches),
                                mutants (27 of 30 and 18 of 20 caught), the 16 planted faults, DRC,
                                LVS, IR drop and the goals. The project's checks passed: floorplan
                                (15 of 15, placed and routed), four-state reset simulation, clock
                                gate, step and LL1 source checks, scan shift through all 16
                                chains, clock report, LEF check and comparison with release 1.0,
                                both models against flat timing, worst endpoints and the reset
                                window (115.3 to 292.8 ps derived, 120 to 290 ps stated)
CI at commit 311f7d4            ``.ci/run`` in a fresh clone: 6 of 6 parts passed in 1,773 s, and
                                its flow built the routed DEF of R30
``make equiv-release-units``    The RTL at four lanes proven equal to release 1.1 from the reset
                                for all seven units that take ``LANES``, ``l1_vert`` since its
                                four-lane drain has no wait register (commit cf39710)
T12                             ``make release`` at commit 899cd7e, before the changes of the
                                review: ``SIGNOFF PASS``, 31 passed, with the release bars; its own
                                checks were stopped to leave the machine to R31
R31                             ``make release`` and ``make handoff`` in a fresh clone at fac92ea,
                                103 minutes. The same routed DEF. ``SIGNOFF PASS dwtm: 31
                                passed`` with the release bars, ``record`` 21 of 21, faults 16 of
                                16, views byte-equal to the committed ones. Every project check
                                passed, both models against the reset window among them
CI at commit fac92ea            ``.ci/run`` in a fresh clone: 5 of 5 parts passed in 965 s, and
                                its flow built the routed DEF of R31
==============================  ==================================================================

2.3 Not run and open
--------------------

The items below were not run or stay open in release 2.0.

* No scan capture patterns or ATPG were made, so fault coverage is not
  known. Only the shift is simulated, without delays.
* The SRAM views are typical-only and carry a 10% derate, so the paths
  through them, the workload power and the static drop are estimates. The
  GDS holds the SRAMs as LEF abstracts, which DRC and LVS took as black
  boxes.
* The DRC deck ran on the windows that the sign-off command samples, 130 of
  the die's 648, and its 88,413 markers in 15 rules that stock blocks also
  break were not judged. The kit has no antenna rules and no LVS deck, so
  no antenna check was made and LVS traced the metal and vias to the cells'
  pins without extracting a device.
* The sign-off's RTL comparison rests 883 of its 66,654 compare points (the
  two-lane horizontal engine's ``partial_d1`` registers) on 20,000 random
  cycles, not on a proof. The flow's own proof of the netlist against the
  RTL (``make equiv``) covers them.
* The whole block at four lanes is not proven equal to release 1.1's in
  one proof, which gives no answer with 496 of release 1.1's registers
  unpaired (*dwtm Verification*, section 13.4). Its seven units are, and
  the twelve testbench runs at four lanes give release 1.1's figures.
* The clock report measures ``func`` only. The shift mode was timed by the
  sign-off run.
* Mutants 0, 16, 26, 105 and 107 survived the sign-off's draw (*dwtm
  Verification*, section 6). The held bench has no reset between two
  complete tiles, the one case in which 107 changes an output, and the
  levels 2 to 5 engine's unit bench catches it there.

2.4 Open deviations and known weaknesses
----------------------------------------

DR-6 is closed, because both lane counts build and the rule chose two. DR-1 stays
closed. The deviation below stays open until the requirement owner accepts
it.

=====  =====================================================================
Item   Deviation
=====  =====================================================================
DR-8   The 27-cycle latency holds for every line's produced row. The last
       two rows of each level-1 subband leave after the last line, as the
       drain, and the next tile waits for the drain
=====  =====================================================================

The known weaknesses are listed below.

* The margins are +8.8 ps of setup at SS, inside the one-column lane of the
  levels 2 to 5 engine, and +9.9 ps of hold at FF.
* A fall of ``rst_n`` outside the window of 120 to 290 ps can clear the
  ports one edge apart or leave a handshake register metastable. The MTBF
  rests on an assumed settling constant. Counted from the mean register
  arrival, the window at SS runs from 165.4 ps before to 4.6 ps after the
  edge (*dwtm Integration Notes*, section 4).
* The drain at the end of a tile takes about twice the cycles of four
  lanes, and the masking unit's final rows at half a word a cycle lengthen
  it further.
* The LL1 source rules that the levels 2 to 5 engine relies on are a
  sufficient bound, so the ingress holds two cycles after a line of odd
  ``BEATS`` with a gap, which shows as line-end idle cycles in gapped
  input.
* An input beat taken at the first edge after ``rst_n`` falls is discarded,
  although the neighbour counts it as sent.
* The L shape of the LEF is read only with a technology LEF that defines
  the ``OVERLAP`` layer, which the kit's has commented out.
* The block is 80% above the requirements' estimate of 53,000 cells at two
  lanes, because the configuration registers, the egress units, the masking
  unit's queues and accumulators and the levels 2 to 5 scheduler and row
  pipe do not scale with the lanes.

3. Release 1.1
==============

Release 1.1 is commit eb178fd, signed off by run R28 (*Runs R27 and R28:
Release 1.1*): ``make release`` and then ``make handoff`` in a fresh clone
with an empty ``build`` at commit a202586. The sign-off command ended
``SIGNOFF PASS dwtm: 31 passed`` with the release bars, ``signoff/pending``
is empty, the faults check saw each of the 15 planted faults caught, and
``record`` found every figure within its bound of ``runs/signoff.csv``,
which run R27 (``make signoff`` at commit 78b5cac) had renewed from the
same routed layout. The project's own checks passed on the same layout.
The report of the worst endpoints stopped at FF in R27 and R28 on the name
of an SRAM's bus pin. Commit eb178fd mends that script and changes nothing
else but documents, and the report was run again there on R28's build. The
figures below are those of R27, which R28 repeated.

Release 1.1 replaces the levels 2 to 5 engine (*dwtm Levels 2 to 5 Engine*).
One lane now runs every pass of every level at up to two columns a cycle,
one row pipe takes two samples a cycle, and every LL1 pair is issued in the
cycle after it arrives, so the engine needs no LL1 queue. The LL rows that
wait for the next level fit the four line SRAMs, and the 256x32 LL row
buffer ``u_lx_llbuf`` is gone. The block therefore has the 15 SRAM macros of
the requirements (eight 256x128, six 256x64 and one 256x32), and deviation
DR-1 is closed.

For integration the changes are given below, with the figures of release
1.0.1 (run R26) in parentheses.

======================================  ======================================
Item                                    Release 1.1 against 1.0.1
======================================  ======================================
Ports, pin positions, pin edges         Unchanged
Outline, notch, LEF, obstructions       Unchanged, the LEF is the same file
                                        as release 1.0's
SRAM macros                             15, 15,800 um2 (16, 16,152 um2). The
                                        256x32 ``u_lx_llbuf`` is gone
Levels 2 to 5 stream                    A beat in every cycle of each odd
                                        LL1 row's pass, 512 of 512 cycles at
                                        2048 wide (at most 416 of any 512
                                        cycles), in the engine's cycle models.
                                        At most 50% of the cycles of an LL1
                                        row pair at 2048 x 128
``lx_tready``                           Low for at most 3 cycles, consecutive
                                        or not, in each odd LL1 row's pass,
                                        else the block stops (no condition
                                        stated)
Reset assertion window                  40 to 200 ps after the edge at the
                                        ``clk`` pin, on run R27 (60 to
                                        490 ps, on run R23)
Timing models (``dwtm_ss.lib``,         Renewed. The largest difference from
``dwtm_ff.lib``)                        flat timing is 0.86 ps (3.37 ps), at
                                        the input setup of ``l1_tready`` at
                                        FF
Setup slack, ``func``, SS / TT / FF     +2.4 / +96.8 / +144.4 ps (+3.7 /
                                        +111.1 / +155.7 ps)
Hold slack, ``func``, SS / TT / FF      +16.7 / +11.9 / +6.8 ps (+15.4 /
                                        +9.5 / +5.5 ps)
Setup slack, ``shift``, SS              +498.4 ps (+554.6 ps), on the
                                        ``rst_n`` maximum delay
Static drop, VDD / VSS                  1.36% / 1.48% (1.32% / 1.33%)
Workload power                          177.8 mW (188.5 mW), 80.4 mW of it
                                        SRAM estimates (85.0 mW)
Mean register arrival, SS / FF          291.5 / 173.0 ps (325.3 / 192.5
                                        ps), to which the port budgets refer
SRAM clock leads at SS                  15.4 to 28.8 ps (16.4 to 28.5 ps)
Placed cells                            122,936, 10.8% SLVT (125,110, 12.0%)
======================================  ======================================

The ports and their timing budgets are those of release 1.0.1. The levels 2
to 5 stream now comes in bursts of one beat a cycle, so the block coder must
keep to the ``lx_tready`` condition of *dwtm Interface*, section 10, or the
whole block stops (*dwtm Integration Notes*, section 2.1). The reset
assertion window was derived again on the routed layout of release 1.1 by
``make reset-window``, on R27's build and in run R28, and is narrower than
the window of run R23 that release 1.0.1 gave.

4. Release 1.0.1
================

Release 1.0.1 is commit 1fe7a6d, signed off by run R26 (*Run R26: Release
1.0.1*): ``make release`` and then ``make handoff`` in a fresh clone with an
empty ``build``. The sign-off command ended ``SIGNOFF PASS dwtm: 31
passed`` with the release bars, ``signoff/pending`` is empty, and the
project's own checks passed on the same layout.

It is release 1.0 with three changes, made to widen the timing margins.
The shared engine's lane-2 tap is registered from the SRAM read data, one
stage ahead of its multiply, with no change of latency or behaviour at any
port. The router's timer times inputs that carry one signal as sign-off's
timer does. The timing ECO brings every SRAM clock lead back into its window
after routing, and gives a scan input that hangs on a failing path's net a
buffer of its own.

For integration the changes are given below.

======================================  ======================================
Item                                    Release 1.0.1 against 1.0
======================================  ======================================
Ports, pin positions, pin edges         Unchanged
Outline, notch, LEF, obstructions       Unchanged, the LEF is the same file
SRAM macros                             Unchanged, 16
Timing models (``dwtm_ss.lib``,         Renewed; the largest difference from
``dwtm_ff.lib``)                        flat timing is 3.37 ps (1.32 ps
                                        before), at the input setup of
                                        ``scan_in[2]`` at FF
Setup slack, ``func``, SS               +3.7 ps (+1.1 ps)
Hold slack, FF                          +5.5 ps (+2.9 ps)
Static drop, VDD / VSS                  1.32% / 1.33% (1.20% / 1.77%)
Workload power                          188.5 mW (189.2 mW), 85.0 mW of it
                                        SRAM estimates
SRAM clock leads at SS                  16.4 to 28.5 ps (11.2 to 24.2 ps)
Placed cells                            125,110, 12.0% SLVT (125,052, 10.8%)
======================================  ======================================

The views, the open deviations and what was not run were as for release
1.0, with the margins of R26. Deviation DR-1 was still open. The plan for
15 macros that fits the line SRAMs (*dwtm Levels 2 to 5 Engine*, section
8.5) is not built.

5. Release 1.0
==============

Release 1.0 is the first hand-off of ``dwtm``, the wavelet transform and
visual masking block of the 8K camera encoder, as one flat ASAP7 hard block
with 16 SRAM macros, clocked at 680 ps. Its placement, pins, clock, reset,
scan, power and views are described in *dwtm Integration Notes*.

The release is commit fcac2af, signed off by run R25 (*Run R25: Release
1.0*): ``make release`` and then ``make handoff`` in a fresh clone with an
empty ``build``. The sign-off command ended ``SIGNOFF PASS dwtm: 31
passed`` with the release bars, where nothing may be open, and
``signoff/pending`` is empty. The project's own checks passed on the same
layout, and the faults check saw each of their eleven planted faults caught.

The main figures of run R25 are given below.

======================================  ======================================
Figure                                  Run R25
======================================  ======================================
Setup slack, ``func``, SS               +1.1 ps
Hold slack, FF                          +2.9 ps
Static drop, VDD / VSS                  1.20% / 1.77% (3% each)
Workload power                          189.2 mW, 84.9 mW of it SRAM estimates
Models against flat timing              within 1.32 ps at every port
Die area                                70,425.0 um2 (375.30 x 187.65 um)
Placed cells                            125,052, 10.8% SLVT
======================================  ======================================

6. Views
========

``make handoff`` builds every view into ``build/handoff/``, running the
flow stages that they need. The LEF and both Liberty models are also
committed in ``views/``, and ``make update-views`` renews them from the last
hand-off. From release 2.0 on, both models and ``dwtm_func.sdc`` carry the
assertion window of ``rst_n``. The views are listed below.

=============================================  ===========================================
Files                                          Content
=============================================  ===========================================
``dwtm.gds``                                   Routed layout, SRAMs as LEF abstracts
``dwtm.lef``                                   Abstract: the L, M1 to M7 obstructions,
                                               supply pins on M8 and M9
``dwtm_ss.lib``, ``dwtm_ff.lib``               Port timing models of ``func`` at SS and FF,
                                               with the window of ``rst_n``
``dwtm.v``, ``dwtm_lvs.v``                     Routed netlist, netlist for LVS
``dwtm_ss.spef``, ``dwtm_ff.spef``             Parasitics of the routed wires
``dwtm_func.sdc``, ``dwtm_shift.sdc``          Constraints of each mode, in ``func`` with
                                               the window of ``rst_n``
=============================================  ===========================================

7. Release 1.1: open deviations and known weaknesses
====================================================

The deviations below stay open until the requirement owner accepts them.
DR-1, 16 SRAM macros against the 15 required, is closed by release 1.1.

=====  =====================================================================
Item   Deviation
=====  =====================================================================
DR-6   ``LANES`` = 2 is accepted by the requirements but is not built
DR-8   The 27-cycle latency holds for every line's produced row. The last
       two rows of each level-1 subband leave after the last line, as the
       drain, and the next tile waits for the drain
=====  =====================================================================

The known weaknesses are listed below.

* The margins are thin. In run R27 setup was met by 2.4 ps at SS and
  hold by 6.8 ps at FF (3.7 and 5.5 ps in run R26).
* A low ``lx_tready`` for more than three cycles, consecutive or not, in
  the pass of an odd LL1 row stops the whole block
  (*dwtm Interface*, section 10). In the stall bench a 2048 x 128 tile with
  ``lx_tready`` low in 0.5% of the cycles at random was stopped for 12
  cycles.
* Counted from the mean register arrival, to which the port budgets refer,
  the reset assertion window lies before the clock edge at SS (*dwtm
  Integration Notes*, section 4). A reset controller clocked as the
  neighbours are must launch the fall from the edge before.
* A fall of ``rst_n`` outside the assertion window of *dwtm Interface*,
  section 9.1, can clear the ports one edge apart or leave a handshake
  register metastable. The MTBF rests on an assumed settling constant.
  An output beat transferred at the second edge is whole, since the output
  data registers take only the control reset.
* An input beat taken at the first edge after ``rst_n`` falls is discarded,
  although the neighbour counts it as sent.
* The SRAM views are typical-only and carry a 10% derate, so the paths
  through them, the workload power and the static drop are estimates.
* The GDS holds the SRAMs as LEF abstracts, which DRC and LVS took as black
  boxes.
* The L shape of the LEF is read only with a technology LEF that defines
  the ``OVERLAP`` layer, which the kit's has commented out.
* Scan capture was not simulated, and no test patterns or fault coverage
  exist.

8. Release 1.1: not run
=======================

The shift mode was timed by the sign-off run, but the clock report measures
only ``func``. The kit has no antenna rules, so the sign-off run made no
antenna check. It has no LVS deck either, so LVS traced the metal and vias
to the cells' pins and extracted no device. In run R27 DRC ran on 145 of the
die's 722 windows, and its 107,097 markers in 17 rules that stock blocks also
break were not judged. The report of the worst endpoints stopped at FF in
runs R27 and R28 and was run again with the mended script on R28's build.
The unit benches of levels 2 to 5 and the ``lx_tready`` stall bench are not
part of ``make signoff``, and were run by hand on the RTL of run R27 (*dwtm
Verification*, section 10).
