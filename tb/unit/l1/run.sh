#!/bin/sh
# ===========================================================================
# run.sh : build and run the level-1 path testbench
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
LANES=${LANES:-4}
BUILD=${BUILD:-$ROOT/build/l1}/lanes$LANES
SEED=${SEED:-1}

mkdir -p "$BUILD"

# Vectors are made once a run and shared by the cases and fault runs
rm -rf "$BUILD/vectors/seed$SEED"

# Verilator build of the sources in $1 into $2
build() {
  mkdir -p "$2"
  verilator --binary --timing -j 4 --assert \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
    --top-module tb_l1 -GLANES="$LANES" -Mdir "$2" \
    "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
    "$ROOT/tb/models/fakeram_256x128.sv" \
    "$1/dwt_constants_pkg.sv" \
    "$1/lift_half.sv" \
    "$1/lift_scale.sv" \
    "$1/clock_gate.sv" \
    "$1/sram_256x128.sv" \
    "$1/stream_fifo.sv" \
    "$1/config_regs.sv" \
    "$1/ingress.sv" \
    "$1/l1_lift_mirror.sv" \
    "$1/l1_vert_lane.sv" \
    "$1/l1_vert.sv" \
    "$1/l1_horz_two_lane.sv" \
    "$1/l1_horz.sv" \
    "$1/egress_l1.sv" \
    "$HERE/tb_l1.sv" > "$2/build.log" 2>&1 || {
    grep -E "%Error" "$2/build.log" | head -5
    return 1
  }
}

vectors() {
  [ -f "$BUILD/vectors/seed$SEED/$1/counts.txt" ] ||
    python3 "$HERE/gen_vectors.py" "$BUILD/vectors/seed$SEED/$1" --set "$1" --seed "$SEED" --lanes "$LANES"
}

build "$ROOT/rtl" "$BUILD/obj" || { echo "FAIL build"; exit 1; }

# Clean runs for the figures, held to the 27-cycle line latency, then runs
# with random ready, stalls and gaps
run_case() {
  name=$1
  set=$2
  shift 2
  vectors "$set"
  echo "== $LANES lanes, $name: $*"
  if ! "$BUILD/obj/Vtb_l1" +dir="$BUILD/vectors/seed$SEED/$set" +verilator+seed+"$SEED" \
      +verilator+rand+reset+2 "$@" > "$BUILD/$name.log" 2>&1; then
    grep -E "FAIL|Error" "$BUILD/$name.log" | head -5
    echo "FAIL $name"
    exit 1
  fi
  grep -E "FIGURE|PASS|cycles" "$BUILD/$name.log"
}

run_case clean sweep +latency_max=27
run_case workload workload +latency_max=27
run_case stress sweep +ready=70 +run=85 +valid=90
run_case ready short +ready=40
run_case stall short +run=50
run_case gaps short +valid=60 +ready=80
run_case wide wide_odd +ready=90 +run=80 +valid=95

[ "${FAULTS:-1}" = 0 ] && exit 0

# ===========================================================================
# Fault runs
# ===========================================================================

# A copy of the sources with one edit must make the bench fail with the
# given message
fault() {
  name=$1
  file=$2
  expression=$3
  message=$4
  set=$5
  shift 5
  folder="$BUILD/fault/$name"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  if [ "$file" = - ]; then
    # No edit: the fault is in the limit passed to the bench
    cp -r "$BUILD/obj" "$folder/obj"
  else
    cp "$ROOT"/rtl/*.sv "$folder/rtl/"
    sed -i "$expression" "$folder/rtl/$file"
    if cmp -s "$ROOT/rtl/$file" "$folder/rtl/$file"; then
      echo "fault $name: the edit changed nothing"
      return 1
    fi
    build "$folder/rtl" "$folder/obj" || { echo "fault $name: the bench did not build"; return 1; }
  fi
  vectors "$set"
  "$folder/obj/Vtb_l1" +dir="$BUILD/vectors/seed$SEED/$set" +verilator+seed+"$SEED" \
    +verilator+rand+reset+2 "$@" > "$folder/run.log" 2>&1 || true
  if ! grep -m 1 "FAIL" "$folder/run.log" | grep -q "$message"; then
    echo "fault $name: not caught by \"$message\""
    return 1
  fi
  echo "fault $name: caught by \"$message\", as it must be"
}

faults=0
if [ "$LANES" = 2 ]; then
  shift_edit='s/\^ !cfg_signed,/^ cfg_signed,/'
  buffer_edit='s/\(assign issue_write *=\) write_request.*;/\1 1'"'"'b0;/; s/\(assign pending_load *=\) write_request.*;/\1 write_request;/'
else
  shift_edit='s/\^ !cfg_signed;/^ cfg_signed;/'
  buffer_edit='s/\(assign issue_write *=\) !read_request.*;/\1 1'"'"'b0;/; s/\(assign pending_load *=\) write_request.*;/\1 write_request;/'
fi
shift_file=l1_vert.sv
horz_file=l1_horz_two_lane.sv
[ "$LANES" = 4 ] && shift_file=ingress.sv && horz_file=l1_horz.sv

# DC shift of the wrong sense, l1_tlast never set, the last LL1 value of a
# row not marked, every write through the buffer, and a latency limit below
# the measured figure
fault dc-shift "$shift_file" "$shift_edit" "FAIL LL1" short || faults=$((faults + 1))
fault band-last egress_l1.sv 's/\(assign l1_tlast *=\) out_data\[64\];/\1 1'"'"'b0;/' "FAIL band" short ||
  faults=$((faults + 1))
fault ll1-last "$horz_file" 's/\(ll1_row_last *<=\) .*;/\1 1'"'"'b0;/' "FAIL LL1" short ||
  faults=$((faults + 1))
fault buffer-always l1_vert.sv "$buffer_edit" "FAIL write buffer" short || faults=$((faults + 1))
fault latency-limit - - "FAIL latency" workload +latency_max=15 || faults=$((faults + 1))

if [ $faults != 0 ]; then
  echo "FAIL $faults fault runs not caught"
  exit 1
fi
echo "PASS every planted fault caught"
