# goshawk-dwtm

`dwtm` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It takes one component tile of 10-bit
samples, runs five levels of the irreversible 9/7 lifting transform line by
line, and returns the level-1 subbands, the subbands of levels 2 to 5, and
one distortion scale per codeblock of every subband, on three AXI4-Stream
outputs. It is one flat ASAP7 block with 15 SRAM macros, clocked at 680 ps.
It is specified in *dwtm Specification* and *dwtm Interface*, in `doc/`,
and handed to chip integration as described in *dwtm Integration Notes*.

**Release 2.0 is the two-lane block, signed off with the release bars.** The
sizing rule of the specification (section 5) sets `LANES`, the samples a
cycle through level 1 and masking, to whichever of 2 and 4 comes nearest the
planned 80,000 placed cells. Measured, the four-lane block of release 1.1
places 122,936 cells and the two-lane block 95,282, so `LANES` = 2 is the
design: one four-sample beat every two cycles, two level-1 lanes with two
line SRAMs each on alternate words, the levels 2 to 5 engine at one column a
cycle, and the masking unit at two coefficients a cycle. Its outline,
350.46 x 175.23 um, was derived at 64% utilization over the L from the
two-lane netlist and frozen with the RTL.

**Release 2.0 is commit fac92ea.** Run R31, `make release` and then `make
handoff` in a fresh clone at that commit with an empty `HOME` and `build`,
ended `SIGNOFF PASS` under the release bars, with every project check
passing, and rebuilt the hand-off views byte-equal to those in `views/`
(*Run R31: Release 2.0*). Later commits add documents only; the figures
below come from R31. The RTL still builds at `LANES` = 4, where the
testbench gives release 1.1's figures and every changed unit is proven equal
to release 1.1's from the reset on. Release 1.1 (commit eb178fd, four
lanes) and the earlier releases stay buildable from their commits.

![Routed layout of run R31](runs/layout.png)

The picture shows the routed layout of run R31: the wire density of the
signal layers in grey, the block coder's notch in the north-east (purple),
the SRAMs in green with their pin edge in blue, and the pins as bars out of
their edges: the input stream on the west edge (cyan), the level-1 stream
on the notch floor (orange), the levels 2 to 5 stream on the notch wall
(yellow), and the scales, clock, reset and scan on the south edge (pink).
The four level-1 line SRAMs stand in the south-west with each lane between
its two, the shared engine's four in the north-west, and the masking
unit's seven in the arm.

## Targets and results

The figures come from run R31, the release run (*Run R31: Release 2.0*).
Its flow built the same routed layout as runs R29 and R30 (SHA-256 of the
DEF cc968a74...), so every figure equals theirs, and `record` found all 21
main figures within 2% of `runs/signoff.csv`. Release 1.1's figures are
those of run R28. The SRAM views are typical-only, so every timing and
power figure that involves them is an estimate.

