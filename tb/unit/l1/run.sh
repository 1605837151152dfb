#!/bin/sh
# ===========================================================================
# run.sh : build and run the level-1 path testbench
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/l1}
RTL=${RTL:-$ROOT/rtl}
SEED=${SEED:-1}

# Verilator build
verilator --binary --timing -j 4 --assert \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
  --top-module tb_l1 -Mdir "$BUILD/obj" \
  "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$ROOT/tb/models/fakeram_256x128.sv" \
  "$RTL/dwt_constants_pkg.sv" \
  "$RTL/lift_half.sv" \
  "$RTL/lift_scale.sv" \
  "$RTL/clock_gate.sv" \
  "$RTL/sram_256x128.sv" \
  "$RTL/stream_fifo.sv" \
  "$RTL/config_regs.sv" \
  "$RTL/ingress.sv" \
  "$RTL/l1_lift_mirror.sv" \
  "$RTL/l1_vert_lane.sv" \
  "$RTL/l1_vert.sv" \
  "$RTL/l1_horz.sv" \
  "$RTL/egress_l1.sv" \
  "$HERE/tb_l1.sv"

# Clean run for the figures, then runs with random ready, stalls and gaps
run_case() {
  name=$1
  set=$2
  shift 2
  python3 "$HERE/gen_vectors.py" "$BUILD/$name" --set "$set" --seed "$SEED"
  echo "== $name: $*"
  if ! "$BUILD/obj/Vtb_l1" +dir="$BUILD/$name" +verilator+seed+"$SEED" +verilator+rand+reset+2 \
      "$@" > "$BUILD/$name.log" 2>&1; then
    grep -E "FAIL|Error" "$BUILD/$name.log" | head -5
    echo "FAIL $name"
    exit 1
  fi
  grep -E "FIGURE|PASS|cycles" "$BUILD/$name.log"
}

run_case clean sweep
run_case workload workload
run_case stress sweep +ready=70 +run=85 +valid=90
run_case ready short +ready=40
run_case stall short +run=50
run_case gaps short +valid=60 +ready=80
run_case wide wide_odd +ready=90 +run=80 +valid=95
