# goshawk-dwtm

`dwtm` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It takes one component tile of 10-bit
samples, runs five levels of the irreversible 9/7 lifting transform line by
line, and returns the level-1 subbands, the subbands of levels 2 to 5, and
one distortion scale per codeblock of every subband, on three AXI4-Stream
outputs. It is one flat ASAP7 block with 15 SRAM macros, clocked at 680 ps.
It is specified in *dwtm Specification* and *dwtm Interface*, in `doc/`,
and handed to chip integration as described in *dwtm Integration Notes*.

**Main holds the two-lane block at RTL freeze, and it passes the sign-off
run.** The sizing rule of the
specification (section 5) sets `LANES`, the samples a cycle through level 1
and masking, to whichever of 2 and 4 comes nearest the planned 80,000 placed
cells. Measured, the four-lane block of release 1.1 places 122,936 cells and
the two-lane block 95,282, so `LANES` = 2 is the design: one four-sample beat
every two cycles, two level-1 lanes with two line SRAMs each on alternate
words, the levels 2 to 5 engine at one column a cycle, and the masking unit
at two coefficients a cycle. Its outline, 350.46 x 175.23 um, was derived at
64% utilization over the L from the two-lane netlist. Run R29 took it
through its first full pass, and run R30, a whole `make signoff` from a
fresh clone at commit c06e60c, ended `SIGNOFF PASS` on the same layout. The
RTL still builds at `LANES` = 4, where the testbench gives release 1.1's
figures and six of the seven changed units are proven equal to release 1.1's
from the reset on.

**Release 1.1** (commit eb178fd, run R28, four lanes) stays the release,
signed off with the release bars, until the two-lane block is released:
closure and a release of the two-lane block need its outline in the locked
limits, which still bound the die area by release 1.1's. Release 1.1 is
rebuilt from its commit as described at the end.

![Routed layout of run R29](runs/layout.png)

The picture shows the routed layout of run R29: the wire density of the
signal layers in grey, the block coder's notch in the north-east (purple),
the SRAMs in green with their pin edge in blue, and the pins as bars out of
their edges: the input stream on the west edge (cyan), the level-1 stream
on the notch floor (orange), the levels 2 to 5 stream on the notch wall
(yellow), and the scales, clock, reset and scan on the south edge (pink).
The four level-1 line SRAMs stand in the south-west with each lane between
its two, the shared engine's four in the north-west, and the masking
unit's seven in the arm.

## Targets and results

The two-lane figures come from run R29: `make flow`, `make handoff` and
`make signoff` with `--record` at commit 8f49ce6 (*Runs T10 to R30: The
Two-Lane Block*). Run R30, the same commands at commit c06e60c in a fresh
clone, built the same routed layout and recorded the same figures, and its
sign-off run passed. Release 1.1's figures are those of run R28. The SRAM views
are typical-only, so every timing and power figure that involves them is an
estimate.

