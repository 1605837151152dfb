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

2. Trials T13 to T18: Three Mends on the Frozen Outline
=======================================================

The three mends of this round are tiles of any height (``HEIGHT`` at 32
bits), ``in_tready`` gated by ``rst_n`` so that no input transfer completes
in reset, and the routing script's incremental global route opened before
the repair that follows the global route. Each trial is ``make flow`` or
``make flow-layout`` on the working tree, on the frozen outline, with the
flow pinned to cores 0 to 7.

T13 held the gate and the routing change. Its constraints gave the fall of
``rst_n`` the assertion window as input delays, and the sign-off's ``sdc``
check failed them against the input budget of every port::

    fail input_delay/func: rst_n: [0.12, 0] ns as written at SS (min at most 0, max at least 0.24)

``rst_n`` went back to an asynchronous input with a one-period bound, and
``make reset-window`` took on the gate's path. T14 added the first form of
the height mend, with a 32-bit register in each unit: 86,355 synthesized
cells, 68.7% routed, and -20.6 ps after the ECO. With one shared last line
(T15) it routed at 68.0% and the ECO ended at -23.2 ps on ``scan_en`` to a
clock gate's test enable, a path that the flow's free ``scan_en`` timed at
the functional period. T16 took no setup from ``scan_en`` in the flow and
ended at +9.4 ps, at 68.1%. Its timing sign-off failed the gate's path in
shift mode against the one-period bound, which that mode now lifts to one
shift period. Counting the rows of a level once in the masking unit (T17)
brought the routed utilization to 67.2%, and its worst routed path ran from
``in_tvalid`` to the enable of the ingress's 32-bit line count, which now
moves a cycle after the line end (T18).

The trials' figures are given below, from the flow's reports on its own
parasitics. Cells are those of the synthesis log, and utilization is over
the L's core, with the SRAMs.

=====  =========  ========  ========  =========  =========  ==========  ==========
Trial  Cells,     Routed    ECO WNS   ECO hold   Placed     Routed      Floorplan
       synth      WNS (ps)  (ps)      WNS (ps)   util. (%)  util. (%)   check
=====  =========  ========  ========  =========  =========  ==========  ==========
T13    83,143     -3.9      +6.4      +8.7       65.9       67.7        pass
T14    86,255     -69.3     -20.6     +9.8       67.2       68.7        fail
T15    84,658     -32.5     -23.2     +9.8       66.5       68.0        fail
T16    84,658     +3.7      +9.4      +7.9       66.4       68.1        fail
T17    83,083     -17.1     +5.7      +8.2       65.7       67.2        pass
T18    83,335     +9.0      +6.8      +4.4       65.8       67.2        pass
=====  =========  ========  ========  =========  =========  ==========  ==========

T13's RTL is release 2.0's with the gate. The sign-off's timing checks
on T18 (``signoff run --only slack,sdc,constrained,exceptions,clocks,electrical``)
passed, with setup +8.9 ps at SS and hold +7.3 ps at FF, and ``make
reset-window`` on its parasitics gave 58.1 to 304.1 ps. The path from
``rst_n`` through the gate to ``in_tready`` alone allows falls from 43.7 to
366.4 ps at SS.

3. Run R32: Sign-off of the Three Mends
=======================================

R32 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit
0a08a9b, with ``build`` a link to an empty folder and an empty ``HOME``. It
took 87 minutes. Its flow built trial T18's routed layout again (SHA-256 of
the DEF 6efddfa7...), built the hand-off views, equal to those committed,
and renewed ``runs/signoff.csv``. The verdict was::

    SIGNOFF FAIL dwtm (not signed off): 25 passed; failed: faults; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, record

The open items are the held run ``heights`` (*dwtm Verification*, section
14). ``faults`` failed because two of its planted faults are caught by the
project's clock report, and the clock report fails on the clean layout::

    u_lx_vert.u_lx_line0.u_macro            294.7   298    302.7     8.0     -3.5   -2.1  FAIL
    u_lx_vert.u_lx_line1.u_macro            301.8   298    303.0     1.3    -10.6   -8.5  FAIL
    u_lx_vert.u_lx_line2.u_macro            302.1   426    298.4    -3.7    -11.0  -10.3  FAIL
    u_lx_vert.u_lx_line3.u_macro            304.1   426    297.9    -6.1    -12.9  -12.5  FAIL

