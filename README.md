# goshawk-dwtm

`dwtm` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It takes one component tile of 10-bit
samples at four samples a cycle, runs five levels of the irreversible 9/7
lifting transform line by line, and returns the level-1 subbands, the
subbands of levels 2 to 5, and one distortion scale per codeblock of every
subband, on three AXI4-Stream outputs. It is one flat ASAP7 block with 15
SRAM macros, clocked at 680 ps. It is specified in *dwtm Specification*
and *dwtm Interface*, in `doc/`, and handed to chip integration as
described in *dwtm Integration Notes*.

**Release 1.1** is commit eb178fd, signed off by run R28. Its levels
2 to 5 engine runs every pass on one two-column lane and one two-sample row
pipe, takes every LL1 pair as it arrives, and keeps its LL rows in the free
words of its four line SRAMs, so the 256x32 LL row buffer of release 1.0.1
is gone and the block holds the 15 macros that the requirements give.
Ports, pin positions, pin edges, outline and the LEF are those of release
1.0, and the timing models are renewed (*dwtm Release Notes*). Release
1.0.1 (commit 1fe7a6d, run R26) stays buildable from its commit.

![Routed layout of run R28](runs/layout.png)

The picture shows the routed layout of run R28: the wire density of the
signal layers in grey, the block coder's notch in the north-east (purple),
the SRAMs in green with their pin edge in blue, and the pins as bars out of
their edges: the input stream on the west edge (cyan), the level-1 stream
on the notch floor (orange), the levels 2 to 5 stream on the notch wall
(yellow), and the scales, clock, reset and scan on the south edge (pink).

## Targets and results

The figures come from run R28: `make release` from a fresh clone with an
empty `build/` at commit a202586, that is the flow to GDS with its ECO, the
hand-off views, `signoff run signoff/dwtm.toml --release` and the project's
own checks, and then `make handoff` (*Runs R27 and R28: Release 1.1*).
Commit eb178fd differs from a202586 only in documents and in the script of
the worst-endpoint report, which stopped on an SRAM pin name in R27 and R28
and was run again at eb178fd on R28's build. Run R27, `make signoff` at
commit 78b5cac, built the same routed layout and renewed
`runs/signoff.csv`. The SRAM views are typical-only, so every timing and
power figure that involves them is an estimate.

| Target | Specification | Measured (R28) | Status |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 680 ps | WNS +2.4 ps | met |
| Hold at FF, 8 ps uncertainty | 0 ps or more | WNS +6.8 ps | met |
| Scan shift mode, 16 chains | 200 MHz | setup +498.4 ps at SS, set by the 680 ps maximum delay of `rst_n` to the reset synchronizer; 16 chains shift | met |
| SLVT share | at most 25% of cells | 10.8% | met |
| Static IR drop per rail | at most 3% | VDD 1.36%, VSS 1.48% | met (SRAM power estimated) |
| Signal layers | M1 to M7 | no signal above M7 | met |
| Outline | L, 2:1 box, notch 45% x 50%, frozen at RTL freeze | 375.30 x 187.65 um (70,425.0 um2), notch 168.912 x 93.960 um | met |
| Utilization | 64% at RTL freeze | 61.8% after scan insertion, 63.6% placed, 65.7% routed over the L | met |
| Port budgets and skew at port registers | limits file | port registers within 13.2 ps of the mean | met |
| Within-line throughput (workload) | 0 idle cycles | 0 | met |
| Line-end idle cycles | at most 16 | 0 (1 at an odd number of beats) | met |
| Line latency | at most 27 cycles | 25 (26 at odd widths) | met |
| Bit-exact against the model | every coefficient and scale | 12 runs, every beat checked, on RTL and netlists | met |
| Bit slices at their scripted sites | every sliced register | 5,500 of 5,500 | met |
| Hand-off views | GDS, LEF, SS and FF models, netlist, SPEF, SDC | all built by `make handoff`; LEF and models equal to the committed ones; LEF size, outline and pins equal to release 1.0's | met |
| SRAM macros | 15 | 15 (8 x 256x128, 6 x 256x64, 1 x 256x32) | met |
| Size | about 80,000 cells | 100,873 synthesized, 122,936 placed | corrected in the specification |
| Power in the workload | none | 177.8 mW (80.4 mW of it SRAM estimates) | estimate |

## Status

