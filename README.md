# goshawk-dwtm

`dwtm` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It takes one component tile of 10-bit
samples, runs five levels of the irreversible 9/7 lifting transform line by
line, and returns the level-1 subbands, the subbands of levels 2 to 5, and
one distortion scale per codeblock of every subband, on three AXI4-Stream
outputs. It is one flat ASAP7 block with 15 SRAM macros, clocked at 680 ps.
It is specified in *dwtm Specification* and *dwtm Interface*, in `doc/`,
and handed to chip integration as described in *dwtm Integration Notes*.

**Release 2.1 is the two-lane block, signed off with the release bars.**
The sizing rule of the specification (section 5) sets `LANES`, the samples
a cycle through level 1 and masking, to whichever of 2 and 4 comes nearest
the planned 80,000 placed cells. Measured, the four-lane block of release
1.1 places 122,936 cells and the two-lane block about 95,000, so `LANES` =
2 is the design: one four-sample beat every two cycles, two level-1 lanes
with two line SRAMs each on alternate words, the levels 2 to 5 engine at
one column a cycle, and the masking unit at two coefficients a cycle. Its
outline, 350.46 x 175.23 um, was derived at 64% utilization over the L from
the two-lane netlist and frozen with the RTL. Tiles may have any height
(`HEIGHT` keeps its 32 bits), and `rst_n` gates `in_tready`, so that no
input transfer completes at an edge at which `rst_n` is low.

**Release 2.1 is commit d9f2d56**, signed off by run R34: `make release` in
a fresh clone at that commit with an empty `HOME` and `build`, which ended
`SIGNOFF PASS dwtm: 31 passed` with every project check passing (*Runs After Release 2.0*,
section 6). Its flow built the routed layout of trial T19 and run R33 again
(SHA-256 of the DEF 986dc6a2...). Later commits add documents and records
only. Release 2.0 (commit fac92ea), release 1.1 (commit eb178fd, four lanes)
and the earlier releases stay buildable from their commits. The RTL still
builds at `LANES` = 4.

![Routed layout of run R34](runs/layout.png)

The picture shows the routed layout of run R34: the wire density of the
signal layers in grey, the block coder's notch in the north-east (purple),
the SRAMs in green with their pin edge in blue, and the pins as bars out of
their edges: the input stream on the west edge (cyan), the level-1 stream
on the notch floor (orange), the levels 2 to 5 stream on the notch wall
(yellow), and the scales, clock, reset and scan on the south edge (pink).
The four level-1 line SRAMs stand in the south-west with each lane between
its two, the shared engine's four in the north-west, and the masking
unit's seven in the arm.

## Targets and results

The figures come from run R34 (*Runs After Release 2.0*, section 6), the
release run of release 2.1, whose flow built trial T19's routed layout
again (SHA-256 of the DEF 986dc6a2...), and release 2.0's from run R31. The
SRAM views are typical-only, so every timing and power figure that involves
them is an estimate.