| Target | Specification | Release 2.0 (R31) | Release 1.1 (R28) | Status |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 680 ps | WNS +8.8 ps | +2.4 ps | met |
| Hold at FF, 8 ps uncertainty | 0 ps or more | WNS +9.9 ps | +6.8 ps | met |
| Scan shift mode, 16 chains | 200 MHz | +580.2 ps at SS on the `rst_n` path bounded at 680 ps, +3,617.3 ps on the others; 16 chains of 1,351 shift | +498.4 ps | met |
| SLVT share | at most 25% of cells | 8.0% | 10.8% | met |
| Static IR drop per rail | at most 3% | VDD 1.39%, VSS 1.17% | 1.36%, 1.48% | met (SRAM power estimated) |
| Signal layers | M1 to M7 | no signal above M7 | same | met |
| Outline | L, 2:1 box, notch 45% x 50%, at 64% at RTL freeze | 350.46 x 175.23 um (61,411.1 um2, limit 61,411.2), notch 157.734 x 87.750 um | 375.30 x 187.65 um | met; frozen |
| Utilization | 64% at RTL freeze | 64.0% at the floorplan, 65.8% placed, 67.4% routed over the L | 61.8%, 63.6%, 65.7% | met |
| Port budgets and skew at port registers | limits file | port skew 16.0 ps; port registers -13.6 to +14.4 ps from the mean; SRAM leads 14.8 to 27.2 ps | 13.2 ps | met |
| Within-line throughput (workload) | one sample a lane a cycle: 0 idle cycles | 0 | 0 | met |
| Line-end idle cycles | at most 16 | 1 (the end of a tile's first line) | 0 | met |
| Line latency | at most 27 cycles | 21 at every width | 25 (26 at odd widths) | met |
| Bit-exact against the model | every coefficient and scale | 12 runs, every beat checked, on RTL and netlists | same | met |
| Bit slices at their scripted sites | every sliced register | 2,902 of 2,902 in the final routed database | 5,500 of 5,500 | met |
| Reset assertion window | stated in the interface | 120 to 290 ps (derived 115.3 to 292.8 ps), carried by both models and the `func` SDC | 40 to 200 ps, not in the views | met |
| Hand-off views | GDS, LEF, SS and FF models, netlist, SPEF, SDC | all built by `make handoff`; LEF and models equal to `views/`; pin edges and order those of release 1.0; models within 1.25 ps of flat | signed off | met |
| SRAM macros | 15 | 15 (8 x 256x128, 6 x 256x64, 1 x 256x32) | 15 | met |
| Size (sizing rule) | about 80,000 placed cells, `LANES` 2 or 4, whichever is nearer | 82,705 synthesized, 95,282 placed at `LANES` = 2 | 100,873 and 122,936 at 4 | rule applied, planned size corrected |
| Power in the workload | none | 148.5 mW (80.3 mW of it SRAM estimates) | 177.8 mW | estimate |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` with the release bars, 31 passed | the same | signed off |

## Status

Release 2.0 is **signed off with the release bars**. Run R31 ended
`SIGNOFF PASS dwtm: 31 passed; not applicable: frozen, antenna, levels`
under `--release`, where nothing may be open: timing in both modes at every
corner, gate-level simulation, equivalence, coverage, mutants, the 16
planted faults, DRC, LVS, IR drop, the goals, the committed views against
the rebuilt ones, and the run's figures against `runs/signoff.csv`. The
project's own checks passed in the same run: the floorplan check with the
frozen outline and the 15 macros, the scan shift through all 16 chains, the
clock report, the four-state reset simulation, the clock gate, step and LL1
source check, the LEF check and its comparison with release 1.0's pin edges
and order, both timing models against flat timing, the reset window in both
models, and the reset window on the routed layout.

What release 2.0 closed:

- The locked limits bound the die area by the two-lane outline, and the
  block passes them with the release bars.
- The reset assertion window reaches the chip: both timing models check
  the fall of `rst_n` against `clk` (hold 120 ps, setup 390 ps), and the
  `func` hand-off SDC carries it as input delays of the fall. A check of
  each model fails a fall at 100 and 300 ps and passes one at 200 ps.
- Every design document describes the two-lane block with the release
  run's figures; release 1.1's stand in the release notes and run records.
- Survivor 107 of the mutant draw is explained, and the levels 2 to 5
  engine's unit bench catches it with a restart between two tiles.
- `l1_vert`'s four-lane drain has no wait register, the two-lane netlist is
  unchanged, and all seven units that take `LANES` are proven equal to
  release 1.1's at four lanes from the reset on.
- CI runs the routed layout's checks as one sign-off run, which exports,
  extracts and times the layout once. At the release commit, in a fresh
  clone with an empty `HOME` and `build`, CI passed 5 of 5 parts in 965 s
  (1,773 s at 311f7d4), and its flow built R31's routed DEF.
- The worst endpoints and the routed track usage of the release layout are
  recorded, with where they lie and why (*Run R31: Release 2.0*).

What stays open, and why:

- DR-8 (latency reading at the tile end) awaits the requirement owner.
- The whole block at four lanes is not proven equal to release 1.1 in one
  proof: it gives no answer within 3,000 s, with 496 of release 1.1's
  registers unpaired, nearly all of them driving no output (*dwtm
  Verification*, section 13.4). Its seven units are proven.
- The two-lane block is 80% above the requirements' estimate of 53,000
  cells: the configuration registers, the egress units, the masking unit's
  queues and accumulators and the levels 2 to 5 scheduler and row pipe do
  not scale with the lanes.

The known weaknesses are these:

- The timing margins are +8.8 ps of setup at SS and +9.9 ps of hold at FF.
  The worst setup paths are a wall of one-stage constant multiplies in the
  lifting units (214 endpoints within 20 ps), and the worst hold endpoints
  are scan hops. More setup margin would have to come from the RTL.
- The routed utilization, 67.4%, lies near the floorplan check's band edge
  of 68%.
- The reset's assertion window, 120 to 290 ps after a rising edge at the
  `clk` pin, differs from release 1.1's 40 to 200 ps.
- The drain at the end of a tile takes about twice the cycles of four lanes
  (10,954 at 2048 x 128 in the cycle model).
- The LL1 source rules that the levels 2 to 5 engine relies on are a
  sufficient bound, so the ingress holds two cycles after a line of odd
  `BEATS` with a gap, which shows as line-end idle cycles in gapped input.
- The SRAM views are typical-only with a 10% derate, and the GDS holds the
  SRAMs as abstracts, which DRC and LVS take as black boxes.
- The LEF's L shape is read only with a technology LEF that defines an
  `OVERLAP` layer, which the kit's has commented out.
- No scan capture patterns or ATPG were made; only the shift is simulated.
- The sign-off's RTL comparison rests 883 of its 66,654 compare points (the
  two-lane horizontal engine's `partial_d1` registers) on 20,000 random
  cycles, not on a proof; the flow's own proof of the netlist against the
  RTL (`make equiv`) covers them.
- The DRC deck runs on the windows that the sign-off command samples.
- The held testbench has no reset between two complete tiles, the one case
  in which survivor 107 changes an output; the engine's unit bench has it.

## Hand-off views

`make handoff` builds every view into `build/handoff/` from the database
that sign-off judged; `make signoff` and `make release` build them first, so
that sign-off proves the committed copies in `views/` equal to the rebuilt
ones. The copies in `views/` are those of run R31; release 1.1's are at its
commit.

| File | Content | Committed |
|---|---|---|
| `dwtm.gds` | The layout stream | no |
| `dwtm.lef` | Abstract: the L as an `OVERLAP` polygon, M1 to M7 obstructions over the L, pins on their edges, supply pins on M8 and M9 | `views/dwtm.lef` |
| `dwtm_ss.lib`, `dwtm_ff.lib` | Timing models of `func` at SS and FF, one corner a session, with the reset assertion window on `rst_n` | `views/` |
| `dwtm.v`, `dwtm_lvs.v` | Final netlist, and with physical-only cells and supplies for LVS | no |
| `dwtm_ss.spef`, `dwtm_ff.spef` | Parasitics at each corner, as sign-off extracts them | no |
| `dwtm_func.sdc`, `dwtm_shift.sdc` | Each mode's constraints, resolved on the routed block; `func` with the reset assertion window as input delays of the fall of `rst_n` | no |

The slice script, `scripts/slice_place.py`, and how to run it alone are
described in *dwtm Integration Notes*, section 10.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | Specification (datasheet sections), interface, design review, integration and release notes |
| `rtl/` | SystemVerilog RTL, one module per file, at `LANES` = 2 by default and 4 |
| `model/` | Bit-exact reference model, bound analysis, cycle models at both lane counts, vector generator |
| `tb/`, `tests/` | Top-level, reset and scan testbenches, unit testbenches, generated vectors, planted faults |
| `constraints/` | SDC by mode (`func`, `shift`), and for the timing views |
| `flow/`, `scripts/` | Layout flow and hand-off views (Tcl) and their Python scripts and checks |
| `tools/` | Tool-specific scripts and settings, described in *dwtm Flow Tools* |
| `signoff/` | Sign-off configuration, locked limits, planted faults, open items |
| `views/` | Committed LEF and timing models of the last layout |
| `runs/` | Run table (`runs.csv`), run records, sign-off figures, layout picture |
| `trials/` | Trial RTL of plan E, which is not built, and release 1.0.1's one-sample row pipe, with their benches (*Split-Step Trial Datapaths*) |

## Building and testing

The project needs the tools listed in *dwtm Flow Tools* (`tools/`), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with
NumPy, and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff run signoff/dwtm.toml` is a sign-off.

| Command | What it does |
|---|---|
| `make test` | Model self-tests, bound analysis, cycle models at both lane counts, beat order of the vectors, testbench, coverage, mutants, clock gate and step check, and the testbench at four lanes |
| `make gate-check` | The testbench's runs with the clock gate, step and LL1 source checkers bound in |
| `make flow` | Synthesis to routed layout, timing ECO, GDS, floorplan checks, early sign-off, picture |
| `make outline` | The outline at 64% over the L from the synthesized netlist, for the frozen settings |
| `make equiv` | Equivalence proof of the last netlist of the flow against the RTL |
| `make equiv-release` | Proof of the RTL at four lanes against the RTL of release 1.1, whole and (`equiv-release-units`) unit by unit; `equiv-release-fault` and `equiv-release-unit-fault` the same with a changed rounding constant |
| `make ci` | The tests, the flow, the layout checks and the proof as continuous integration runs them (`.ci/run`) |
| `make handoff` | The hand-off views in `build/handoff/` |
| `make signoff` | The flow, the views, a whole sign-off run and the project's own checks |
| `make release` | `make signoff` with the release bars |
| `make unit-synth` | Synthesis of every unit alone at `UNIT_LANES` |
| `make endpoints` | The 20 worst setup and hold endpoints on sign-off's parasitics |
| `make reset-window` | The assertion window of `rst_n` on sign-off's parasitics, against the interface's |
| `make check-reset-views` | Each timing model with the fall of `rst_n` inside and outside its window |
| `make route-density` | Routed track usage by tile and layer, as a heat map and the hottest tiles |
| `tb/run_top.sh N` | The twelve testbench runs at `LANES` = N |
| `tb/unit/*/run.sh` | Unit testbenches (`LANES=2` or `4`) of the level-1 row interface, level-1 path and horizontal engine, the lane and row pipe, the levels 2 to 5 engine and the masking unit; `tb/unit/lx/stall.sh` the `lx_tready` stall bench |

The test command is `make ci`. Build output goes to `build/`.

Release 2.0 is rebuilt from its commit in a fresh clone with an empty
`build/` by `make release` and then `make handoff`. Release 1.1 is rebuilt
in the same way from commit eb178fd, and releases 1.0.1 and 1.0 from
commits 1fe7a6d and fcac2af.