Release 1.1 is **signed off**: run R28 ends `SIGNOFF PASS dwtm: 31
passed` with the release bars, where nothing may be open, and
`signoff/pending` is empty. The faults check saw all 15 planted faults
caught, and `record` found every figure within its bound of
`runs/signoff.csv`, which run R27 renewed. The project's own checks pass
on the same layout: the floorplan and scan check with the frozen outline,
the 15 macros and the slice sites, the scan shift through all 16 chains,
the clock report, the four-state reset simulation, the clock gate and LL1
source check, the LEF check and its comparison with release 1.0's LEF, the
comparison of both timing models with flat timing, and the reset
assertion window. The report of the worst endpoints stopped on an SRAM pin
name and was run again at eb178fd on R28's build. The equivalence proof of
the last netlist runs in CI and passed on the same layout. Every run is in `runs/runs.csv`, and the
sign-off figures are in `runs/signoff.csv`.

Release 1.1 closes deviation DR-1 (*dwtm Design Review*, section 6). The
plans of release 1.0.1 all ran some level-2 pass at one column a cycle,
which needed an LL1 queue beside the LL rows. The two-column schedule runs
every pass at two columns a cycle in split-step form, so every pass emits
one row, each LL1 pair is issued in the cycle after it arrives, and levels
3 to 5 and the flush passes run as free jobs between LL1 rows, interlocked
against the next row (*dwtm Levels 2 to 5 Engine*, sections 1 to 3 and 9).
The LL slot, one LL2 row at 2048 wide with its LL3 and LL4 rows in place,
takes the 64 words that the column state of levels 3 to 5 leaves in
`u_lx_line2` and `u_lx_line3`. The schedule was worked out in a cycle model
with the RTL's latencies (9,443 tiles of every width and heights 1 to 17,
128 and 4095, gapped LL1 and chained tiles, every rule seen to fail the
model when turned off) and reviewed (no serious finding; three margin and
three minor findings, each fixed or stated). The engine's unit testbench
compares the start cycle and kind of every pass with the model on 74
tiles and checks every SRAM access in its cycle. The engine's units
synthesize to 27,320 cells against 35,612, and the block to 100,873
against 108,602. The tile-end drain of levels 2 to 5 is shorter than
release 1.0.1's at every width but 64 to 88 (up to 11 cycles longer), and
the reset's assertion window was derived again on the release layout.

The deviations that stay open until the requirement owner accepts them are
listed in *dwtm Specification*, section 6:

- DR-6: `LANES` = 2, which the requirements accept, is not built; the RTL
  stops at elaboration for any value but 4, and the two-column schedule is
  defined for 4 only.
- DR-8: the 27-cycle latency holds for every line's produced row; the last
  two rows of each level-1 subband leave after the last line, as the
  drain, and the next tile waits for the drain of every level.
- The size is about 100,000 synthesized cells against the planned 80,000
  (*dwtm Specification*, section 5).

The known weaknesses are these:

- The levels 2 to 5 stream carries a beat in every cycle of an odd LL1
  row's pass, so the block absorbs at most about three consecutive low
  cycles of `lx_tready` there, and four in all, before it stops (*dwtm
  Interface*, section 10). Release 1.0.1 left about 96 free cycles in
  every 512. With `lx_tready` low in 0.5% of the cycles at random, a
  2048 x 128 tile stops for 21 cycles in the cycle model and 12 in the
  stall testbench, and each stop holds the input within a line and
  lengthens the line latency.
- The timing margins are thin: +2.4 ps of setup at SS (in the level-1
  lanes, which did not change) and +6.8 ps of hold at FF. Sign-off's
  figures are the measure.
- The reset's assertion window is 40 to 200 ps after a rising edge at the
  `clk` pin, narrower than the 60 to 490 ps derived on run R23, because the
  scale stream's TVALID register is reached from `rst_n` through 702 ps at
  SS. Counted from the mean register arrival, to which the port budgets
  refer, it lies 252 to 92 ps before the edge at SS and 133 ps before to
  27 ps after it at FF, so a reset controller clocked as the neighbours are
  must launch the fall from the edge before (*dwtm Integration Notes*,
  section 4). A fall outside the window can clear the port registers one
  edge apart or leave one metastable, with an MTBF that rests on an
  assumed settling constant.
- The SRAM views are typical-only with a 10% derate, and the GDS holds the
  SRAMs as abstracts, which DRC and LVS take as black boxes.
- The LEF's L shape is read only with a technology LEF that defines an
  `OVERLAP` layer, which the kit's has commented out.
