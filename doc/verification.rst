.. ===========================================================================
.. verification.rst : top-level testbench, runs and figures of dwtm
.. ===========================================================================

=====================
dwtm Verification
=====================

1. Testbench
============

The top-level testbench ``dwtm_tb`` drives the ports of ``dwtm`` and checks
every beat that leaves the block against the reference model. It sees the
design through its ports alone. For each run, the vector generator writes the
input beats (register writes and the samples of one or more tiles) and the
beats that the model expects on each stream, grouped by subband. The bench
holds one queue of expected beats for each subband: three for the level-1
stream, sixteen for levels 2 to 5 and three for the scale stream.

The input beats are offered in order, one in every cycle, or with random
cycles without a new beat where the run asks for gaps. A beat that has been
offered stays offered, unchanged, until it is taken. Each output's TREADY is
held high, or drawn at random for each stream with occasional low bursts of
up to 63 cycles. The bench changes its outputs on the falling edge of
``clk`` and samples the block on the rising edge.

Each transferred output beat is compared, TDATA, TUSER and TLAST, with the
head of the queue of its subband, which is taken from ``l1_tuser[15:14]``,
``lx_tuser[15:11]`` or ``cbs_tdata[31:27]``. The beats of one subband must
therefore leave in raster order, while subbands may interleave freely. A run
ends when every input beat has been taken and every queue is empty. The
bench then waits 256 more cycles, in which no beat may leave, and prints
``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Every run starts with ``rst_n`` low for 8 cycles, the specification's minimum.
It falls before the first rising edge of ``clk`` and rises 8 periods later,
so that both changes lie between edges. A reset in the middle of a run, of
the same length, falls 0.3 of a period after a rising edge. From the fall on,
the bench holds every TREADY high and offers an input beat, so that any
transfer after the first edge is seen. A tile that has begun before a reset
is closed: the beats it sent before the reset are checked, and its remaining
expected beats are dropped. The first input beat after a reset is offered in
the first cycle after ``rst_n`` rises.

A watchdog ends the run with ``BENCH FAIL`` when no transfer takes place on
any port for 20,000 cycles, or when the run exceeds the cycle limit of its
case. A run also stops after its twentieth error.

2. Runs
=======

The runs are listed below. Sizes are width x height in samples, and the rules
are sections of *dwtm Interface*. Runs without stalls or gaps also hold the
timing figures of section 10 to their limits (section 3).

==========================  ==============================================  ========================================  ===========
Run                         Drives                                          Checks                                    Rules
==========================  ==============================================  ========================================  ===========
``workload``                512 x 128 on the register defaults, input       Every beat, the register defaults,        4, 10
                            offered in every cycle, every TREADY high,      the figures of section 4
                            then the first beat of a second tile
``narrow``                  64 x 255, 68 x 1900, then 64 x 4095             Line ends at the narrowest width, an      4, 5, 7, 10
                                                                            odd height, row fields past 64,
                                                                            four codeblock rows, the masking
                                                                            queues near their deepest fill,
                                                                            2048 HL1 rows and 64 codeblock
                                                                            rows
``wide``                    2044 x 20 (511 beats a line), 2048 x 8          Odd ``BEATS``, the widest line, odd       3.3, 10
                            checkerboard of 0 and 1023, 68 x 37,            widths at deeper levels, one LL
                            1028 x 61 (257 beats a line)                    slot buffer written over in place
``wide``, seed 6            As ``wide``, with no new input beat in 30%      Odd numbers of idle cycles within and     3.3, 8
                            of cycles                                       between lines at odd ``BEATS``
``b2b``                     2048 x 34, then 512 x 40. The second tile's     Every beat and scale of both tiles,       3.2, 4, 8
                            width, height, table, weights, shift and        the tile in progress keeps its
                            epsilon are written in the middle of the        registers, the later of two writes
                            first, ``EPSILON`` twice, with two unmapped     holds, the inter-tile gap
                            addresses and with ``in_tdata[63:40]`` set
``heights``                 18 tiles of heights 1 to 17 and ``HEIGHT`` =    One-row levels, empty subbands, the       3.1, 4, 8
                            0 for a one-line tile, widths 64 to 128         clamps of ``BEATS`` and ``HEIGHT``,
                            with ``BEATS`` = 5 and ``BEATS`` with bit 10    ignored sample bits and ``in_tlast``
                            set; all 0, all 1023 and checkerboards; set
                            bits 10 to 15 in samples, random
                            ``in_tlast``; 2048 x 2 with ``BEATS`` = 700
``backpressure``, seed 1    256 x 48, 128 x 33, 600 x 24 and 800 x 20,      No beat lost or changed while held,       8
                            TREADY low in 40% of cycles, no new input       four, three and two LL slot buffers
                            beat in 25%
``backpressure``, seed 2    As seed 1, TREADY low in 75% of cycles          As seed 1                                 8
``reset``                   A reset in the middle of a tile, with beats     No transfer during reset,                 9, 3.2, 4
                            moving on every port and random TREADY, a       ``in_tready`` within 6 cycles of the
                            tile on the register defaults, a reset in       release, both register sets back to
                            the drain of the next tile, a tile, three       their defaults, a complete tile after
                            resets in 64 x 24 tiles while rows of levels    each reset, no state of a cut row
                            2 to 5 pass the row pipe, a last tile           left in the lane or the row pipe
``epsilon``                 ``EPSILON`` 1 with a steep table, a shift of    Scale saturation at both ends of          4, 8
                            0 and ``LOGW_HH1`` = -32768, ``EPSILON``        Q4.11, ``EPSILON`` = 0 taken as 1
                            65535 with ``LOGW_HL1`` = 32767, and
                            ``EPSILON`` written as 0x30000
``signed``                  ``FORMAT`` = 1 with random samples, the         Both sample formats, ``FORMAT`` read      3.1, 4
                            signed extremes -512 and 511, then              from bit 0 only
                            ``FORMAT`` written as 2
