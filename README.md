# goshawk-dwtm

`dwtm` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It takes one component tile of 10-bit
samples at four samples a cycle, runs five levels of the irreversible 9/7
lifting transform line by line, and returns the level-1 subbands, the
subbands of levels 2 to 5, and one distortion scale per codeblock of every
subband, on three AXI4-Stream outputs. It is one flat ASAP7 block with 16
SRAM macros, clocked at 680 ps. It is specified in *dwtm Specification*
and *dwtm Interface*, in `doc/`, and handed to chip integration as
described in *dwtm Integration Notes*.

**Release 1.0.1** is commit 1fe7a6d, signed off by run R26. It is release
1.0 (commit fcac2af, run R25) with the lane-2 tap of the shared engine
registered, the flow's timer set as sign-off's, and an ECO that mends the
SRAM clock leads after routing. Ports, pins, outline, LEF and the 16 SRAM
macros are those of release 1.0, and the timing models are renewed (*dwtm
Release Notes*). Later commits change no RTL, constraint or layout
setting.

![Routed layout of run R26](runs/layout.png)

The picture shows the routed layout of run R26: the wire density of the
signal layers in grey, the block coder's notch in the north-east (purple),
the SRAMs in green with their pin edge in blue, and the pins as bars out of
their edges: the input stream on the west edge (cyan), the level-1 stream
on the notch floor (orange), the levels 2 to 5 stream on the notch wall
(yellow), and the scales, clock, reset and scan on the south edge (pink).

## Targets and results

The figures come from run R26 at commit 1fe7a6d: `make release` from a
fresh clone with an empty `build/`, that is the flow to GDS with its ECO,
the hand-off views, `signoff run signoff/dwtm.toml --release` and the
project's own checks (*Run R26: Release 1.0.1*). The SRAM views are
typical-only, so every timing and power figure that involves them is an
estimate.

| Target | Specification | Measured (R26) | Status |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 680 ps | WNS +3.7 ps | met |
| Hold at FF, 8 ps uncertainty | 0 ps or more | WNS +5.5 ps | met |
| Scan shift mode, 16 chains | 200 MHz | setup +0.555 ns at SS, set by the 680 ps maximum delay of `rst_n` to the reset synchronizer; 16 chains shift | met |
| SLVT share | at most 25% of cells | 12.0% | met |
| Static IR drop per rail | at most 3% | VDD 1.32%, VSS 1.33% | met (SRAM power estimated) |
| Signal layers | M1 to M7 | no signal above M7 | met |
| Outline | L, 2:1 box, notch 45% x 50%, frozen at RTL freeze | 375.30 x 187.65 um (70,425.0 um2), notch 168.912 x 93.960 um | met |
| Utilization | 64% at RTL freeze | 64% at the floorplan, 67.4% routed over the L | met |
| Port budgets and skew at port registers | limits file | port registers within 6.6 ps of the mean | met |
| Within-line throughput (workload) | 0 idle cycles | 0 | met |
| Line-end idle cycles | at most 16 | 0 (1 at an odd number of beats) | met |
| Line latency | at most 27 cycles | 25 (26 at odd widths) | met |
| Bit-exact against the model | every coefficient and scale | 12 runs, every beat checked, on RTL and netlists | met |
| Bit slices at their scripted sites | every sliced register | 5,500 of 5,500 | met |
| Hand-off views | GDS, LEF, SS and FF models, netlist, SPEF, SDC | all built by `make handoff`; LEF and models equal to the committed ones | met |
| SRAM macros | 15 | 16 | open (DR-1): no plan for 15 meets both memory and timing at 2048 wide |
| Size | about 80,000 cells | 108,602 synthesized, 125,110 placed | corrected in the specification |
| Power in the workload | none | 188.5 mW | estimate |

## Status

Release 1.0.1 is **signed off**: run R26 ends `SIGNOFF PASS dwtm: 31
passed` with the release bars, where nothing may be open, and
`signoff/pending` is empty. The faults check saw all 12 planted faults
caught, and `record` found every figure within its bound of
`runs/signoff.csv`, which was therefore not renewed. The project's own
checks pass on the same layout: the floorplan and scan check with the
frozen outline and the slice sites, the scan shift through all 16 chains,
the clock report, the four-state reset simulation, the clock gate check,
the LEF check and the comparison of both timing models with flat timing.
The equivalence proof of the last netlist runs in CI. Every run is in
`runs/runs.csv`, and the sign-off figures are in `runs/signoff.csv`.

Release 1.0.1 closes finding R4-3 and completes R4-4 (*dwtm Design Review*,
section 5). The lane-2 tap is registered from the SRAM read data, so the
lane-2 endpoints, 15 of the 20 worst in R25 at +1.1 ps, now have +10.2 ps
or more. The flow's timer now times inputs that carry one signal as
sign-off's timer does. The ECO brings every SRAM clock lead back into the
clock report's window after routing, where routing had left three leads at
3.4 to 6.7 ps, and gives a scan input that hangs on a failing path's net a
buffer of its own, which freed the last level-1 misses for the threshold
swaps. Setup at SS rose from +1.1 to +3.7 ps and hold at FF from +2.9 to
+5.5 ps. The layout was first built as trial T5 (*Lane-2 Tap and Timer
Settings on the Release Layout*), and the fresh clone of R26 gave the same
routed DEF.