- Four mutants survive the sign-off's draw; each is shown in *dwtm
  Verification*, section 6, to change no output. The one in the new engine
  (the write buffer's address of `u_lx_vert` taken as never held) also
  passes the engine's unit testbench, whose write buffer holds 26,707
  write-backs. One of the others holds a clock gate open, which the gate
  check catches outside the sign-off's bench.
- No scan capture patterns or ATPG were made; only the shift is simulated.
- The DRC deck runs on the windows that the sign-off command samples.
- CI aims at 30 minutes and takes longer: the routed layout's constraint
  checks alone take about 30 minutes inside one sign-off call.

## Hand-off views

`make handoff` builds every view into `build/handoff/` from the database
that sign-off judged; `make signoff` and `make release` build them first, so
that sign-off proves the committed copies in `views/` equal to the rebuilt
ones.

| File | Content | Committed |
|---|---|---|
| `dwtm.gds` | The signed-off layout stream | no |
| `dwtm.lef` | Abstract: the L as an `OVERLAP` polygon, M1 to M7 obstructions over the L, pins on their edges, supply pins on M8 and M9 | `views/dwtm.lef` |
| `dwtm_ss.lib`, `dwtm_ff.lib` | Timing models of `func` at SS and FF, one corner a session | `views/` |
| `dwtm.v`, `dwtm_lvs.v` | Final netlist, and with physical-only cells and supplies for LVS | no |
| `dwtm_ss.spef`, `dwtm_ff.spef` | Parasitics at each corner, as sign-off extracts them | no |
| `dwtm_func.sdc`, `dwtm_shift.sdc` | Each mode's constraints, resolved on the routed block | no |

The slice script, `scripts/slice_place.py`, and how to run it alone are
described in *dwtm Integration Notes*, section 10.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | Specification (datasheet sections), interface, design review, integration and release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, bound analysis, cycle models, vector generator |
| `tb/`, `tests/` | Top-level, reset and scan testbenches, unit testbenches, generated vectors, planted faults |
| `constraints/` | SDC by mode (`func`, `shift`), and for the timing views |
| `flow/`, `scripts/` | Layout flow and hand-off views (Tcl) and their Python scripts and checks |
| `tools/` | Tool-specific scripts and settings, described in *dwtm Flow Tools* |
| `signoff/` | Sign-off configuration, locked limits, planted faults, open items |
| `views/` | Committed LEF and timing models of the release |
| `runs/` | Run table (`runs.csv`), run records, sign-off figures, layout picture |
| `trials/` | Trial RTL of plan E, which is not built, and release 1.0.1's one-sample row pipe, with their benches (*Split-Step Trial Datapaths*) |

## Building and testing

The project needs the tools listed in *dwtm Flow Tools* (`tools/`), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with
NumPy, and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff run signoff/dwtm.toml` is a sign-off.

| Command | What it does |
|---|---|
| `make test` | Model self-tests, bound analysis, cycle models, memory bound, testbench, coverage, mutants, clock gate check |
| `make gate-check` | The testbench's runs with the clock gate checker bound into the gated engines and the LL1 source checker into the levels 2 to 5 scheduler |
| `make flow` | Synthesis to routed layout, timing ECO, GDS, floorplan checks, early sign-off, picture |
| `make equiv` | Equivalence proof of the last netlist of the flow against the RTL |
| `make ci` | All of the above as continuous integration runs them (`.ci/run`) |
| `make handoff` | The hand-off views in `build/handoff/` |
| `make signoff` | The flow, the views, a whole sign-off run and the project's own checks |
| `make release` | `make signoff` with the release bars |
| `make trial-synth` | Synthesis of the trial tops in `trials/`, each alone |
| `make engine-synth` | Synthesis of the levels 2 to 5 engine's units, each alone |
| `make endpoints` | The 20 worst setup and hold endpoints on sign-off's parasitics |
| `make reset-window` | The assertion window of `rst_n` on sign-off's parasitics, against the interface's |
| `tb/unit/*/run.sh` | Unit testbenches of the level-1 engines, the lane and row pipe, the levels 2 to 5 engine and the masking unit; `tb/unit/lx/stall.sh` the `lx_tready` stall bench |

The test command is `make ci`. Build output goes to `build/`.

Release 1.1 is rebuilt from its own commit: check out eb178fd in a
fresh clone with an empty `build/`, and run `make release` and then `make
handoff`. Later commits up to this one change no RTL, constraint or layout
setting, so they build the same layout. Releases 1.0.1 and 1.0 are rebuilt
in the same way from commits 1fe7a6d and fcac2af.