The shared engine's clock gate (``u_lx_vert.g_two.u_cycle_gate.u_icg``)
stands 50 to 90 um from its four SRAMs. The ECO fed each SRAM's stub from the gate's own output,
where its estimate was 13.0, 6.3, -0.4 and -3.2 ps of lead, and the routed
stubs took 75 ps from the gate to the SRAM. Run R31's layout had room for
the lead. Sign-off hold at FF is met with these leads, at +7.3 ps worst,
on a masking SRAM's address. Both fault items are listed as open with this
reason, and the next step is to place the gate beside its SRAMs before the
clock tree.

The project's own checks passed except the clock report: the floorplan
check (15 of 15, placed and routed), the four-state reset simulation, the
clock gate, step and LL1 source checks (heights a listed miss), the scan
shift through all 16 chains, the LEF check and its comparison with release
1.0, both models against flat timing, the reset window in both models and
on the layout (58.1 to 304.1 ps against 120 to 290 ps), the worst
endpoints and the track usage (peak 77.3% of M6 over ``u_lx_line1``).

The main figures are given below against run R31.

================================  ==================  ==================
Figure                            R31                 R32
================================  ==================  ==================
Setup WNS, SS                     +8.8 ps             +8.9 ps
Hold WNS, FF                      +9.9 ps             +7.3 ps
Shift setup, SS (``rst_n``)       +580.2 ps           +548.2 ps
Synthesized cells                 82,705              83,320
Placed cells                      95,282              95,840
Cell area                         15,271.7 um2        15,197.7 um2
Routed utilization over the L     67.4%               67.2%
Wire length                       641,857 um          669,508 um
Power in the workload             148.5 mW            148.4 mW
Static drop, VDD and VSS          1.39%, 1.17%        1.48%, 1.53%
Port skew                         16.0 ps             22.4 ps
Clock latency and skew, SS        293.6 and 44.7 ps   300.2 and 39.1 ps
================================  ==================  ==================

The worst setup endpoint is ``u_mask.end_count[10]`` (+8.9 ps, from
``u_mask.width_s9``), then the row pipe of ``u_lx_horz`` and the lane of
``u_lx_vert`` within 13 ps. The worst hold endpoints are the address pins
of ``u_mask_row2`` (+7.3 to +8.0 ps) and scan hops from +10.1 ps.

In a scratch copy with ``tests/cases/heights`` written again from the
generator (``HEIGHT`` = 0 in place of 0x7000, one line), ``signoff run
--only bench,coverage,mutants`` passed coverage and mutants (2 of 2 items,
survivors 0, 16, 25 and 105) and every bench run. That copy is not
committed and changes a held file, so it signs off nothing. Not run in
this round: ``make release`` (the release bars allow nothing open), and
the proofs of the four-lane RTL against release 1.1.

CI at commit 4c3e113, ``.ci/run`` in a fresh clone with an empty ``HOME``
and ``build``, passed 5 of 5 parts in 1,006 s, with the held run
``heights`` printed as a listed miss in the tests, and its flow built R32's
routed layout. Later commits change documents and records only.

4. Trial T19: the Shared Engine's Clock Gate at its SRAMs
=========================================================

R32's clock report failed because the tree builder moves each clock gate to
the centre of its registers: the SRAM clock pins leave the clock nets for
the build, so they do not pull on it. The shared engine's cycle gate
(``u_lx_vert.g_two.u_cycle_gate.u_icg``) stood at (58.5, 94.8) um after
placement and at (52.6, 139.6) um after the tree, 50 to 100 um from its
four SRAM clock pins, which lie along y = 90.1 um from x = 76.8 to 155.8
um. Timed on R32's layout, its output net carried 48 to 53 fF with an 80 to
87 ps slew at SS, the wire to the SRAMs' stubs took 32 to 35 ps and the stub
45 ps, about as long as the gate's two-level tree to the registers.

