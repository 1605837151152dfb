#!/bin/sh
# ===========================================================================
# run.sh : build and run the level-1 vertical engine testbench
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
LANES=${LANES:-4}
BUILD=${BUILD:-$ROOT/build/l1_vert}/lanes$LANES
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
    --top-module tb_l1_vert -GLANES="$LANES" -Mdir "$2" \
    "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
    "$ROOT/tb/models/fakeram_256x128.sv" \
    "$1/dwt_constants_pkg.sv" \
    "$1/lift_half.sv" \
    "$1/lift_scale.sv" \
    "$1/clock_gate.sv" \
    "$1/sram_256x128.sv" \
    "$1/config_regs.sv" \
    "$1/ingress.sv" \
    "$1/l1_lift_mirror.sv" \
    "$1/l1_vert_lane.sv" \
    "$1/l1_vert.sv" \
    "$HERE/tb_l1_vert.sv" > "$2/build.log" 2>&1 || {
    grep -E "%Error" "$2/build.log" | head -5
    return 1
  }
}

vectors() {
  [ -f "$BUILD/vectors/seed$SEED/$1/counts.txt" ] ||
    python3 "$HERE/gen_rows.py" "$BUILD/vectors/seed$SEED/$1" --set "$1" --seed "$SEED" --lanes "$LANES"
}

build "$ROOT/rtl" "$BUILD/obj" || { echo "FAIL build"; exit 1; }

# The clean runs give the figures and hold the row latency to 11 cycles,
# the figure of four lanes
run_case() {
  name=$1
  set=$2
  shift 2
  vectors "$set"
  echo "== $LANES lanes, $name: $*"
  if ! "$BUILD/obj/Vtb_l1_vert" +dir="$BUILD/vectors/seed$SEED/$set" +verilator+seed+"$SEED" \
      +verilator+rand+reset+2 "$@" > "$BUILD/$name.log" 2>&1; then
    grep -E "FAIL|Error" "$BUILD/$name.log" | head -5
    echo "FAIL $name"
    exit 1
  fi
  grep -E "FIGURE|PASS|cycles" "$BUILD/$name.log"
}

run_case clean sweep +latency_max=11 +no_idle_in_lines
run_case workload workload +latency_max=11 +no_idle_in_lines
run_case stall sweep +run=60
run_case gaps short +valid=55
run_case mixed sweep +run=80 +valid=85
run_case every_clean every +latency_max=11 +no_idle_in_lines
run_case every every +run=85 +valid=70

[ "${FAULTS:-1}" = 0 ] && exit 0

# ===========================================================================
# Fault runs
# ===========================================================================

# A copy of the sources with one edit must make the named check fail
fault() {
  name=$1
  file=$2
  expression=$3
  check=$4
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
  "$folder/obj/Vtb_l1_vert" +dir="$BUILD/vectors/seed$SEED/$set" +verilator+seed+"$SEED" \
    +verilator+rand+reset+2 "$@" > "$folder/run.log" 2>&1 || true
  first=$(grep -m 1 -o "FAIL [a-z_]*:" "$folder/run.log" || true)
  if [ "$first" != "FAIL $check:" ]; then
    echo "fault $name: not caught by $check (first failure: ${first:-none})"
    return 1
  fi
  echo "fault $name: caught by $check, as it must be"
}

faults=0

if [ "$LANES" = 2 ]; then
  # DC shift of the wrong sense in front of the lanes
  fault dc-shift l1_vert.sv 's/\^ !cfg_signed,/^ cfg_signed,/' \
    rows short +valid=55 || faults=$((faults + 1))
  # A write issued into the bank that is being read
  fault bank-conflict l1_vert.sv 's/\(assign read_meets_write *=\).*;/\1 1'"'"'b0;/' \
    sram_read short +valid=55 || faults=$((faults + 1))
  # A buffered write never issued
  fault buffer-lost l1_vert.sv 's/\(assign issue_pending *=\) pending_valid.*;/\1 1'"'"'b0;/' \
    sram_write short +valid=55 || faults=$((faults + 1))
  # Every write through the buffer, so that it is still full when a read comes
  fault buffer-always l1_vert.sv \
    's/\(assign issue_write *=\) write_request.*;/\1 1'"'"'b0;/; s/\(assign pending_load *=\) write_request.*;/\1 write_request;/' \
    buffer short || faults=$((faults + 1))
  # A line's first beats held back until the queue is empty, which puts an
  # idle cycle into line 0 after a tile's first beat
  fault strict-room ingress.sv 's/^ *|| (feed_beat != 9.d0 \&\& queue_count_next <= 3.d2);/;/' \
    idle workload +no_idle_in_lines || faults=$((faults + 1))
  # The backlog of a tile's first beat kept past the end of line 0
  fault backlog ingress.sv 's/(feed_beat != 9.d0 \&\& queue_count_next/(queue_count_next/' \
    latency workload +latency_max=11 || faults=$((faults + 1))
else
  fault dc-shift ingress.sv 's/\^ !cfg_signed;/^ cfg_signed;/' \
    rows short +valid=55 || faults=$((faults + 1))
  fault bank-conflict l1_vert.sv 's/\(assign issue_write *=\) !read_request \&\&/\1/' \
    sram_read short +valid=55 || faults=$((faults + 1))
  fault buffer-lost l1_vert.sv 's/\(assign issue_pending *=\) !read_request \&\& pending_valid;/\1 1'"'"'b0;/' \
    sram_write short +valid=55 || faults=$((faults + 1))
  fault buffer-always l1_vert.sv \
    's/\(assign issue_write *=\) !read_request.*;/\1 1'"'"'b0;/; s/\(assign pending_load *=\) write_request.*;/\1 write_request;/' \
    buffer short || faults=$((faults + 1))
  # Ready low after every data beat
  fault ready-rhythm ingress.sv 's/\(assign ready_data  = run_next\) \&\&/\1 \&\& 1'"'"'b0 \&\&/' \
    idle workload +no_idle_in_lines || faults=$((faults + 1))
  # No empty slot after the lone last column of an odd BEATS. The input
  # pauses there too, so only a backlog from a stall shows it.
  fault lone-slot ingress.sv 's/\(assign bubble_now *=\).*;/\1 1'"'"'b0;/' \
    lone short +run=70 || faults=$((faults + 1))
  # A limit below the four-lane figure of 11
  fault latency-limit - - latency workload +latency_max=10 || faults=$((faults + 1))
fi

# Both lane counts: row_second from the first slot, and the write of a row's
# last word dropped
fault row-flag l1_vert.sv 's/row_second <= slot_s4.second;/row_second <= slot_s4.first;/' \
  rows short || faults=$((faults + 1))
fault write-lost l1_vert.sv 's/\(assign write_request *=\) slot_s4.write;/\1 slot_s4.write \&\& !slot_s4.last;/' \
  sram_order short || faults=$((faults + 1))

if [ $faults != 0 ]; then
  echo "FAIL $faults fault runs not caught"
  exit 1
fi
echo "PASS every planted fault caught"
