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
                                                                            queues near their deepest fill, the
                                                                            largest ``HEIGHT`` with 2048 HL1
                                                                            rows and 64 codeblock rows
``wide``                    2044 x 20 (511 beats a line), 2048 x 8          Odd ``BEATS``, the widest line, odd       3.3, 10
                            checkerboard of 0 and 1023, 68 x 37,            widths at deeper levels, one row
                            1028 x 61 (257 beats a line)                    buffer slot with eight LL3 rows
``wide``, seed 6            As ``wide``, with no new input beat in 30%      Odd numbers of idle cycles within and     3.3, 8
                            of cycles                                       between lines at odd ``BEATS``
``b2b``                     2048 x 34, then 512 x 40. The second tile's     Every beat and scale of both tiles,       3.2, 4, 8
                            width, height, table, weights, shift and        the tile in progress keeps its
                            epsilon are written in the middle of the        registers, the later of two writes
                            first, ``EPSILON`` twice, with two unmapped     holds, the inter-tile gap
                            addresses and with ``in_tdata[63:40]`` set
``heights``                 18 tiles of heights 1 to 17 and ``HEIGHT`` =    One-row levels, empty subbands, the       3.1, 4, 8
                            0, widths 64 to 128 with ``BEATS`` = 5 and      clamps of ``BEATS`` and ``HEIGHT``,
                            ``BEATS`` with bit 10 set; all 0, all 1023      ignored sample bits and ``in_tlast``
                            and checkerboards; set bits 10 to 15 in
                            samples, random ``in_tlast``; 2048 x 2 with
                            ``BEATS`` = 700
``backpressure``, seed 1    256 x 48, 128 x 33, 600 x 24 and 800 x 20,      No beat lost or changed while held,       8
                            TREADY low in 40% of cycles, no new input       four, three and two row buffer slots
                            beat in 25%
``backpressure``, seed 2    As seed 1, TREADY low in 75% of cycles          As seed 1                                 8
``reset``                   A reset in the middle of a tile, with beats     No transfer during reset,                 9, 3.2, 4
                            moving on every port and random TREADY, a       ``in_tready`` within 6 cycles of the
                            tile on the register defaults, a reset in       release, both register sets back to
                            the drain of the next tile, a tile, three       their defaults, a complete tile after
                            resets in 64 x 24 tiles while rows of levels    each reset, no state of a cut row
                            2 to 5 pass the row pipes, a last tile          left in the row pipes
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
                        accepts its last beat, both included, less
                        ``BEATS`` (W / ``LANES``)
``line_end_idle_max``   Largest number, over the line ends within a tile, of
                        edges between a line's last beat and the next line's
                        first beat at which a beat was offered and not taken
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
  their order and the end of each tile.
* Line latency, line-end idle cycles, drain and gap under stalls or input
  gaps, for which no figure is specified.
* Tiles higher than 128 lines at widths above 68, and widths other than 64,
  68, 80, 96, 128, 256, 512, 600, 800, 1028, 2044 and 2048. The tallest tiles
  are 64 x 4095, the largest ``HEIGHT``, and 68 x 1900.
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
the RTL. The numbers below are those of the release runs' reports (R25 and
R26, ``mutants/mutants.csv``). The reports of runs R23, R24, R25 and R26 and
of the CI run at commit 2d99745 hold the same 50 changes, compared change by
change, but not always under the same numbers. R26, whose RTL differs from
R25's in ``lx_vert`` only, drew them under the same numbers as R25, with the
same verdicts. The ``rst_local`` survivor of ``l1_horz``
is number 97 in R23's report and 94 in the other three, where 94 to 97 are the
same four changes in another order. R23 and R24 were built from the same RTL,
so the numbers move between runs of the same RTL, and a survivor is identified
by its module, line and change. The cause of the reordering was not examined.
Four mutants survive every run, and the sign-off's proof ends undecided on
each of them within its time limit. None of them changes an output in any
cycle under any input, for the reasons below, so no testbench run can catch
them. The third changes only when a clock gate opens, which the gate check of
section 9 sees. In a scratch copy of the sign-off's mutant build of run R23,
every output port was printed in every cycle of the 12 runs, valid or not,
with each of the four mutants and without one, and no cycle differed. That
comparison is not part of the testbench. The four are listed below with the
reason for each.