Two trials in scratch copies, from R32's placed layout, held gates at the
centre of their SRAM clock pins (firm placement and ``dont_touch``) while
the tree was built. Holding all three SRAM gates (level 1, shared engine,
masking) left the shared engine's leads at 16.2 to 34.7 ps but raised the
tree's insertion delay from about 325 to 415 ps and left a mask SRAM at
40.7 ps by the ECO's timer. Holding the shared engine's gate alone left the
tree at 321.0 to 331.8 ps, and the clock report passed with every lead
inside 10 to 40 ps. That is the flow's rule now (``SRAM_CLOCK_GATES``).

On that layout sign-off's timing passed, with hold at FF +1.5 ps on a scan
hop from ``u_lx_vert.line_wdata_q[2][97]`` into a level-1 lane register,
whose clock arrives 40 ps later there. The ECO's scan-hold buffers had
judged that hop on the wires before its last routing (the flow's timer gave
it 4.7 ps on the final wires, under the 10 ps margin). The ECO now repeats
that pass on the final wires; in T19 one pass buffered three scan inputs,
among them this hop.

T19 is the committed flow on the frozen outline: placement is R32's, and
the stages from the tree on are new. Its figures are given below.

==================================  ====================  ====================
Figure                              T18 (R32)             T19
==================================  ====================  ====================
Gate position after the tree        (52.6, 139.6) um      (116.3, 90.2) um
Tree insertion delay, tree step     320.3 to 329.3 ps     321.0 to 331.8 ps
Clock buffers                       758                   776
Shared engine's SRAM leads, SS      -6.1 to 8.0 ps        15.3 to 22.1 ps
All SRAM leads, SS                  -6.1 to 25.0 ps       14.5 to 27.6 ps
ECO setup WNS, SS                   +6.8 ps               +5.0 ps
Scan inputs buffered by the ECO     1                     17
Sign-off setup WNS, SS              +8.9 ps               +7.7 ps
Sign-off hold WNS, FF               +7.3 ps               +6.5 ps
Routed utilization over the L       67.2%                 67.4%
==================================  ====================  ====================

The held gate keeps its synthesized size, ICGx1, which drives one root
buffer. The clock report was run by hand on T19's DEF (CLOCK REPORT PASS),
and so were the two planted faults that it judges, each on a damaged copy:
``sram_clock_late`` failed it with ``u_mask_row2`` at -92.7 ps, and
``port_registers_late`` with four input stream registers and one scan
register outside 30 ps. ``signoff run --only slack,electrical`` passed.
The models were rebuilt from T19 and committed (largest difference to flat
timing 2.36 ps at SS and 2.44 ps at FF).

5. Run R33: Sign-off on Trial T19's Layout
==========================================

