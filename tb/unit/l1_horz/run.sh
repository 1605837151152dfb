#!/bin/sh
# ===========================================================================
# run.sh : build and run the horizontal engine testbench
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/l1_horz}
RTL=${RTL:-$ROOT/rtl}
SEED=${SEED:-1}
LANES=${LANES:-2}

# Verilator build of the engine at LANES from the sources in $1
build() {
  sources=$1
  obj=$2
  mkdir -p "$obj"
  verilator --binary --timing -j 4 --assert \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
    -GLANES="$LANES" --top-module tb_l1_horz -Mdir "$obj" \
    "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
    "$sources/dwt_constants_pkg.sv" \
    "$sources/lift_half.sv" \
    "$sources/lift_scale.sv" \
    "$sources/l1_lift_mirror.sv" \
    "$sources/clock_gate.sv" \
    "$sources/l1_horz_two_lane.sv" \
    "$sources/l1_horz.sv" \
    "$HERE/tb_l1_horz.sv" > "$obj/build.log" 2>&1 || { tail -20 "$obj/build.log"; return 1; }
}

# One run: name, vector folder, plusargs
run_case() {
  obj=$1
  name=$2
  vectors=$3
  shift 3
  log="$obj/$name.log"
  if "$obj/Vtb_l1_horz" +dir="$vectors" +verilator+seed+"$SEED" +verilator+rand+reset+2 \
      "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "== $name: $*"
    grep -E "^(RESULT|FIGURE)" "$log"
    return 0
  fi
  echo "== $name: $*"
  grep -E "FAIL|Error|RESULT" "$log" | head -6
  return 1
}

# Longest tails, from the row's last pair to its last detail beat, of a
# low and a high row with continuous input
if [ "$LANES" = 2 ]; then
  LOW_LIMIT=${LOW_LIMIT:-7}
  HIGH_LIMIT=${HIGH_LIMIT:-8}
else
  LOW_LIMIT=${LOW_LIMIT:-12}
  HIGH_LIMIT=${HIGH_LIMIT:-13}
fi

# All runs of one build; the clean run gives the tail figures
run_all() {
  obj=$1
  run_case "$obj" clean "$BUILD/vectors" +low_limit="$LOW_LIMIT" +high_limit="$HIGH_LIMIT" &&
  run_case "$obj" gaps "$BUILD/vectors" +gap=30 +row_gap=60 &&
  run_case "$obj" stall "$BUILD/vectors" +gap=10 +row_gap=50 +run=70 &&
  run_case "$obj" held "$BUILD/vectors" +row_gap=80 +drop_active=0 &&
  run_case "$obj" wide "$BUILD/wide" +gap=5 +row_gap=100 &&
  run_case "$obj" widths "$BUILD/widths" +gap=5 +row_gap=20 &&
  if [ "$LANES" = 2 ]; then
    run_case "$obj" prompt "$BUILD/vectors" +gap=30 +row_gap=30 +drop_delay=0
  fi
}

python3 "$HERE/gen_vectors.py" "$BUILD/vectors" --lanes "$LANES" --seed "$SEED"
python3 "$HERE/gen_vectors.py" "$BUILD/wide" --lanes "$LANES" --seed $((SEED + 100)) --count 6
python3 "$HERE/gen_vectors.py" "$BUILD/widths" --lanes "$LANES" --seed $((SEED + 200)) --count 0

build "$RTL" "$BUILD/obj"
run_all "$BUILD/obj"