``randstart``               A random start state, then 128 x 24 on the      Reset from any state, the defaults,       9, 8
                            defaults and eight tiles of 64 to 96 x 20, no   input gaps at the narrowest widths
                            new input beat in 10% of cycles
==========================  ==============================================  ========================================  ===========

3. Checks
=========

The checks of the bench are listed below. A failed check prints one line
that starts with ``ERROR`` and gives the cycle.

==========================================================  ===================  =========
Check                                                       Runs                 Rule
==========================================================  ===================  =========
Every output beat equals the model's: TDATA, TUSER, TLAST   All                  5, 6, 7
Beats of one subband leave in raster order                  All                  5, 6, 7
``cbs_tlast`` is set on the last scale of each tile only    All                  7
No beat leaves beyond those expected, of no subband, or     All                  5, 6, 7
after the last one; every expected beat leaves
TVALID stays high and TDATA, TUSER and TLAST stay           All                  8
unchanged while TREADY is low
No input beat is taken from a tile's last data beat until   All                  3.3
the edge that transfers the tile's last output
From the second rising edge after ``rst_n`` falls until it  All                  9
rises, ``in_tready`` and every TVALID are low
``in_tready`` is high by the seventh rising edge after      All                  9
``rst_n`` rises
No idle cycle within a line                                 Without stall, gaps  10
At most 16 idle cycles at each line end within a tile       Without stall, gaps  10
A line's latency is at most 27 cycles                       Without stall, gaps  10
==========================================================  ===================  =========

An input beat taken at the first edge after ``rst_n`` falls is counted as
lost, and an output beat transferred at that edge is checked like any other.

4. Figures
==========

Every figure is measured at the ports and counted in rising edges of ``clk``.
A latency from one edge to another is the difference of their numbers. The
workload prints the figures below as ``FIGURE`` lines, and every run prints
``FIGURE cycles`` with its length. The other runs print the same measures,
the largest over their tiles, on a line of their own.

======================  ======================================================
Figure                  Definition
======================  ======================================================
``in_idle_in_lines``    Sum over the lines of the tile of the edges from the
                        one that accepts a line's first beat to the one that
                        accepts its last beat, plus the cycles of one beat
                        (4 / ``LANES``), less W / ``LANES``
``line_end_idle_max``   Largest number, over the line ends within a tile, of
                        edges between a line's last beat and the next line's
                        first beat at which a beat was offered and not taken.
                        At two lanes an edge right after an accepted beat is
                        the ingress rhythm and is not counted
``l1_latency_max``      Largest latency, over lines 4 to H-1, from the edge
                        that accepts the line's last beat to the edge that
                        transfers the last beat of the rows it produces (HL1
                        row (i-4)/2 for an even line i, LH1 and HH1 rows
                        (i-5)/2 for an odd one). The bench finds the end of
                        each row by counting ``l1_tlast`` in each subband
``drain_cycles``        From the edge that accepts a tile's last input beat to
                        the edge that transfers the tile's last output beat
                        on any stream
``tile_gap_cycles``     From the edge that accepts a tile's last data beat to
                        the edge that accepts the next tile's first data beat,
                        with input offered in every cycle and no register
                        write between the two
======================  ======================================================

The specification's limits on the first three are checked in every run
without stalls or gaps. The drain and the inter-tile gap are printed only,
because no bound for them is given yet.

5. Not checked
==============

The bench does not check the following.

* The cycle in which ``in_tready`` falls under a low TREADY. It depends on
  the fill of the output FIFOs, so the bench checks only that no beat is
  lost or changed.
* The timing of the levels 2 to 5 stream and of the scale stream, beyond
  their order and the end of each tile. When a low ``lx_tready`` stops
  level 1 is checked by the stall bench of section 10 on one 2048 x 128
  tile.
* Line latency, line-end idle cycles, drain and gap under stalls or input
  gaps, for which no figure is specified.
* Tiles higher than 128 lines at widths above 68, and widths other than 64,
  68, 80, 96, 128, 256, 512, 600, 800, 1028, 2044 and 2048. The tallest tiles
  are 64 x 4320 (``make test-tall``), 64 x 4095 and 68 x 1900. No tile of
  more than 4,320 lines is run: the vector format holds heights below
  65,536, and the testbench's input store about 8,190 lines at 64 wide.
* Input gaps in more than 30% of cycles. The case ``sparse`` holds a 64 x 20
  and a 2048 x 20 tile for such runs by hand.
* A reset shorter than the specification's minimum, and two resets closer
  together than one tile.
* The scan ports and ``scan_en`` high, which the scan shift simulation
  covers, and clock gating, which is not visible at the ports and which
  the gate check of section 9 covers.

6. Surviving mutants
====================

The sign-off draws 30 mutants over all modules and 20 more in control logic,
of which the testbench must catch 26 and 14. The draw depends on the text of
the RTL, so the engine of release 1.1 brought a new draw. In run R27
(``mutants/mutants.csv``) the testbench caught 29 of the 30 and 17 of the 20,
against 28 and 18 in the release runs R25 and R26. Numbers move between runs
of the same RTL (the reports of runs R23, R24, R25 and R26 and of the CI run
at commit 2d99745 hold the same 50 changes, compared change by change, but
not always under the same numbers), so a survivor is identified by its
module, line and change. The four survivors of run R27 are listed below with
the reason for each.

======  ===============  ====  ==============================  ==================================================
Number  Module           Line  Change                          Answer
======  ===============  ====  ==============================  ==================================================
25      ``sram_256x32``  14    ``we_in`` of the codeblock      A read also writes the word to the address read,
                               accumulator macro               and still returns the old word, so the event
                               (``u_mask.u_mask_cb``) stuck    that reads it gets its own sum right. An event
                               at 1                            that is not the last row of its codeblock row
                                                               writes the word again three edges later, and the
                                                               hazard check of ``u_mask`` holds back a read of
                                                               that word in the slot between. After the last
                                                               row the next access to the word is the first row
                                                               of the next codeblock row, which writes without
                                                               reading. The overwritten word is never read.
