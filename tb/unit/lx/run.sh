#!/bin/sh
# ===========================================================================
# run.sh : build and run the levels 2 to 5 engine testbench
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lx}
SEED=${SEED:-1}

# Cases from the reference model
python3 "$HERE/gen_cases.py" "$BUILD/cases" --seed "$SEED" $GEN_OPTIONS

# Verilator build
verilator --binary --timing -j 4 --assert \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
  --top-module tb_lx -Mdir "$BUILD/obj" \
  "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$ROOT/tb/models/fakeram_256x128.sv" \
  "$ROOT/tb/models/fakeram7_256x32.sv" \
  "$ROOT/rtl/dwt_constants_pkg.sv" \
  "$ROOT/rtl/lift_half.sv" \
  "$ROOT/rtl/lift_scale.sv" \
  "$ROOT/rtl/clock_gate.sv" \
  "$ROOT/rtl/sram_256x128.sv" \
  "$ROOT/rtl/sram_256x32.sv" \
  "$ROOT/rtl/stream_fifo.sv" \
  "$ROOT/rtl/lx_hstep.sv" \
  "$ROOT/rtl/lx_hpipe.sv" \
  "$ROOT/rtl/lx_horz.sv" \
  "$ROOT/rtl/lx_vert.sv" \
  "$ROOT/rtl/lx_sched.sv" \
  "$ROOT/rtl/egress_lx.sv" \
  "$HERE/tb_lx.sv"

# Run, each tile after a reset, then all tiles back to back
"$BUILD/obj/Vtb_lx" +cases="$BUILD/cases/cases.lst" +verilator+seed+"$SEED" +verilator+rand+reset+2
"$BUILD/obj/Vtb_lx" +cases="$BUILD/cases/cases.lst" +chain +verilator+seed+"$SEED" +verilator+rand+reset+2

# Schedule against the cycle model, on cases without line-end idle
python3 "$HERE/gen_cases.py" "$BUILD/strict" --strict --seed "$SEED"
python3 "$HERE/compare_jobs.py" "$BUILD/obj/Vtb_lx" "$BUILD/strict"
