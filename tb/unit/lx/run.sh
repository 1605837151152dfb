#!/bin/sh
# ===========================================================================
# run.sh : build and run the levels 2 to 5 engine testbench
# ===========================================================================

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lx}
SEED=${SEED:-1}
LANES=${LANES:-4}
start_state=2
started=$(date +%s)

# Build the testbench on the sources in folder $1 into folder $2
build() {
  mkdir -p "$2"
  verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
    --top-module tb_lx -Mdir "$2" -GLANES="$LANES" +define+LL1_CHECK \
    "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
    "$ROOT/tb/models/fakeram_256x128.sv" \
    "$1/dwt_constants_pkg.sv" \
    "$1/lift_scale.sv" \
    "$1/clock_gate.sv" \
    "$1/sram_256x128.sv" \
    "$1/stream_fifo.sv" \
    "$1/lx_lane.sv" \
    "$1/lx_hstep.sv" \
    "$1/lx_hpipe.sv" \
    "$1/lx_horz.sv" \
    "$1/lx_vert.sv" \
    "$1/lx_sched.sv" \
    "$1/egress_lx.sv" \
    "$ROOT/tb/dwtm_ll1_check.sv" \
    "$HERE/tb_lx.sv" > "$2.build.log" 2>&1 || { tail -20 "$2.build.log"; return 1; }
}

# Run the cases of list $2 on the bench in folder $1, log in $3. The
# registers start random, or at zero with start_state=0.
bench() {
  obj=$1
  list=$2
  log=$3
  shift 3
  "$obj/Vtb_lx" +cases="$list" +trace +verilator+seed+"$SEED" +verilator+rand+reset+"$start_state" "$@" \
    > "$log" 2>&1
  status=$?
  grep -q "^BENCH PASS" "$log" || [ $status -ne 0 ] || status=1
  return $status
}

compare() {
  python3 "$HERE/compare_passes.py" "$1" "$2" --lanes "$LANES" $COMPARE_OPTIONS
}

# Cases from the reference model
python3 "$HERE/gen_cases.py" "$BUILD/cases" --seed "$SEED" --lanes "$LANES" || exit 1
build "$ROOT/rtl" "$BUILD/obj" || exit 1

# Each tile after a reset, then all tiles back to back after one reset;
# the start of every pass against the cycle model in both
failed=0
for mode in tiles chain; do
  echo "== $mode"
  option=
  [ $mode = chain ] && option=+chain
  bench "$BUILD/obj" "$BUILD/cases/cases.lst" "$BUILD/$mode.log" $option || failed=$((failed + 1))
  grep -E "^(ERROR|FAIL|checked|peaks|ll1 check|[0-9]+ passed)" "$BUILD/$mode.log" | head -16
  compare "$BUILD/$mode.log" "$BUILD/cases/cases.lst" --need 20 > "$BUILD/$mode.compare" ||
    failed=$((failed + 1))
  grep -E "^(FAIL|  pass|[a-z0-9]+ +[0-9]+ tiles|pass compare|only)" "$BUILD/$mode.compare" | head -16
done

# Restart: w64_h9, a reset, then w128_h17, from the all-zero start state of
# the sign-off's runs. lx_vert keeps the fields of its last pass through the
# reset, so w128_h17 starts with those of w64_h9's last level-5 pass.
echo "== restart"
grep -E "/(w64_h9|w128_h17) " "$BUILD/cases/cases.lst" > "$BUILD/restart.lst"
start_state=0
bench "$BUILD/obj" "$BUILD/restart.lst" "$BUILD/restart.log" || failed=$((failed + 1))
start_state=2
grep -E "^(ERROR|PASS|FAIL)" "$BUILD/restart.log" | head -16

# Fault runs. A copy of the sources with one change must make the named
# check fail (compare: the pass compare) on the cases given.
fault() {
  name=$1
  file=$2
  expression=$3
  check=$4
  shift 4
  folder="$BUILD/fault/$name"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$ROOT"/rtl/*.sv "$folder/rtl/"
  sed -i "$expression" "$folder/rtl/$file"
  if cmp -s "$ROOT/rtl/$file" "$folder/rtl/$file"; then
    echo "fault $name: the edit changed nothing"
    return 1
  fi
  build "$folder/rtl" "$folder/obj" || { echo "fault $name: the bench did not build"; return 1; }
  : > "$folder/cases.lst"
  for case in "$@"; do
    grep "/$case " "$BUILD/cases/cases.lst" >> "$folder/cases.lst"
  done
  caught=0
  if [ $check = compare ]; then
    bench "$folder/obj" "$folder/cases.lst" "$folder/run.log" +stress +no_unit_assertions
    compare "$folder/run.log" "$folder/cases.lst" > "$folder/compare" || caught=1
    grep -m 2 -E "^  pass" "$folder/compare"
  else
    if ! bench "$folder/obj" "$folder/cases.lst" "$folder/run.log" +stress +no_unit_assertions; then
      grep -q "^ERROR $check:" "$folder/run.log" && caught=1
    fi
    grep -m 2 "^ERROR $check:" "$folder/run.log" | cut -c 1-200
  fi
  if [ $caught = 0 ]; then
    echo "fault $name: not caught by $check"
    return 1
  fi
  echo "fault $name: caught by $check, as it must be"
}