95      ``l1_horz``      548   ``flags_h4.valid`` stuck at 1   ``busy`` stays high once a tile has started, so
                               in the logic of ``busy``        the clock gate of ``u_l1_horz`` also opens between
                                                               tiles while run is high. Every valid flag is low
                                                               then and stays low. The registers that still load
                                                               (pipeline stages, mirror taps, and the data of
                                                               ``d1``, LL1 and the spill registers) are read only
                                                               under a valid flag and are loaded again whenever
                                                               it is set. The gate check of section 9 catches
                                                               it, outside the sign-off's bench.
96      ``l1_horz``      479   ``rst_local`` taken as 0 in     ``d1_data`` also loads while ``rst_local`` is
                               the logic of ``d1_data``        high. ``d1_valid`` is cleared at the same edges,
                                                               the level-1 FIFO and the masking unit take
                                                               ``d1_data`` only with ``d1_valid``, and the first
                                                               edge after reset gives ``d1_data`` the same value
                                                               as without the mutant.
104     ``lx_vert``      523   ``held_valid[n]`` taken as 0    ``held_address`` also loads when a write-back
                               in the logic of                 request of a line meets a write already held for
                               ``held_address``                it. That never happens. The state reads of one
                                                               line are at least two cycles apart (*dwtm Levels
                                                               2 to 5 Engine*, section 2.6), each write-back
                                                               follows its read by a fixed number of cycles, and
                                                               a held write leaves in the next cycle. The engine
                                                               asserts this (``lx_vert: two write-backs wait for
                                                               line``).
======  ===============  ====  ==============================  ==================================================

The two ``l1_horz`` survivors are those of every earlier run, numbered 93 and
94 in runs R25 and R26, and keep the reasons found then. In a scratch copy of
the sign-off's mutant build of run R23, every output port was printed in every
cycle of the 12 runs, valid or not, with each of them and without one, and no
cycle differed. That comparison is not part of the testbench. The
``sram_256x32`` survivor is the change of earlier runs on another macro. The
LL row buffer it hit before is gone, and the draw now took the codeblock
macro, which is used in the same read-then-write way. A monitor of that
macro, bound into a scratch build of the testbench on the RTL of run R27,
found no word read twice without a write between in the 12 runs (36,873
reads and 36,912 writes). The ``lift_scale`` survivor of earlier runs was not
drawn again.

The ``lx_vert`` survivor is the only one in the files of the new engine
(``lx_sched``, ``lx_vert``, ``lx_lane``, ``lx_horz``, ``lx_hpipe`` and
``lx_hstep``). It changes no output, so no bench can catch it, and it is no
gap in the unit benches. To confirm this, the change was applied by hand to
a copy of the RTL and the engine's unit bench of section 10 was run on it.
The bench passed all 74 tiles in both modes with the engine's assertions on,
while 26,707 of its 322,585 write-backs were held back a cycle, and it caught
its eight planted faults as on the RTL itself.

The two-lane RTL brought a new draw. In the run of ``make test-function``
at commit caf697e the testbench caught 27 of the 30 and 18 of the 20. The
five survivors are listed below. Two are those of release 1.1 on the same
lines, and the reasons above hold for them. The other three change no
output of the twelve runs, and each is caught by a check of the project's
own that the sign-off's bench does not hold: applied by hand to a copy of
the RTL, each failed ``make gate-check``, which passes on the RTL itself.

======  ===============  ====  ==============================  ==================================================
Number  Module           Line  Change                          Answer
======  ===============  ====  ==============================  ==================================================
0       ``l1_vert``      147   The first slot of a line not    The drain after a last line of odd ``BEATS`` with
                               seen, so ``line_gapped`` stays  a gap no longer waits two cycles. The output stays
                               low                             right, because the LL1 source rules are a
                                                               sufficient bound, but the LL1 source check fails
                                                               run ``wide`` with seed 6 (``value 1 of a row 516
                                                               cycles after the last value of the row before,
                                                               under 518``)
16      ``lx_horz``      90    Reset value of the step phase   The row pipe advances in the other cycle of each
                               set to 1                        step, and no output of the twelve runs changes.
                                                               The step check fails every run (``step phases
                                                               differ``)
26      ``sram_256x32``  14    As survivor 25 of release 1.1   As above
105     ``lx_vert``      592   As survivor 104 of release 1.1  As above
107     ``lx_vert``      299   Reset value of ``job_active``   A pass runs after reset with the fields of the
                               set to 1                        last job that entered ``u_lx_vert`` before it, in
                                                               the first steps of the next tile. In the twelve
                                                               runs that job never emits, and every word it
                                                               writes is read, if at all, first by the new tile's
                                                               load pass of that level, which ignores the data
                                                               and rewrites the word. After a reset that follows
                                                               a complete tile, the job is that tile's last
                                                               level-5 pass, and its beats leave again. The
                                                               engine's unit bench catches it in its restart
                                                               cases (section 10), and the step check fails every
                                                               run (``a pass of u_lx_vert is running when reset
                                                               ends``)
======  ===============  ====  ==============================  ==================================================

The step check was added for the last two. It is bound into ``dwtm`` with
the gate check, compares the step phases of ``u_lx_sched``, ``u_lx_vert``
and ``u_lx_horz`` in every cycle after the first reset, and requires that no
pass of ``u_lx_vert`` runs when a reset ends.