The other findings on release 1.0 were closed before. The clock gates of
idle engines are checked (`make gate-check`), CI runs its parts side by side
(2,260 s at commit 447a4a7 and 2,063 s at 4948c87, fresh clone, empty
`build/` and `HOME`, against an aim of 30 minutes that the routed layout's
constraint checks alone exceed, at 1,928 s), and the shift mode's setup
figure is sign-off's.

Five plans for holding the shared engine's LL storage in its four 256x128
macros were worked through (*dwtm Levels 2 to 5 Engine*, section 8, and
*Memory Plans for Fifteen Macros* in `runs/`). No schedule in which an even
row emits both of its output rows fits at 2048 wide, and plans A to D do
not fit or were not taken further. The split-step plan E fits in its cycle
model, with every SRAM single-port, but its review found it not ready for
RTL: its shared slot misses a time budget of 16 cycles before each queued
pass at every width from 1924 to 2048, the drain before the next tile
grows, and the levels 2 to 5 stream is busy in 495 of 512 cycles (*dwtm
Design Review*, section 4). Its two largest datapaths were built as trial
RTL, bit-exact against the model, and synthesized: 5,591 cells for the
widened lane 2 and 4,177 for the two-sample row pipe (*Split-Step Trial
Datapaths*). With its queues the block would grow by about 11,000
cells to about 120,000 and about 67% utilization at the floorplan. Sign-off
peaked at 24.1 GB of the machine's 47 GB in run R26, so its memory does not
bar a block of that size. Plan E has not been built, so DR-1 stays open.
Release 1.1 needs a plan E that keeps LL4 out of the shared slot at the
widest tiles, or gives the slot more time, with its stream condition and its
RTL.

The deviations that stay open until the requirement owner accepts them are
listed in *dwtm Specification*, section 6:

- DR-1: 16 SRAM macros against the 15 required. The sixteenth (256x32)
  holds the shared engine's LL row buffer. The split-step plan E fits the
  line SRAMs in its model but misses the shared slot's time budget from
  1924 wide, and it is not built.
- DR-6: `LANES` = 2, which the requirements accept, is not built; the RTL
  stops at elaboration for any value but 4.
- DR-8: the 27-cycle latency holds for every line's produced row; the last
  two rows of each level-1 subband leave after the last line, as the
  drain, and the next tile waits for the drain.
- The size is about 110,000 synthesized cells against the planned 80,000
  (*dwtm Specification*, section 5).

The known weaknesses are these:

- The timing margins are thin: +3.7 ps of setup at SS and +5.5 ps of hold
  at FF. Sign-off's figures are the measure. The flow's own extraction
  reads setup a few picoseconds worse.
- A fall of `rst_n` that is not synchronous to `clk` can clear the port
  registers one edge apart, so a running neighbour sees one more transfer,
  or leave a handshake register metastable. The MTBF rests on an assumed
  settling constant, since the cell library gives none. The hazard cannot
  arise when `rst_n` falls in the window of *dwtm Interface*, section 9.1,
  for example from a reset controller clocked by `clk`. That window was
  derived on run R23 and not again on R26's clock tree, whose mean arrival
  at SS is about 35 ps later.
- The timing models differ from flat timing by up to 3.37 ps (input setup
  of `scan_in[2]` at FF), inside the 4 ps bound of the comparison but
  closer to it than in release 1.0 (1.32 ps).
- The SRAM views are typical-only with a 10% derate, and the GDS holds the
  SRAMs as abstracts, which DRC and LVS take as black boxes.
- The LEF's L shape is read only with a technology LEF that defines an
  `OVERLAP` layer, which the kit's has commented out.
- Four mutants survive the sign-off's draw; each is shown in *dwtm
  Verification*, section 6, to change no output. One of them holds a clock
  gate open, which the gate check catches, but the sign-off's design check
  keeps benches outside the design, so the gate check runs beside the
  sign-off's bench and not in its mutant runs.
- A low `lx_tready` for longer than the egress FIFO's 8 beats stops the
  whole block, level 1 and the input included, so the 27-cycle latency and
  the within-line throughput hold while the coefficient streams are ready.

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
| `trials/` | Trial RTL of plans that are not built, with its benches (*Split-Step Trial Datapaths*) |

## Building and testing

The project needs the tools listed in *dwtm Flow Tools* (`tools/`), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with
NumPy, and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff run signoff/dwtm.toml` is a sign-off.

| Command | What it does |
|---|---|
| `make test` | Model self-tests, bound analysis, cycle models, memory bound, testbench, coverage, mutants, clock gate check |
| `make gate-check` | The testbench's runs with the clock gate checker bound into the gated engines |
| `make flow` | Synthesis to routed layout, timing ECO, GDS, floorplan checks, early sign-off, picture |
| `make equiv` | Equivalence proof of the last netlist of the flow against the RTL |
| `make ci` | All of the above as continuous integration runs them (`.ci/run`) |
| `make handoff` | The hand-off views in `build/handoff/` |
| `make signoff` | The flow, the views, a whole sign-off run and the project's own checks |
| `make release` | `make signoff` with the release bars |
| `make trial-synth` | Synthesis of the trial tops in `trials/`, each alone |

The test command is `make ci`. Build output goes to `build/`.

Release 1.0.1 is rebuilt from its own commit: check out 1fe7a6d in a fresh
clone with an empty `build/`, and run `make release` and then `make
handoff`. Later commits up to this one change no RTL, constraint or layout
setting, so they build the same layout. Release 1.0 is rebuilt in the same
way from commit fcac2af.
