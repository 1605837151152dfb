#!/bin/sh
# ===========================================================================
# stall.sh : 2048 x 128 tile through the block with lx_tready low
# ===========================================================================

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lx_stall}
SEED=${SEED:-1}
LANES=${LANES:-4}
SOURCES=${SOURCES:-$ROOT/rtl}

# Shares of low cycles in per mille, as single cycles and as bursts of
# 1 to 16 cycles
SINGLE="0 1 2 5 10 20 50 100 200"
BURSTS="5 10 20 50 100 200"

# Build the block testbench on the sources in folder $1 into folder $2
build() {
  mkdir -p "$2"
  verilator --binary --timing -j 4 -Wno-fatal --top-module dwtm_lx_stall_tb -Mdir "$2" \
    -GLANES="$LANES" +define+BENCH_SETS_LANES \
    -o stall_tb "$1"/*_pkg.sv $(ls "$1"/*.sv | grep -v _pkg) \
    "$ROOT"/tb/models/*.sv "$ROOT"/tb/models/*.v "$ROOT/tb/dwtm_lx_stall_tb.sv" \
    > "$2.build.log" 2>&1 || { tail -20 "$2.build.log"; return 1; }
}

# One run: permille, burst length, log; prints one table line
run() {
  log=$3
  "$4/stall_tb" +case="$BUILD/lx_stall/" +seed="$SEED" +low_permille="$1" +burst="$2" > "$log" 2>&1
  figure() { sed -n "s/^FIGURE $1 //p" "$log"; }
  stopped=$(sed -n 's/^level 1 stopped: \([a-z]*\), expected: \([a-z]*\).*/\1 \2/p' "$log")
  lows=$(figure full_stream_lows_max)
  [ "$LANES" = 2 ] && lows="$(figure backlog_max)/$(figure low_run_absorbed_max)"
  printf "%7s %6s %8s %8s %8s %8s %8s   %s\n" "$(echo "$1" | awk '{printf "%.1f%%", $1 / 10}')" "$2" \
    "$(figure in_idle_in_lines)" "$(figure line_end_idle_max)" "$(figure l1_latency_max)" \
    "$(figure lx_stop_cycles)" "$lows" "$stopped"
  grep -q "^BENCH PASS" "$log"
}

python3 "$HERE/gen_stall_case.py" "$BUILD" || exit 1
build "$SOURCES" "$BUILD/obj" || exit 1

# At two lanes the lows column gives the most beats held by the egress
# before the first stop and the longest low run absorbed
echo "$LANES lanes"
echo "  share  burst  in_idle  end_max  latency    stops   lows   stopped expected"
failed=0
for share in $SINGLE; do
  run "$share" 1 "$BUILD/single_$share.log" "$BUILD/obj" || failed=$((failed + 1))
done
for share in $BURSTS; do
  run "$share" 16 "$BUILD/burst_$share.log" "$BUILD/obj" || failed=$((failed + 1))
done
grep -h "^ERROR" "$BUILD"/single_*.log "$BUILD"/burst_*.log | head -10

# The check must fail on a block that stops at 6 free beats instead of 4:
# it then stops in a run whose passes never see 4 low cycles
mkdir -p "$BUILD/fault/rtl"
cp "$SOURCES"/*.sv "$BUILD/fault/rtl/"
sed -i "s/\.MARGIN *(4)/.MARGIN (6)/" "$BUILD/fault/rtl/egress_lx.sv"
caught=0
if build "$BUILD/fault/rtl" "$BUILD/fault/obj"; then
  echo "fault: egress FIFO stopping the block below 6 free beats"
  # Two lanes: single low cycles never fill the FIFO, so bursts
  share=2
  length=1
  [ "$LANES" = 2 ] && share=20 && length=16
  if ! run $share $length "$BUILD/fault/run.log" "$BUILD/fault/obj"; then
    grep -q "^ERROR level 1 stopped" "$BUILD/fault/run.log" && caught=1
  fi
fi
if [ $caught = 0 ]; then
  echo "stall.sh: the fault run was not caught"
  failed=$((failed + 1))
fi

echo "stall.sh: $failed runs failed"
[ $failed -eq 0 ]