Survivor 107 was traced through the twelve runs with a monitor bound into a
scratch build of the mutant. The fields that a pass takes from the scheduler
have no reset, and the clock gate of ``u_lx_vert`` holds the pass until the
next tile opens it. From the simulator's zero start the pass is a level-2
load of one pair with no output. In run ``workload`` it reads word 0 of line
0 in the tile's engine step 0 and writes it back in step 5. The load pass of
LL1 row 0 reads that word in step 522, ignores the data as every load does,
and rewrites it in step 527. The five resets of run ``reset`` come before
the engine has finished its tile and replay level-3 passes of 8 to 32 pairs,
and run ``randstart`` replays a level-4 pass of 48 pairs from its random
start. None of these passes emits, and every word that they write is read,
if at all, first by the load pass of its level. A case with a reset between
two complete tiles, written by hand for this trace and not part of the
vectors, fails on the mutant in the top-level testbench (``tile 1 lx beat:
tuser b000 tdata ff3f0020 tlast 1, expected tuser b000 tdata fffa0025 tlast
0``) and passes on the RTL.

The height mend brought a new draw. In run R34 (``mutants/mutants.csv``)
the testbench caught 27 of the 30 and 19 of the 20. The four survivors are
0, 16, 25 and 105, which make the changes of survivors 0, 16, 26 and 105
above (``l1_vert``'s now at line 139), so the answers above hold for them.
Survivor 107 does not recur in this draw.

7. Four-state reset simulation
==============================

The reset bench ``dwtm_reset_tb`` runs the RTL in the four-state simulator
with every register and memory unknown at the start. Its inputs are known
from time 0. It holds ``rst_n`` low for 8 cycles, the specification's
minimum, with both changes between clock edges, and then offers two register
writes and a 64 x 8 tile while every TREADY is high. From the first rising
edge after the release it samples the control outputs below at every rising
edge, until 100 cycles after the tile's last scale, at most 1,500 cycles.

==================================================  ==========================
Outputs                                             Must be
==================================================  ==========================
``in_tready``                                       0 or 1
``l1_tvalid``, ``lx_tvalid``, ``cbs_tvalid``        0 or 1
``l1_tlast``, ``lx_tlast``, ``cbs_tlast``           0 or 1
==================================================  ==========================

The run fails on the first unknown or high-impedance value, and also when
the tile does not enter completely or leaves no beat on the level-1 stream,
no beat on the levels 2 to 5 stream or no last scale. Each unknown output is
reported with the cycle in which it was first seen. The run is started from
the repository root with the command below, and its log is written to
``build/verif/fourstate``. A missing simulator, a crash or a run without a
verdict fails as well.

.. code-block:: sh

   tools/fourstate.sh                      # or: make -f tools/fourstate.mk fourstate
   tools/fourstate.sh --rtl DIR --out DIR  # another copy of the RTL

The run takes under a second. It does not check TDATA, TUSER or
``scan_out``, the values that leave the block (the testbench checks those),
a reset in the middle of a tile, or the outputs while ``rst_n`` is low. It
runs the RTL only, so the netlist is left to the gate-level runs of
sign-off, which start from random states. The simulator's reading of an unknown condition
in an ``if`` can hide an unknown, so a pass shows that no control output is
unknown under the simulator's rules, not under every possible start state.

8. Scan shift simulation
========================

The scan shift simulation checks the 16 scan chains of the routed layout.
``scripts/scan_shift.py`` writes a Verilog netlist of the routed DEF
(``build/flow/8_route.def`` by default) with ``scripts/scan_netlist.tcl`` in
OpenROAD. It models the kit's cells from the functions in their Liberty
files, read by Yosys, gives every clock gate size the clock gate model of
``tb/models``, and builds the netlist with the bench ``dwtm_scan_tb`` in
Verilator. The SRAM macros use their models from ``tb/models``.

The bench starts from a random state, holds ``scan_en`` high and
``rst_n`` high, and clocks at 5.0 ns, the shift mode's period. For as many
cycles as the longest chain has flip-flops plus 512, it drives a
pseudo-random bit sequence into each ``scan_in[i]``, a different one for
each chain, and prints ``scan_out`` after every edge. The chain lengths are
taken from the flow's chain report (``build/flow/5_global_chains.txt``).
Each scan flip-flop has only an inverted output, so a chain of odd length
returns the complement of its input. For chain i of L flip-flops, the bit on
``scan_out[i]`` after edge t must therefore equal the bit driven before edge
t - L + 1, or its complement, with one polarity for the whole chain. A chain
that fails is reported with the number of differing bits and, where one is
found, the other chain and length whose pattern came back instead.

.. code-block:: sh

   python3 scripts/scan_shift.py                          # the flow's routed DEF
   python3 scripts/scan_shift.py --netlist FILE --out DIR # a given netlist

A run takes 6 to 8 minutes on 4 threads, almost all of it in the Verilator
build. The build is kept, and a run on an unchanged netlist takes about 11
seconds. The script
prints ``SCAN SHIFT PASS`` and exits with 0 only when every chain returns its
pattern. A missing DEF, netlist or chain report, a cell without a model, a
failed build or a shift that ends early fails the run.

The simulation has no delays, so hold time on the shift paths and the
``scan_en`` tree are left to the timing checks. It does not check capture
(``scan_en`` low for a cycle between shifts), the order of flip-flops within
a chain, the flip-flops outside the chains (the reset synchronizer, whose
flip-flops have an asynchronous clear), or fault coverage.

9. Clock gate check
===================

The gate check holds the six engine clock gates to the rule of *dwtm
Specification*, section 4. ``tb/dwtm_gate_check.sv`` binds one check into
each engine module (``l1_vert``, ``l1_horz``, ``lx_sched``, ``lx_vert``,
``lx_horz`` and ``mask``) and a report into ``dwtm``. At every rising edge
of ``clk`` after the first reset, with ``scan_en`` low and the engine's
reset register clear, the check reads the enable of the engine's
``u_gate``. It fails the run with ``$error`` when the enable is high at an
edge without an active tile (``gate check: <gate> enabled between tiles``)
or after an edge with ``run_next`` low (``gate check: <gate> enabled while
the block is stalled``). The check keeps its own registers of ``rst`` and
``run_next``, so it does not rely on the engine's.

The report prints the edges checked per gate, between tiles and stalled,
once the block has waited 200 edges for input with no beat on any port.
The testbench leaves the block so only in its last 256 cycles, so the
report comes just before the verdict line. A gate with no checked edge, or
without its check, fails the run at that point. A run that never waits that
long gets its report after the verdict line, with an error. Where the engine
modules are absent, as in a flattened netlist, only the report is bound, and
it prints that nothing was checked.

The sign-off's design check does not allow the bench to reach inside the
design, and reports the ``bind`` statements as such (item ``bench/inside``).
The gate check is therefore not in the bench's file list of ``design.json``.
``make gate-check`` (``scripts/gate_check.py``) builds it beside the
testbench with the simulator, runs every entry of the bench's plusargs, and
fails unless every run ends with ``BENCH PASS``, prints one report and no
error. It is part of ``make test``, CI and ``make signoff``.

The 12 runs passed the gate check of ``make signoff`` in run R27, on the RTL
of release 1.1. The edges checked are given below, with the LL1 rows that
the check of section 9.1 tested in the same runs. The edges are equal for the
six gates, because all six follow the same rule.

============================  ==============  ==============  ==============
Run                           Between tiles   Stalled         LL1 rows
============================  ==============  ==============  ==============
``workload``                  5               0               63
``narrow``                    366             0               3,123
``wide``                      421             0               60
``wide``, seed 6              505             0               60
``b2b``                       258             0               35
``heights``                   531             0               64
``backpressure``, seed 1      479             20,374          59
``backpressure``, seed 2      421             64,200          59
``reset``                     595             4,820           69
``epsilon``                   366             0               45
``signed``                    314             0               36
``randstart``                 695             0               83
============================  ==============  ==============  ==============

The check catches the ``l1_horz`` survivor of section 6 at line 548, with
``flags_h4.valid`` taken as 1 in ``busy``. The engine's gate then stays
enabled between tiles once a tile has run, and no output changes. In a
copy of the repository with that change, every one of the 12 runs failed
with ``gate check: u_l1_horz.u_gate enabled between tiles``, the workload
at 12,533 ns. The testbench alone passed all 12 runs with the same change.
The change is kept as the planted fault ``l1_horz_gate_held_open``
(``tests/faults/l1_horz_busy_held.patch``), whose command is the gate check.
``scripts/gate_check.py`` on a copy with the patch reported ``GATE CHECK
FAIL: 12 of 12 runs``, and the sign-off's faults check of run R27 caught it
with the other 14 planted faults (section 11).
The sign-off's own mutant check does not see the gate check, so it still
counts this mutant as a survivor.

The check does not judge ``scan_en`` high, the edges an engine runs within a
tile, or whether a gate opens when its engine has work, which the output
checks of the testbench cover. It is not bound into the reset bench or the
scan shift bench. The reset bench runs the RTL in the four-state simulator
from its own file list, and its single tile adds nothing to the reset and
random-start runs above. The scan shift bench runs the routed netlist with
``scan_en`` high, where the rule exempts every edge.

9.1 LL1 source check
--------------------

The levels 2 to 5 engine of release 1.1 has no LL1 queue, so its interlock
rests on the LL1 source rules of *dwtm Levels 2 to 5 Engine*, section 5.
``tb/dwtm_ll1_check.sv`` binds a checker of those rules into ``lx_sched``,
and ``make gate-check`` builds it into the same runs as the gate check.
Counting the engine's gated cycles, the checker fails the run with
``$error`` when an LL1 row starts less than 2 x ``BEATS`` cycles after the
row before, or less than ``BEATS`` + 1 cycles after that row's last pair
(``BEATS`` + 2 for an odd ``BEATS`` after a row with gaps). Both messages
begin with ``ll1 check: row starts``. A reset or a tile start clears its
history. At the end of each run it prints the number of rows checked, and
``scripts/gate_check.py`` fails a run without that line.

The 12 runs of run R27 checked the rows given in the table above, with no
error. The planted fault ``ll1_rows_split`` takes every LL1 pair whose first
value is odd as the last pair of its row, so that rows start one cycle
apart, and the check must report it (section 11). The rules are checked on
the level-1 output of these 12 runs only, and the engine's own assertion in
``lx_vert`` covers a free job that meets an LL1 pair.

10. Levels 2 to 5 unit benches
==============================

The engine of levels 2 to 5 has the three benches below besides the
top-level testbench. Their cases and checks are described in *dwtm
Testbenches*, sections 5 and 6. They run by hand from the
repository root, and are not part of ``make test``, CI or ``make signoff``.

=======================  ==========================  ===============================================
Bench                    Command                     Design and checks
=======================  ==========================  ===============================================
Lane and row pipe        ``tb/unit/lx_lane/run.sh``  ``lx_lane`` alone, and ``lx_horz`` with its row
                                                     pipe. Every write-back word, output pair, LL
                                                     value and beat is checked bit-exactly in its
                                                     cycle against the reference model
Engine                   ``tb/unit/lx/run.sh``       ``lx_sched``, ``lx_vert``, ``lx_horz`` and
                                                     ``egress_lx`` with the SRAM and clock gate
                                                     models, 74 tiles and a restart of two tiles
                                                     from the zero start state. Every lane pair,
                                                     SRAM access, write-back, slot read, LL word and
                                                     beat is checked in its cycle, and the start of
                                                     every pass against the cycle model
``lx_tready`` stalls     ``tb/unit/lx/stall.sh``     The whole block with a 2048 x 128 tile and
                                                     ``lx_tready`` low in 0 to 20% of the cycles.
                                                     Every beat is checked, and level 1 must stop
                                                     exactly when the rule of *dwtm Interface*,
                                                     section 10, says so
=======================  ==========================  ===============================================

Each script also builds copies of the RTL with one planted change each, seven
for the lane and row pipe, nine for the engine and one for the stall bench,
and fails unless every copy fails its bench. The stall bench's copy stops the
block below six free beats instead of four. The engine bench names the check
that each of its changes must fail.

The three scripts were run on a copy of the repository at commit 5a317fb,
whose RTL and testbenches are those of run R27. The results are given below.

=======================  ============================================================  ========
Bench                    Result                                                        Time (s)
=======================  ============================================================  ========
Lane and row pipe        Both benches pass. ``lx_lane`` took 11,856 pairs and          56
                         checked 11,267 write-backs and 8,789 output pairs, and
                         ``lx_horz`` took 17,576 pairs and checked 7,669 LL values
                         and 13,773 beats. All 7 planted changes fail
Engine                   74 of 74 tiles pass with a reset before each tile and back    132
                         to back, 331,270 lane pairs, 304,045 state reads, 322,585
                         write-backs, 18,775 slot reads and LL words checked in each.
                         The passes of all 74 tiles equal the cycle model's. All 8
                         planted changes are caught by their own check
``lx_tready`` stalls     15 of 15 runs pass, and the planted change fails              29
=======================  ============================================================  ========

The restart run and the ninth planted change of the engine bench, the reset
value of ``job_active`` (survivor 107 of section 6), were added later. On
the RTL of commit 899cd7e the engine bench passes at both lane counts with
them, in 387 s at four lanes and 513 s at two. Without them it took 253 s
and 414 s on the same machine, which was shared with other work. The added
change costs one build of 31 to 42 s. Both restart tiles pass, and the copy
with the changed reset value fails ``beat`` in ``w128_h17`` with the two
level-5 beats of ``w64_h9`` sent again (``level 5 band 0: got ff840006 a000
1, expected fff7ffea a000 0``). ``w64_h9`` keeps its beats on that copy and
fails only ``lane`` and ``sram_port``. All 10 fault runs are caught at four
lanes and all 16 at two.

The stall bench's runs with single low cycles are given below. A stop is a
cycle in which the egress FIFO held the block, and the last column gives the
most low cycles seen in one full-stream window.

=======  ===============  =================  ===========  ============  ===============
Share    Level 1 stopped  Stopped cycles     In-line      Largest line  Low cycles in
                                             idle         latency       one window
=======  ===============  =================  ===========  ============  ===============
0.1%     No               0                  0            25            2
0.2%     No               0                  0            25            3
0.5%     Yes              12                 12           25            5
1%       Yes              78                 66           26            10
2%       Yes              250                225          27            20
5%       Yes              777                666          28            36
10%      Yes              1,879              1,590        32            77
20%      Yes              4,329              3,665        34            149
=======  ===============  =================  ===========  ============  ===============

From 5% the largest line latency exceeds the specification's 27 cycles. The
stream figures of *dwtm Interface*, section 10, hold only while ``lx_tready``
keeps to its condition there, so this is no failure of the bench. The runs
with bursts of up to 16 low cycles stop level 1 at every share from 0.5%,
which the rule allows.

11. Planted faults
==================

The sign-off's faults check plants each fault of ``signoff/dwtm.faults.toml``
in a copy of the project, runs the project's own check on it, and passes only
when that check fails with the expected message. Release 1.1 adds
``ll1_rows_split``, ``sixteenth_macro`` and ``lef_pin_moved_from_release``,
and the two-lane block ``lef_pin_order_changed``. The faults are listed
below.

================================  ===============================================  ==========================
Fault                             Damage                                           Check
================================  ===============================================  ==========================
``scan_chain_open``               Scan input of one level-1 register cut           Scan shift simulation
``sram_clock_late``               Four buffers before the clock of one mask SRAM   Clock report
``port_registers_late``           The same before one input port register          Clock report
``tile_fed_without_reset``        ``tile_fed`` of the ingress without its reset    Four-state reset
                                  (patch)                                          simulation
``l1_horz_gate_held_open``        ``flags_h4.valid`` taken as 1 in ``busy`` of     Gate check
                                  ``l1_horz`` (patch)
``ll1_rows_split``                Every LL1 pair with an odd first value taken     LL1 source check
                                  as the last of its row (patch)
``sixteenth_macro``               A second 256x32 macro placed in the south-east   Floorplan check, macro
                                                                                   count
``macro_rotated``                 One line SRAM turned by 90 degrees               Floorplan check
``pin_on_north_edge``             ``in_tvalid`` moved to the north edge            Floorplan check
``sliced_register_moved``         One sliced register moved by one site            Floorplan check
``notch_wider``                   Notch widened by 0.54 um                         Floorplan check
``slvt_over_share``               Every scan flip-flop swapped to SLVT             SLVT share
``lef_pin_on_south_edge``         ``in_tvalid`` moved in the hand-off LEF          LEF check
``lef_pin_moved_from_release``    The same pin moved, against release 1.0's LEF    LEF comparison
``lef_pin_order_changed``         ``clk`` moved west of scan pair 0 in the         LEF comparison
                                  hand-off LEF
``model_output_late``             ``lx_tdata`` 20 ps late in the slow model        Model comparison
================================  ===============================================  ==========================

In run R27 the faults check saw all 15 caught. The LL1 check reported
``row starts 3 cycles after the row before, under 2 x BEATS = 256`` in the
workload, the floorplan check ``16 macros: 2 fakeram7_256x32 (want 1)``, and
the LEF comparison one pin line missing and one new, both of ``in_tvalid``.
In run R34 it saw all 16 caught.

12. LEF comparison
==================

``scripts/compare_lef.py`` holds the hand-off LEF to the frame of release
1.0's LEF, so that a new layout cannot move the block's pins to another edge
or change their order without notice. The two-lane block has an outline of
its own, so the frame holds what stays: an L-shaped ``OVERLAP`` outline, and
for every pin its direction, use, layers and edge, the order of the pins
along each edge, and the supply pins. The frame was written from release
1.0's LEF by the same script (``--write``) into
``tests/cases/lef_frame/release_1_0.txt``. ``make signoff`` runs the
comparison as below.

.. code-block:: sh

   python3 scripts/compare_lef.py --lef build/handoff/dwtm.lef \
     --frame tests/cases/lef_frame/release_1_0.txt

It prints one PASS or FAIL line each for the outline, the pins, the pin order
on each edge and the supplies, and ends with ``LEF COMPARE PASS`` or ``LEF
COMPARE FAIL``. A LEF it cannot read, or one without a size, an outline or
pins, fails. ``tests/cases/lef_order/make_cases.py`` writes two cases from
release 1.0's LEF: a two-lane outline with the same pins, which passes, and
one with ``clk`` moved to the west end of the south edge, which fails with
``FAIL  pin order south: rst_n where scan_in[4] was``.

13. Two lanes
=============

13.1 Testbench
--------------

The testbench takes ``LANES`` as a parameter with the design's default, 2,
and its rate accounting follows it. Sign-off builds the bench without
overriding a parameter of the design, so the bench passes ``LANES`` to
``dwtm`` only where ``BENCH_SETS_LANES`` is defined, as ``tb/run_top.sh``
does. ``make test`` runs the twelve runs at four lanes that way, so that both
values of the parameter stay tested. Every check of release 1.1's bench is
kept. Its changes against that copy are listed below.

==  =========================================================================
No  Change and reason
==  =========================================================================
1   Parameter ``LANES`` and the cycles of one beat, ``BEAT_CYCLES`` = 4 /
    ``LANES``. A bench whose ``LANES`` differs from the design's fails: at 2
    against a four-lane design the rhythm check of item 6 fails in every run,
    at 4 against a two-lane design the in-line idle check does
2   The watchdog (20,000 cycles without a transfer), the quiet time at the
    end of a run (256 cycles) and the case's cycle limit are multiplied by
    ``BEAT_CYCLES``, since the vectors serve both lane counts
3   ``in_idle_in_lines`` counts W / ``LANES`` cycles a line (section 4). At
    four lanes the count is the old one. A line faster than the rate now
    fails the in-line check as well
4   ``line_end_idle_max`` leaves out the edge right after an accepted beat at
    two lanes (section 4)
5   The delay of a reset in the input is multiplied by ``BEAT_CYCLES``, so
    that the reset falls at the same point of the input. The reset length of
    8 cycles is unchanged
6   New check at two lanes, every run: ``in_tready`` is low in the cycle
    after every accepted data beat
7   The run's first line gives the lane count, and a ``LANES`` other than 2
    or 4 fails the run
==  =========================================================================

Before the two-lane RTL existed, the two-lane rules were tried against a copy
of the four-lane RTL that refuses the cycle after every data beat: the twelve
runs passed, a missed refusal failed the rhythm check, one extra refusal in a
line failed with ``1 idle cycles within the line``, and three low cycles at
line ends gave ``line_end_idle_max`` 2.

13.2 Results
------------

The twelve runs pass at both lane counts on the working tree of the commit
that made the two-lane block the design. The workload gives the figures
below.

=======================  ===========  ===========
Figure                   Four lanes   Two lanes
=======================  ===========  ===========
``in_idle_in_lines``     0            0
``line_end_idle_max``    0            1
``l1_latency_max``       25           21
``drain_cycles``         1,809        3,553
``tile_gap_cycles``      1,811        3,555
Cycles of the run        18,464       36,848
=======================  ===========  ===========

At two lanes the tile's first beat waits one cycle for ``tile_start`` and the
ingress works that beat off at the end of line 0, which gives the one
line-end cycle. The gate check (section 9) passes the twelve runs at two
lanes with every gate checked, the two every-cycle gates of the levels 2 to
5 engine included. With the enable of ``u_lx_vert``'s every-cycle gate held
at 1, it fails with ``gate check: u_lx_vert.g_two.u_cycle_gate enabled
between tiles``. Before the ingress held its feed for two cycles after a
line of odd ``BEATS`` with a gap, the LL1 source check failed the runs
``wide`` with seed 6 and ``randstart`` with ``value 1 of a row 36 cycles
after the last value of the row before, under 38``.

13.3 Unit benches and models
----------------------------

Each unit bench runs at both lane counts (``LANES=2`` or ``LANES=4`` in its
environment) and plants its faults with ``FAULTS`` or ``faults.sh``. The
results at two lanes are below.

==========================  ====================================================  ==============
Bench                       Result at two lanes                                   Faults caught
==========================  ====================================================  ==============
``tb/unit/l1_vert``         Rows bit-exact at every width from 64 to 2048, with    8 of 8
                            stalls and gaps; each line SRAM single-port; reads
                            and writes of a word alternate; row latency 11
``tb/unit/l1_horz``         LL1 and d1 beats bit-exact over 994 rows of every      24 of 24
                            width; d1 beats of one band never in consecutive
                            cycles; tail latency 7 (low) and 8 (high row)
``tb/unit/l1``              Level-1 path bit-exact, 44 tiles with stalls, gaps     5 of 5
                            and random ``l1_tready``; latency 21
``tb/unit/lx_lane``         One-column lane and row pipe bit-exact                 9 of 9
``tb/unit/lx``              74 tiles; start step and kind of every pass equal      15 of 15
                            to the cycle model; single-port and read before
                            overwrite; LL1 source rules
``tb/unit/lx/stall.sh``     2048 x 128 with ``lx_tready`` low: single low          1 of 1
                            cycles up to 20% never stop level 1
``tb/unit/mask``            33 tiles, 3,295 scales bit-exact; beat queue peak 3    16 of 16
                            of 4
==========================  ====================================================  ==============

``model/two_lane.py --quick`` and ``model/lx_two_column.py --quick --lanes
2`` run in ``make test``, and each of their rules fails the model when it is
turned off. ``model/beat_order.py`` checks that every subband's beats in
``tests/cases`` come in the same order from the four-lane and the two-lane
cycle models, so the vectors serve both lane counts. A swapped pair of beats
(``--plant lx heights``) fails it.

13.4 Four lanes against release 1.1
-----------------------------------

The proofs below were made on the RTL of release 2.0 (commit fac92ea). The
mends after it take ``HEIGHT`` at 32 bits, which changes the ports and the
counts of ``ingress``, ``l1_vert``, ``l1_horz``, ``lx_sched``, ``mask`` and
``egress_l1``, so those units no longer equal release 1.1's, and ``make
equiv-release`` and ``make equiv-release-units`` were not run on the
present RTL.

``make equiv-release`` synthesizes the present RTL with ``LANES`` set to 4
in a copy of the top and proves that one netlist equal, with the
equivalence checker, to the present RTL and to the RTL of commit eb178fd,
so that the two RTLs are equal. The proof against the present RTL takes the
synthesis stages as hints and holds from any start state. The proof against
the release starts both designs from the reset, held for the
specification's minimum of 8 cycles (``rst_n`` of the block, or the
synchronous ``rst`` of a unit), and takes the same stages as hints. The
claim is therefore equality from the reset on, which is how the block is
used (*dwtm Interface*, section 9). ``make equiv-release-units`` runs the
same proofs on each unit that takes ``LANES``; ``l1_vert``'s new input
``cfg_signed`` is added unread to the release's copy, so that its proof
holds for every value of it.