R33 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit
c47ada8, with ``build`` a link to an empty folder and an empty ``HOME``. It
took 89 minutes. Its flow built trial T19's routed layout again (SHA-256 of
the DEF 986dc6a2...), built the hand-off views, equal to those committed,
and renewed ``runs/signoff.csv``. The verdict was::

    SIGNOFF OPEN dwtm (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, record

The open items are the held run ``heights`` and the checks that need it
(*dwtm Verification*, section 14), all listed in ``signoff/pending``.
``faults`` passed 16 of 16. The project's own checks all passed: the
floorplan check (15 of 15, placed and routed), the four-state reset
simulation, the clock gate, step and LL1 source checks (``heights`` a
listed miss), the scan shift through all 16 chains, the clock report, the
LEF check and its comparison with release 1.0, both models against flat
timing, the reset window in both models and on the layout (59.5 to 309.6
ps against 120 to 290 ps), the worst endpoints and the track usage (peak
77.7% of M6 over ``u_lx_line1``). The clock report's SRAM leads read::

    u_lx_vert.u_lx_line0.u_macro            286.6   298    301.9    15.3     14.8   20.0  ok
    u_lx_vert.u_lx_line1.u_macro            280.5   298    302.0    21.5     20.9   26.2  ok
    u_lx_vert.u_lx_line2.u_macro            278.3   426    300.5    22.1     23.1   27.6  ok
    u_lx_vert.u_lx_line3.u_macro            280.2   426    300.4    20.2     21.3   25.6  ok
    CLOCK REPORT PASS: 21423 registers, 15 SRAMs (207 s)

The main figures are given below against runs R31 and R32.

================================  ==================  ==================  ==================
Figure                            R31                 R32                 R33
================================  ==================  ==================  ==================
Setup WNS, SS                     +8.8 ps             +8.9 ps             +7.7 ps
Hold WNS, FF                      +9.9 ps             +7.3 ps             +6.5 ps
Shift setup, SS (``rst_n``)       +580.2 ps           +548.2 ps           +565.4 ps
Synthesized cells                 82,705              83,320              83,320
Placed cells                      95,282              95,840              95,840
Cell area                         15,271.7 um2        15,197.7 um2        15,289.4 um2
Routed utilization over the L     67.4%               67.2%               67.4%
Wire length                       641,857 um          669,508 um          671,070 um
Power in the workload             148.5 mW            148.4 mW            148.7 mW
Static drop, VDD and VSS          1.39%, 1.17%        1.48%, 1.53%        1.45%, 1.66%
Port skew                         16.0 ps             22.4 ps             23.4 ps
Clock latency and skew, SS        293.6 and 44.7 ps   300.2 and 39.1 ps   309.8 and 40.0 ps
================================  ==================  ==================  ==================

The worst setup endpoint is ``u_lx_horz.u_pipe.g_step[2].u_step.g_odd.wait_lower[12]``
(+7.7 ps, from the step before it), then ``u_mask.total_low_s5[15]`` and
the row pipe of ``u_lx_horz`` within 10.6 ps. The worst hold endpoint is
the input port register ``u_ingress.port_data[5]`` (+6.5 ps, from
``in_tdata[5]``), then scan hops from +8.5 ps.

Not run in this round: ``make release`` (the release bars allow nothing
open), and the proofs of the four-lane RTL against release 1.1.

CI at commit c47ada8, ``.ci/run`` in a fresh clone with an empty ``HOME``
and ``build``, passed 5 of 5 parts in 1,190 s, with the held run
``heights`` printed as a listed miss in the tests; its flow built R33's
routed layout, and its equivalence part proved the routed netlist equal to
the RTL. Later commits change documents and records only.

6. Run R34: Release 2.1
=======================

The held testbench case ``heights`` was renewed in the locked files: its
one-line tile after the heights 1 to 17 now writes ``HEIGHT`` = 0, as the
case generator writes it, and its expected coefficients, scales and counts
are unchanged. Commit d9f2d56 copies it in and empties
``signoff/pending``; the RTL, constraints and flow are those of commit
c47ada8 and run R33. Release 2.1 is commit d9f2d56.

R34 is ``make release`` in a fresh clone at commit d9f2d56, with ``build``
a link to an empty folder and an empty ``HOME``, followed by ``make
handoff``. It rebuilt the netlist and every layout stage to the GDS, ran the
timing ECO, built the hand-off views, ran ``signoff run signoff/dwtm.toml
--release`` and the project's own checks. The routed DEF is the same file as
trial T19's and R33's (SHA-256 986dc6a2...), so every layout figure equals
theirs. The verdict of the sign-off command with the release bars is given
below, in the order of completion::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  crossings    3 of 3 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  electrical   13 of 13 items passed, 1030 s
    PASS  parasitics   3 of 3 items passed, 1030 s
    PASS  slack        42 of 42 items passed, 1035 s
    PASS  corners      11 of 11 items passed, 1035 s
    PASS  bench        15 of 15 items passed, 1037 s
    PASS  coverage     3 of 3 items passed, 1166 s
    PASS  routing      6 of 6 items passed, 1245 s
    PASS  exceptions   3 of 3 items passed, 1806 s
    PASS  constrained  19 of 19 items passed, 1813 s
    PASS  clocks       10 of 10 items passed, 1813 s
    PASS  sdc          20 of 20 items passed, 1814 s
    PASS  power        3 of 3 items passed, 1875 s
    PASS  macros       15 of 15 items passed, 2007 s
    PASS  rtl          7 of 7 items passed, 2129 s
    PASS  ir           2 of 2 items passed, 2162 s
    PASS  gatesim      24 of 24 items passed, 2341 s
    PASS  drc          3 of 3 items passed, 3387 s
    PASS  mutants      2 of 2 items passed, 3402 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 595 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna, levels

``frozen`` freezes nothing in this configuration, the kit has no antenna
rules, and no macro is a hardened block (``levels``). ``bench`` passed the
twelve runs with ``heights`` among them, and ``gatesim`` the same runs on
both netlists (24 of 24). Coverage read 99.6% of lines and 99.5% of
branches. The mutant check caught 27 of the 30 drawn over all modules and
19 of the 20 in control logic, with survivors 0, 16, 25 and 105 (*dwtm
Verification*, section 6). ``rebuilt`` found the committed LEF and both
timing models equal to the rebuilt ones, and they are byte-equal;
``record`` found each of the 21 main figures at its value in
``runs/signoff.csv``; the faults check saw all 16 planted faults caught.
The RTL comparison rests 878 of its 66,044 compare points on 20,000 random
cycles, and the DRC deck ran on 130 of the die's 648 windows.

The project's own checks on the same layout are listed below.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Floorplan and scan check, placed    15 of 15, 65.8% of the L, 15 macros
Floorplan and scan check, ECO       15 of 15, 67.4% of the L, 9.4% SLVT, frozen
                                    outline, 2,887 sliced registers on their
                                    scripted sites
Four-state reset simulation         FOURSTATE PASS
Clock gate, step and LL1 check      GATE CHECK PASS, 12 runs, no listed miss
Scan shift simulation               SCAN SHIFT PASS, 16 chains
Clock report                        CLOCK REPORT PASS, 21,423 registers, 15 SRAMs,
                                    the shared engine's four leading by 15.3 to
                                    22.1 ps
LEF check, LEF against release 1.0  9 of 9; LEF COMPARE PASS, pin edges and order
Models against flat timing          Largest difference 2.36 ps at SS and 2.44 ps
                                    at FF (input hold of ``in_tdata[39]``)
Reset window in the models          Both models fail a fall at 100 and 300 ps
                                    and pass one at 120, 200 and 290 ps
Reset window on the layout          59.5 to 309.6 ps derived, 120 to 290 ps
                                    stated
Worst endpoints                     Setup +7.7 ps at SS
                                    (``u_lx_horz`` row pipe), hold +6.5 ps at FF
                                    (``in_tdata[5]`` to ``u_ingress.port_data[5]``)
Track usage                         Peak 77.7% of M6 over ``u_lx_line1``
==================================  ==============================================

``make release`` ended with status 0 after 5,879 s (98 minutes), and
``make handoff`` then had nothing to rebuild (3 s). The machine's memory in
use, sampled every 15 s, peaked at about 22 GB of 47 GB. The figures of the
sign-off command equal R33's: setup +7.7 ps at SS, hold +6.5 ps at FF,
shift +565.4 ps at SS, cell area 15,289.4 um2, wire length 671,070 um,
148.7 mW in the workload, port skew 23.4 ps, clock latency 309.8 ps and
skew 40.0 ps at SS. The layout picture that the flow drew is byte-equal to
``runs/layout.png``.

CI at commit d9f2d56, ``.ci/run`` in a fresh clone with an empty ``HOME``
and ``build``, passed 5 of 5 parts in 1,377 s. The testbench ran the
twelve runs at both lane counts with no listed miss, ``heights`` among
them, and the tall case and the reset fall bench passed; its flow built
R34's routed layout (the same DEF), and its equivalence part proved the
routed netlist equal to the RTL. Later commits change documents and records
only.