| Target | Specification | Release 2.1 (R34) | Release 2.0 (R31) | Status |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 680 ps | WNS +7.7 ps | +8.8 ps | met |
| Hold at FF, 8 ps uncertainty | 0 ps or more | WNS +6.5 ps | +9.9 ps | met |
| Scan shift mode, 16 chains | 200 MHz | +565.4 ps at SS on the `rst_n` path bounded at 680 ps, +3,600.3 ps on the register paths; 16 chains of 1,338 or 1,339 shift | +580.2 ps | met |
| SLVT share | at most 25% of cells | 9.4% | 8.0% | met |
| Static IR drop per rail | at most 3% | VDD 1.45%, VSS 1.66% | 1.39%, 1.17% | met (SRAM power estimated) |
| Signal layers | M1 to M7 | no signal above M7 | same | met |
| Outline | L, 2:1 box, notch 45% x 50%, at 64% at RTL freeze | 350.46 x 175.23 um (61,411.1 um2, limit 61,411.2), notch 157.734 x 87.750 um | same | met; frozen |
| Utilization | 64% at RTL freeze | 64.1% at the floorplan, 65.8% placed, 67.4% routed over the L | 64.0%, 65.8%, 67.4% | met |
| Tile height | any height | 1 to 2^32 - 1 lines; 64 x 4,320 run at both lane counts | 1 to 4,095 | met |
| No input transfer while the logic behind it is in reset | requirements' reset paragraph | `in_tready` low at every edge at which `rst_n` is low; falls at 120, 200 and 290 ps tested | one beat taken and discarded at the first edge | met |
| Port budgets and skew at port registers | limits file | port skew 23.4 ps; port registers -16.5 to +22.5 ps from the mean | 16.0 ps | met |
| SRAM clock lead on their registers | 10 to 40 ps (own clock report) | 14.5 to 27.6 ps (the shared engine's four 15.3 to 22.1 ps) | 14.8 to 27.2 ps | met |
| Within-line throughput (workload) | one sample a lane a cycle: 0 idle cycles | 0 | 0 | met |
| Line-end idle cycles | at most 16 | 1 (the end of a tile's first line) | 1 | met |
| Line latency | at most 27 cycles | 21 at every width | 21 | met |
| Bit-exact against the model | every coefficient and scale | the 12 runs on the RTL and both netlists, and the tall case at both lane counts | 12 runs | met |
| Bit slices at their scripted sites | every sliced register | 2,887 of 2,887 in the final routed database | 2,902 of 2,902 | met |
| Reset assertion window | stated in the interface | 120 to 290 ps (derived 59.5 to 309.6 ps, the path to `in_tready` included), carried by both models and the `func` SDC | 120 to 290 ps (115.3 to 292.8 ps) | met |
| Hand-off views | GDS, LEF, SS and FF models, netlist, SPEF, SDC | all built by `make handoff`; LEF and models byte-equal to `views/`; LEF unchanged; models with the arc from `rst_n` to `in_tready`, within 2.44 ps of flat | within 1.25 ps | met |
| SRAM macros | 15 | 15 (8 x 256x128, 6 x 256x64, 1 x 256x32) | 15 | met |
| Size (sizing rule) | about 80,000 placed cells, `LANES` 2 or 4, whichever is nearer | 83,320 synthesized, 95,840 placed at `LANES` = 2 | 82,705 and 95,282 | rule applied (release 2.0) |
| Power in the workload | none | 148.7 mW (80.3 mW of it SRAM estimates) | 148.5 mW | estimate |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` with the release bars | `SIGNOFF PASS` with the release bars | met |

## Status

Release 2.1 (commit d9f2d56) is **signed off with the release bars** by run
R34, which ended `SIGNOFF PASS dwtm: 31 passed; not applicable: frozen,
antenna, levels`. Timing in both modes at every corner, the constraint
checks, the testbench on the RTL and both netlists, coverage (99.6% of
lines, 99.5% of branches), mutants (27 of 30 and 19 of 20 caught),
equivalence and the RTL comparison, crossings, DRC, LVS, IR drop, power,
the goals, the committed views against the rebuilt ones, all 16 planted
faults and the recorded figures passed, and `signoff/pending` is empty.
Every project check passed: the floorplan check, the four-state reset
simulation, the clock gate, step and LL1 checks, the scan shift through all
16 chains, the clock report, the LEF check and its comparison with release
1.0, both models against flat timing, the reset window in both models and
on the layout, the worst endpoints and the track usage. CI at commit
d9f2d56, `.ci/run` in a fresh clone with an empty `HOME` and `build`,
passed 5 of 5 parts in 1,377 s, with `heights` passing at both lane counts; its equivalence part proved the routed netlist equal to the
RTL.

What stays open, and why:

- The RTL at four lanes is not proven equal to release 1.1's: the height
  and reset mends change six of its units on purpose. The twelve testbench
  runs and the tall case pass at four lanes.
- DR-8 (latency reading at the tile end) awaits the requirement owner.

The flow needs no ECO script or metal-change patch outside the build: every
step that made release 2.1's layout runs in `make flow`.

The known weaknesses are these:

- The timing margins are +7.7 ps of setup at SS and +6.5 ps of hold at FF.
  The worst setup paths are one-stage arithmetic in the levels 2 to 5
  engine's row pipe and the masking unit, and the worst hold endpoints are
  an input port register and scan hops. At a top, hold inside a block can
  read a few picoseconds worse than alone.
- The routed utilization, 67.4%, lies near the floorplan check's band edge
  of 68%.
- The reset's assertion window, 120 to 290 ps after a rising edge at the
  `clk` pin, lies before the mean register arrival at SS, so a reset
  controller clocked as the neighbours are must launch the fall from the
  edge before. Outside the window `in_tready` can change while the source
  samples it.
- The drain at the end of a tile takes about twice the cycles of four
  lanes (10,954 at 2048 x 128 in the cycle model).
- The LL1 source rules that the levels 2 to 5 engine relies on are a
  sufficient bound, so the ingress holds two cycles after a line of odd
  `BEATS` with a gap, which shows as line-end idle cycles in gapped input.
- The masking unit's shared row count relies on each engine's row order,
  which assertions check in simulation only.
- The SRAM views are typical-only with a 10% derate, and the GDS holds the
  SRAMs as abstracts, which DRC and LVS take as black boxes.
- The LEF's L shape is read only with a technology LEF that defines an
  `OVERLAP` layer, which the kit's has commented out.
- No scan capture patterns or ATPG were made; only the shift is simulated.
- Mutants 0, 16, 25 and 105 survive the sign-off's draw of run R34; they
  make the same changes as survivors of earlier draws, whose answers are in
  *dwtm Verification*, section 6.
- The DRC deck runs on the windows that the sign-off command samples.
- No tile taller than 4,320 lines is simulated: the vector format holds
  heights below 65,536 and the testbench's input store about 8,190 lines at
  64 wide.

## Hand-off views

`make handoff` builds every view into `build/handoff/` from the database
that sign-off judged; `make signoff` and `make release` build them first, so
that sign-off proves the committed copies in `views/` equal to the rebuilt
ones. The copies in `views/` are those of release 2.1 (run R34, trial T19's
layout); release 2.0's and release 1.1's are at their commits.

| File | Content | Committed |
|---|---|---|
| `dwtm.gds` | The layout stream | no |
| `dwtm.lef` | Abstract: the L as an `OVERLAP` polygon, M1 to M7 obstructions over the L, pins on their edges, supply pins on M8 and M9 | `views/dwtm.lef` |
| `dwtm_ss.lib`, `dwtm_ff.lib` | Timing models of `func` at SS and FF, one corner a session, with the reset assertion window on `rst_n` and its arc to `in_tready` | `views/` |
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
| `make test` | Model self-tests, bound analysis, cycle models at both lane counts, beat order of the vectors, testbench, coverage, mutants, clock gate and step check, the testbench at four lanes, the tall case at both lane counts (`make test-tall`) and the reset fall bench (`make test-reset-fall`) |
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
| `make reset-window` | The assertion window of `rst_n` on sign-off's parasitics, from the register paths and the gate's path to `in_tready`, against the interface's, with the handshake ports' resolution times |
| `make check-reset-views` | Each timing model with the fall of `rst_n` inside and outside its window |
| `make route-density` | Routed track usage by tile and layer, as a heat map and the hottest tiles |
| `tb/run_top.sh N` | The twelve testbench runs at `LANES` = N, a run that `signoff/pending` lists printed as a listed miss (`RUNS` replaces the runs) |
| `tb/run_reset_fall.sh` | The reset fall bench at both lane counts |
| `tb/unit/*/run.sh` | Unit testbenches (`LANES=2` or `4`) of the level-1 row interface, level-1 path and horizontal engine, the lane and row pipe, the levels 2 to 5 engine and the masking unit; `tb/unit/lx/stall.sh` the `lx_tready` stall bench |

The test command is `make ci`. Build output goes to `build/`.

Release 2.1 is rebuilt in a fresh clone with an empty `build/` by `make
release` at commit d9f2d56, and runs R33 and R32 by `make signoff` at
commits c47ada8 and 0a08a9b. Release 2.0 is rebuilt from commit fac92ea in
the same way by `make release` and then `make handoff`, release 1.1 from
commit eb178fd, and releases 1.0.1 and 1.0 from commits 1fe7a6d and
fcac2af.