Until commit c06e60c the proof against the release ran from any start
state of the present RTL, without hints. It proved five units and gave no
answer within 2,400 s for ``l1_vert`` and ``lx_vert``, nor within 3,600 s
for the whole block. The unit runs below are those of ``make
equiv-release-units`` at commit d105fba in a fresh clone, three threads
each, but ``l1_vert``'s, which ran on the RTL of commit cf39710 with the
change to its drain described below (a fresh clone of cf39710 gave the same
answer in 47 s for the whole target).

=============  ======================================  =====================
Unit           Proof against release 1.1               Time of that proof
=============  ======================================  =====================
``ingress``    Equal                                   2 s
``l1_vert``    Equal                                   26 s
``l1_horz``    Equal                                   1,542 s
``mask``       Equal                                   14 s
``lx_sched``   Equal                                   2 s
``lx_vert``    Equal                                   21 s
``lx_horz``    Equal                                   13 s
=============  ======================================  =====================

``l1_vert`` had one register that release 1.1 lacks, ``drain_wait``,
which delays the drain after a gapped last line at two lanes. It was 0 from
the reset on at four lanes but had no partner in the release's copy, and no
proof of ``l1_vert`` gave an answer within 1,800 to 5,400 s. The drain
control is now built in one of two generate blocks. At four lanes
(``g_drain_beat``) ``drain_wait`` is a constant 0 and the drain is that of
release 1.1, so no register is built for it. At two lanes
(``g_drain_pair``) the drain is unchanged, and the synthesized two-lane
netlist is byte-identical to that of commit 899cd7e and of run R30 (SHA-256
``c9624f1e52e7d5230f2c941bfdf7b22ce0929ca9011545d02511bc1ef043334f``).
With this change the proof of ``l1_vert`` against the release is equal
after 26 s, and the whole of ``make equiv-release-units`` for ``l1_vert``
takes 68 s with three threads.

