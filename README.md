# goshawk-dwtm

`dwtm` is the wavelet transform and visual masking stage of the JPEG 2000
encoder of an 8K broadcast camera. It takes one component tile of 10-bit
samples at four samples a cycle, runs five levels of the irreversible 9/7
lifting transform line by line, and returns the level-1 subbands, the
subbands of levels 2 to 5, and one distortion scale per codeblock of every
subband, on three AXI4-Stream outputs. It is one flat ASAP7 block with 16
SRAM macros, clocked at 680 ps. It is specified in *dwtm Specification*
and *dwtm Interface*, in `doc/`.

![Placed layout of runs R22 and R23](runs/layout.png)

The picture shows the placed layout of runs R22 and R23: the L outline with the
block coder's notch in the north-east, the level-1 line SRAMs and bit slices
along the south-west, the shared engine's SRAMs in the north-west and the
masking SRAMs along the east arm.

## Targets and results

The figures come from run R23 (recorded at commit 29055fd): the whole sign-off run
of `signoff run signoff/dwtm.toml` on the routed layout after the timing
ECO, and the project's own scripts. The SRAM views are typical-only, so
every timing and power figure that involves them is an estimate.

| Target | Specification | Measured (R23) | Status |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 680 ps | WNS +1.6 ps | met |
| Hold at FF, 8 ps uncertainty | 0 ps or more | WNS +4.0 ps | met |
| Scan shift mode, 16 chains | 200 MHz | setup +614 ps at SS; 16 chains shift | met |
| SLVT share | at most 25% of cells | 11.2% | met |
| Static IR drop per rail | at most 3% | VDD 1.28%, VSS 1.42% | met (SRAM power estimated) |
| Signal layers | M1 to M7 | no signal above M7 | met |
| Outline | L, 2:1 box, notch 45% x 50% | 375.30 x 187.65 um, notch 45.0% x 50.1% | met |
| Utilization | 64% at RTL freeze | 64% at the floorplan, 67.4% routed over the L | met |
| Port budgets and skew at port registers | limits file | port registers within 10.3 ps of the mean | met |
| Within-line throughput (workload) | 0 idle cycles | 0 | met |
| Line-end idle cycles | at most 16 | 0 (1 at an odd number of beats) | met |
| Line latency | at most 27 cycles | 25 (26 at odd widths) | met |
| Bit-exact against the model | every coefficient and scale | 12 runs, every beat checked | met |
| Bit slices at their scripted sites | every sliced register | 5,500 of 5,500 | met |
| SRAM macros | 15 | 16 | open (DR-1) |
| Size | about 80,000 cells | 108,856 synthesized, 125,885 placed | corrected in the specification |
| Power in the workload | none | 187.8 mW | estimate |

## Status

The design is **signed off**: the whole sign-off run on the layout of run
R23 ends `SIGNOFF PASS dwtm: 28 passed`, with an empty open-item list, and
the project's own scripts pass on the same layout (floorplan and scan
check, equivalence proof of the last netlist, scan shift through all 16
chains, clock report, four-state reset simulation). Excerpts are in the run
record *Runs R22 and R23: Whole Sign-Off*, the figures in `runs/signoff.csv`,
and every run in `runs/runs.csv`. The setup and hold margins are thin (1.6 and 4.0 ps).

The deviations from the requirements that stay open until the requirement
owner accepts them are listed in *dwtm Specification*, section 6, and in
*dwtm Design Review*, section 2:

- DR-1: 16 SRAM macros against the 15 required. The sixteenth (256x32)
  holds the shared engine's LL row buffer.
- DR-8: the 27-cycle latency holds for every line's produced row; the last
  two rows of each level-1 subband leave after the last line, as the
  drain, and the next tile waits for the drain.
- DR-6: `LANES` = 2, which the requirements accept, is not built; the RTL
  stops at elaboration for any value but 4.
- The size is about 110,000 synthesized cells against the planned 80,000
  (*dwtm Specification*, section 5).

RTL freeze is declared at commit 453726a, the last change to `rtl/`. From then on an RTL change
needs a reason from a report, a review finding or a failing test.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | Specification (datasheet sections), interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, bound analysis, cycle models, vector generator |
| `tb/`, `tests/cases/` | Top-level, reset and scan testbenches, unit testbenches, generated vectors |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `scripts/` | Layout flow (Tcl) and its Python scripts |
| `tools/` | Tool-specific scripts and settings, described in *dwtm Flow Tools* |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table (`runs.csv`), run records, sign-off figures, pictures |

## Building and testing

The project needs the tools listed in *dwtm Flow Tools* (`tools/`), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with
NumPy, and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff run signoff/dwtm.toml` is a sign-off.

| Command | What it does |
|---|---|
| `make test` | Model self-tests, bound analysis, cycle models, testbench, coverage, mutants |
| `make flow` | Synthesis to routed layout, timing ECO, GDS, floorplan checks, early sign-off, picture |
| `make equiv` | Equivalence proof of the last netlist of the flow against the RTL |
| `make ci` | All of the above as continuous integration runs them (`.ci/run`) |
| `make signoff` | The flow, a whole sign-off run, the four-state reset and scan shift simulations |

The test command is `make ci`. Build output goes to `build/`.