# The free-job start parity dropped (a job may start a cycle early, on an
# odd cycle), the level-2 write buffer disabled, the same-level wait cut
# below its bound (6 cycles at four lanes, 4 steps at two), the slot
# buffer released by readers that write in place, the merge queue popped
# every other cycle, the egress FIFO stopping the block at 1 free beat (at
# two lanes never, because a beat comes at most every other cycle and the
# stop is then in time even at 1),
# the last pair of every LL1 row left unissued, the start parity inverted,
# which only the pass compare sees, and a pass left running by the reset
faults=0
planted=9
short_wait=6
margin=1
[ "$LANES" = 2 ] && short_wait=4 && margin=0
fault start-parity lx_sched.sv 's/\(blocked\[l\] *=\) odd_cycle ||/\1/' \
  sram_port w2044_h4 || faults=$((faults + 1))
fault write-buffer lx_vert.sv \
  "s/\(held_valid\[n\] *<=\) *(held_valid\[n\] || wb_request\[n\]) \&\& state_read\[n\];/\1 1'b0;/" \
  sram_port w64_h17 || faults=$((faults + 1))
fault level-wait lx_sched.sv "s/LEVEL_WAIT *= 10'd10/LEVEL_WAIT = 10'd$short_wait/" \
  pending_write w64_h17 || faults=$((faults + 1))
fault release-in-place lx_sched.sv \
  "s/<= *candidate\[pick\].reader \&\& !candidate\[pick\].writes_buffer;/<= candidate[pick].reader;/" \
  slot_overwrite w512_h17 || faults=$((faults + 1))
fault merge-pop lx_horz.sv "s/\(assign merge_pop *= (merge_count != '0)\);/\1 \&\& !beat_ready;/" \
  merge_depth w512_h9 || faults=$((faults + 1))
fault egress-margin egress_lx.sv "s/\.MARGIN *(4)/.MARGIN ($margin)/" \
  egress_depth w512_h17 || faults=$((faults + 1))
fault ll1-last lx_vert.sv "s/\(row_new.valid *= pair_valid\);/\1 \&\& !pair_last;/" \
  ll1_taken w64_h9 || faults=$((faults + 1))
fault parity-inverted lx_sched.sv 's/\(blocked\[l\] *=\) odd_cycle ||/\1 !odd_cycle ||/' \
  compare w64_h17 w512_h9 w68_h32 || faults=$((faults + 1))

# With job_active reset to 1, w128_h17 replays w64_h9's last level-5 pass
# and sends its two beats again. The run starts from zero, because a random
# start would replay a random pass in w64_h9 and stop it at the error limit
# before the reset between the tiles.
start_state=0
fault reset-pass lx_vert.sv "s/\(job_active *<=\) 1'b0;/\1 1'b1;/" \
  beat w64_h9 w128_h17 || faults=$((faults + 1))
start_state=2

# Two lanes: the odd column's half word taken from the macro a cycle after
# its read, the even column's x from the register of the odd one, a macro
# accessed in both cycles of a step, the slot word captured a step late,
# an LL1 pair cleared in the first cycle of its step, and a beat offered
# in both cycles of its step
if [ "$LANES" = 2 ]; then
  planted=15
  fault word-hold lx_vert.sv 's/: word_second;/: line_rdata[lane_pair[1].line][127:64];/' \
    beat w64_h9 || faults=$((faults + 1))
  fault even-x lx_vert.sv 's/= phase ? x_next\[15:0\]/= phase ? x_value[15:0]/' \
    ll1_taken w64_h9 || faults=$((faults + 1))
  fault macro-phase lx_vert.sv 's/<= line_ce\[n\] \&\& phase;/<= line_ce[n];/' \
    sram_port w64_h9 || faults=$((faults + 1))
  fault slot-capture lx_vert.sv 's/? slot_return\[n\] : slot_access\[n\]/? slot_return[n] : slot_return[n]/' \
    slot_read w512_h17 || faults=$((faults + 1))
  fault pair-clear lx_vert.sv 's/end else if (phase) begin/end else begin/' \
    ll1_taken w64_h9 || faults=$((faults + 1))
  fault beat-phase lx_horz.sv 's/= beat_ready \&\& !phase;/= beat_ready;/' \
    beat w512_h9 || faults=$((faults + 1))
fi

# The LL1 source rules: every row of one case a cycle closer to the row
# before than they allow, on the RTL as it is, must fail the bound checker
echo "== fault ll1-source"
python3 "$HERE/gen_cases.py" "$BUILD/fault/ll1-source" --seed "$SEED" --lanes "$LANES" \
  --only w64_h17 --source-slack 1 > /dev/null
bench "$BUILD/obj" "$BUILD/fault/ll1-source/cases.lst" "$BUILD/fault/ll1-source.log"
if grep -q "ll1 check: value 1\|ll1 check: row starts" "$BUILD/fault/ll1-source.log"; then
  grep -m 1 "ll1 check: " "$BUILD/fault/ll1-source.log" | cut -c 1-200
  echo "fault ll1-source: caught by the LL1 source checker, as it must be"
else
  echo "fault ll1-source: not caught by the LL1 source checker"
  faults=$((faults + 1))
fi
planted=$((planted + 1))

echo "run.sh: $LANES lanes, $failed bench or compare runs failed, $faults of $planted fault runs not caught, $(( $(date +%s) - started )) s"
[ $failed -eq 0 ] && [ $faults -eq 0 ]