The proof of the whole block still gives no answer. Before the change it
gave up after 7,146 s of a 10,800 s budget, with 496 registers unpaired. On
the same RTL as the ``l1_vert`` run, the netlist was proved equal
to the present RTL in 168 s, and the proof against the release gave no
answer after 2,992 s of a 3,000 s budget, again with 496 registers
unpaired. These are registers of release 1.1 without a partner in the
netlist, nearly all of them bits that no output depends on (in ``u_mask``,
the slot stages of ``u_l1_vert``, the flags of ``u_l1_horz`` and
``u_ingress``), and the points left open are in the lifting stages of
``u_l1_horz``. The block at four lanes is therefore proven equal to release
1.1 only unit by unit (table above), and by the twelve testbench runs, not
by one proof.

``make equiv-release-unit-fault`` changes the half-step's rounding constant
in the copy and proves ``l1_horz`` alone: the proof against the present
RTL passes and the one against the release ends not equivalent (exit 1) in
about 90 s, so the target passes; with the constant unchanged the same
proofs pass (table above). ``make equiv-release-fault`` makes the same
change for the whole block: at commit 311f7d4 the proof against the present
RTL passed in 125 s and the one against the release ended not equivalent
(exit 1) after 2,062 s, so that target passes too. The twelve testbench runs at four lanes give
every figure of release 1.1's bench, and the unit benches pass at four
lanes.

14. Tall tiles and the fall of rst_n
====================================

``make test-tall`` runs the top-level testbench at both lane counts on the
case ``tall``: a 64 x 4320 tile, whose level-1 detail subbands have 68
codeblock rows each, so that the scale stream's row field wraps, and then a
64 x 8 tile. Its vectors come from the reference model. Before ``HEIGHT``
kept 32 bits it failed at both lane counts on a level-1 beat, and it now
passes.

``make test-reset-fall`` runs ``tb/dwtm_reset_fall_tb.sv`` at both lane
counts (*dwtm Testbenches*, section 8). With a beat offered in every cycle,
it drops ``rst_n`` 120, 200 and 290 ps after an edge after which
``in_tready`` was high, at four places in a tile, and fails if an input
transfer completes at an edge at which ``rst_n`` is low. Before ``rst_n``
gated ``in_tready`` it failed at every fall, and it now passes.