| Target | Specification | Two lanes (R29, R30) | Release 1.1 (R28) | Status at two lanes |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 680 ps | WNS +8.8 ps | +2.4 ps | met |
| Hold at FF, 8 ps uncertainty | 0 ps or more | WNS +9.9 ps | +6.8 ps | met |
| Scan shift mode, 16 chains | 200 MHz | setup +580.2 ps at SS; 16 chains shift | +498.4 ps | met |
| SLVT share | at most 25% of cells | 8.0% | 10.8% | met |
| Static IR drop per rail | at most 3% | VDD 1.39%, VSS 1.17% | 1.36%, 1.48% | met (SRAM power estimated) |
| Signal layers | M1 to M7 | no signal above M7 | same | met |
| Outline | L, 2:1 box, notch 45% x 50%, at 64% at RTL freeze | 350.46 x 175.23 um (61,411.1 um2), notch 157.734 x 87.750 um | 375.30 x 187.65 um | met; frozen at this freeze |
| Utilization | 64% at RTL freeze | 64.0% at the floorplan, 65.8% placed, 67.4% routed over the L | 61.8%, 63.6%, 65.7% | met |
| Port budgets and skew at port registers | limits file | port skew 16.0 ps; port registers within 13.6 ps of the mean; SRAM leads 14.8 to 27.2 ps | 13.2 ps | met |
| Within-line throughput (workload) | one sample a lane a cycle: 0 idle cycles | 0 | 0 | met |
| Line-end idle cycles | at most 16 | 1 (the end of a tile's first line) | 0 | met |
| Line latency | at most 27 cycles | 21 at every width | 25 (26 at odd widths) | met |
| Bit-exact against the model | every coefficient and scale | 12 runs, every beat checked, on RTL and netlists | same | met |
| Bit slices at their scripted sites | every sliced register | 2,902 of 2,902 | 5,500 of 5,500 | met |
| Hand-off views | GDS, LEF, SS and FF models, netlist, SPEF, SDC | all built by `make handoff`; LEF and models equal to the committed ones; pin edges and order those of release 1.0; timing models within 1.25 ps of flat | signed off | met |
| SRAM macros | 15 | 15 (8 x 256x128, 6 x 256x64, 1 x 256x32) | 15 | met |
| Size (sizing rule) | about 80,000 placed cells, `LANES` 2 or 4, whichever is nearer | 82,705 synthesized, 95,282 placed at `LANES` = 2 | 100,873 and 122,936 at 4 | rule applied, planned size corrected |
| Power in the workload | none | 148.5 mW (80.3 mW of it SRAM estimates) | 177.8 mW | estimate |
| Sign-off | `SIGNOFF PASS` | R30: `SIGNOFF PASS`, 30 passed (R29: 29 passed, faults 14 of 16 before two planted faults were mended) | `SIGNOFF PASS`, release bars | signed off without the release bars; not released |

## Status

The two-lane block **passes the sign-off run** without the release bars and
is not released. Run R30, `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone at commit c06e60c with an empty `HOME` and `build`, built the same
routed layout as R29 (SHA-256 of the DEF cc968a74...) and ended `SIGNOFF
PASS dwtm: 30 passed; not applicable: frozen, antenna, levels, record`:
timing in both modes at every corner, gate-level simulation, equivalence,
coverage (99.6% of lines, 99.5% of branches), mutants (27 of 30 and 18 of
20 caught), the 16 planted faults, DRC, LVS, IR drop and the goals. The
project's own checks passed in the same run: the floorplan check with the
frozen outline and the 15 macros, the scan shift through all 16 chains, the
clock report, the four-state reset simulation, the clock gate, step and LL1
source check, the LEF check and its comparison with release 1.0's pin edges
and order, the comparison of both timing models with flat timing, and the
reset window (derived 115.3 to 292.8 ps after a rising edge, holding the
interface's 120 to 290 ps). R29's whole run had failed only on two planted
faults that still named the four-lane RTL, mended at commit 2ca3313.

What this pass closed:

- The sizing rule is applied on measured counts (*dwtm Specification*,
  section 5): 95,282 placed cells at two lanes against 122,936 at four, so
  `LANES` = 2, and about 95,000 placed cells is the corrected planned size.
  `dwtm` elaborates at 2 and 4 and stops with a reason at any other value.
- Every unit runs at the two-lane rate: the ingress takes a beat every two
  cycles and feeds each pair straight from the port register, the level-1
  lanes own two line SRAMs each on alternate words, the horizontal engine
  lifts two samples a cycle, the levels 2 to 5 engine runs release 1.1's
  schedule on a one-column lane in steps of two cycles, and the masking unit
  maps two coefficients a cycle. The line latency is 21 cycles at every
  width in the cycle model and in the workload.
- The cycle models cover two lanes at every width from 64 to 2048, heights 1
  to 17, 128 and 4095, with gaps and chained tiles, and each new rule fails
  them when turned off. The vectors serve both lane counts.
- The testbench follows `LANES`; its twelve runs pass at both lane counts,
  the four-lane figures equal release 1.1's, and `make test` runs both. Unit
  benches at two lanes, the clock gate, step and LL1 source checks, and
  mutants are described in *dwtm Verification*, section 13.
- The outline, 350.46 x 175.23 um with a 157.734 x 87.750 um notch, was
  derived at 64% over the L and frozen; the macro arrangement comes from
  the cell area. The floorplan check holds it with the 15 macros by kind,
  and the LEF comparison holds the pin edges and their order of release
  1.0.
- The two-lane block passes a whole sign-off run (R30) and the project's
  own checks on its first full pass's layout, with the planted faults
  rewritten for the two-lane RTL.
- Six of the seven units that take `LANES` are proven equal to release
  1.1's at four lanes from the reset on (*dwtm Verification*, section
  13.4).

What stays open, and why:

- The two-lane block is not released. The release bars (`make release`)
  have not been run on it; closure and a release of it follow once its
  outline is in the locked limits, which still hold release 1.1's die area
  as their bound (61,411.1 against 70,425.1 um2).
- The RTL at four lanes is proven equal to release 1.1's from the reset
  on, by the equivalence checker, for `ingress`, `l1_horz`, `mask`,
  `lx_sched`, `lx_vert` and `lx_horz`, but not for `l1_vert` or the whole
  block (*dwtm Verification*, section 13.4). `l1_vert` holds one register
  that release 1.1 lacks, 0 from the reset on at four lanes, and no proof
  of it gave an answer within its budget. The twelve runs at four lanes
  give the same figures as release 1.1's bench.
- DR-8 (latency reading at the tile end) awaits the requirement owner.
  DR-6 is closed: both lane counts build, and the rule chose two.
- The two-lane block is 80% above the requirements' estimate of 53,000
  cells: the configuration registers, the egress units, the masking unit's
  queues and accumulators and the levels 2 to 5 scheduler and row pipe do
  not scale with the lanes.

The known weaknesses are these:

- The timing margins are +8.8 ps of setup at SS (inside the one-column lane of the levels 2 to 5 engine) and +9.9 ps of hold at FF. Sign-off's figures are the measure.
- The reset's assertion window, 120 to 290 ps after a rising edge at the
  `clk` pin, differs from release 1.1's 40 to 200 ps, and a fall outside it
  can clear the port registers one edge apart or leave one metastable.
- The drain at the end of a tile takes about twice the cycles of four lanes
  (10,954 at 2048 x 128 in the cycle model), and the masking unit's final
  rows at half a word a cycle lengthen it further.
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
- CI aims at 30 minutes and takes about that (1,773 s at commit 311f7d4 in
  a fresh clone with an empty `HOME` and `build`, 6 of 6 parts passed, the
  flow's routed DEF equal to R30's), mostly in the routed layout's
  constraint checks.

## Hand-off views

`make handoff` builds every view into `build/handoff/` from the database
that sign-off judged; `make signoff` and `make release` build them first, so
that sign-off proves the committed copies in `views/` equal to the rebuilt
ones. The copies in `views/` are those of run R29, which run R30 rebuilt
equal and passed through sign-off; release 1.1's are at its commit.

| File | Content | Committed |
|---|---|---|
| `dwtm.gds` | The layout stream | no |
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
| `tb/run_top.sh N` | The twelve testbench runs at `LANES` = N |
| `tb/unit/*/run.sh` | Unit testbenches (`LANES=2` or `4`) of the level-1 row interface, level-1 path and horizontal engine, the lane and row pipe, the levels 2 to 5 engine and the masking unit; `tb/unit/lx/stall.sh` the `lx_tready` stall bench |

The test command is `make ci`. Build output goes to `build/`.

Release 1.1 is rebuilt from its own commit: check out eb178fd in a fresh
clone with an empty `build/`, and run `make release` and then `make
handoff`. Releases 1.0.1 and 1.0 are rebuilt in the same way from commits
1fe7a6d and fcac2af.