======  ===============  ====  ==============================  ==================================================
Number  Module           Line  Change                          Answer
======  ===============  ====  ==============================  ==================================================
14      ``sram_256x32``  14    ``we_in`` of the LL row buffer  A read also writes the last written word to the
                               macro (``u_lx_llbuf``) stuck    address read, and still returns the old word. Only
                               at 1                            the main lane reads the row buffer, at levels 3 to
                                                               5, and a job reads each word of its input row
                                                               once. The next access to that word is the write
                                                               of the job's own LL output or of a new row, so the
                                                               overwritten word is never read. A monitor of the
                                                               macro in the scratch build found no word read
                                                               twice without a write between in any run.
20      ``lift_scale``   23    Bit 14 of ``rounded`` stuck at  ``rounded`` > 32767 holds exactly when its sign
                               1 in ``rounded > 32767`` of     bit is 0 and one of bits 17 to 15 is 1, so bit 14
                               ``u_lx_vert.u_scale_high``      never changes the comparison. The result takes
                                                               ``rounded[15:0]`` without the mutant.
93      ``l1_horz``      548   ``flags_h4.valid`` stuck at 1   ``busy`` stays high once a tile has started, so
                               in the logic of ``busy``        the clock gate of ``u_l1_horz`` also opens between
                                                               tiles while run is high. Every valid flag is low
                                                               then and stays low. The registers that still load
                                                               (pipeline stages, mirror taps, and the data of
                                                               ``d1``, LL1 and the spill registers) are read only
                                                               under a valid flag and are loaded again whenever
                                                               it is set. The gate check of section 9 catches
                                                               it, outside the sign-off's bench.
94      ``l1_horz``      479   ``rst_local`` taken as 0 in     ``d1_data`` also loads while ``rst_local`` is
                               the logic of ``d1_data``        high. ``d1_valid`` is cleared at the same edges,
                                                               the level-1 FIFO and the masking unit take
                                                               ``d1_data`` only with ``d1_valid``, and the first
                                                               edge after reset gives ``d1_data`` the same value
                                                               as without the mutant.
======  ===============  ====  ==============================  ==================================================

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

The 12 runs passed with ``make gate-check`` on the RTL of commit 20ae2f7, as
they did in a sign-off bench check with the file added to the list (whose
design check failed on the ``bind`` statements, as above). The edges checked
are given below. They are equal for the six gates, because all six follow
the same rule.

============================  ==============  ==============
Run                           Between tiles   Stalled
============================  ==============  ==============
``workload``                  5               0
``narrow``                    366             0
``wide``                      421             0
``wide``, seed 6              505             0
``b2b``                       258             0
``heights``                   531             0
``backpressure``, seed 1      498             18,749
``backpressure``, seed 2      421             62,470
``reset``                     595             4,430
``epsilon``                   366             0
``signed``                    314             0
``randstart``                 695             0
============================  ==============  ==============

The check catches the ``l1_horz`` survivor of section 6 at line 548, with
``flags_h4.valid`` taken as 1 in ``busy``. The engine's gate then stays
enabled between tiles once a tile has run, and no output changes. In a
copy of the repository with that change, every one of the 12 runs failed
with ``gate check: u_l1_horz.u_gate enabled between tiles``, the workload
at 12,533 ns. The testbench alone passed all 12 runs with the same change.
The change is kept as the planted fault ``l1_horz_gate_held_open``
(``tests/faults/l1_horz_busy_held.patch``), whose command is the gate check.
``scripts/gate_check.py`` on a copy with the patch reported ``GATE CHECK
FAIL: 12 of 12 runs``, and the sign-off's faults check, run at commit
229c8d0 on the build of R25, caught all 12 planted faults with this one. The sign-off's own mutant check does not see the gate
check, so it still counts this mutant as a survivor.

The check does not judge ``scan_en`` high, the edges an engine runs within a
tile, or whether a gate opens when its engine has work, which the output
checks of the testbench cover. It is not bound into the reset bench or the
scan shift bench. The reset bench runs the RTL in the four-state simulator
from its own file list, and its single tile adds nothing to the reset and
random-start runs above. The scan shift bench runs the routed netlist with
``scan_en`` high, where the rule exempts every edge.
