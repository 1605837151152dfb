#!/bin/sh
# ===========================================================================
# faults.sh : horizontal engine testbench against planted faults
# ===========================================================================

# Every check of the testbench must fail once. Each fault is one edit of a
# copy of the sources, or a bad input, and the run must fail with the
# message of the check that it is aimed at.

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/l1_horz_faults}
SEED=${SEED:-1}
LANES=2

SOURCES="dwt_constants_pkg.sv lift_half.sv lift_scale.sv l1_lift_mirror.sv clock_gate.sv
         l1_horz_two_lane.sv l1_horz.sv"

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
    "$HERE/tb_l1_horz.sv" > "$obj/build.log" 2>&1
}

# Expect a failed run whose log holds the message $1
expect_fail() {
  name=$1
  message=$2
  log=$3
  status=$4
  if [ "$status" -eq 0 ] && grep -q "^PASS" "$log"; then
    echo "fault $name: the testbench passed"
    return 1
  fi
  if ! grep -q -- "$message" "$log"; then
    echo "fault $name: failed without '$message'"
    grep -E "FAIL" "$log" | head -3
    return 1
  fi
  echo "fault $name: caught by '$message' ($(grep -c FAIL "$log") lines)"
}

# Fault in the RTL: name, file, sed expression, message
rtl_fault() {
  name=$1
  file=$2
  expression=$3
  message=$4
  folder="$BUILD/$name"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  for source in $SOURCES; do
    cp "$ROOT/rtl/$source" "$folder/rtl/"
  done
  sed -i "$expression" "$folder/rtl/$file"
  if cmp -s "$ROOT/rtl/$file" "$folder/rtl/$file"; then
    echo "fault $name: the edit changed nothing"
    return 1
  fi
  if ! build "$folder/rtl" "$folder/obj"; then
    echo "fault $name: the testbench did not build"
    return 1
  fi
  "$folder/obj/Vtb_l1_horz" +dir="$BUILD/vectors" +verilator+seed+"$SEED" +gap=10 +row_gap=40 \
    > "$folder/run.log" 2>&1
  expect_fail "$name" "$message" "$folder/run.log" $?
}

# Bad input to the unchanged RTL: name, message, plusargs
input_fault() {
  name=$1
  message=$2
  shift 2
  mkdir -p "$BUILD/$name"
  "$BUILD/good/obj/Vtb_l1_horz" +verilator+seed+"$SEED" "$@" > "$BUILD/$name/run.log" 2>&1
  expect_fail "$name" "$message" "$BUILD/$name/run.log" $?
}

python3 "$HERE/gen_vectors.py" "$BUILD/vectors" --lanes "$LANES" --seed "$SEED" || exit 1
build "$ROOT/rtl" "$BUILD/good/obj" || { echo "the testbench did not build"; exit 1; }

missed=0
total=0
check() {
  total=$((total + 1))
  "$@" || missed=$((missed + 1))
}

# Values
check rtl_fault rounding lift_half.sv "s/+ 35'sd8192/+ 35'sd8191/" "FAIL band"
check rtl_fault scale-rounding lift_scale.sv "s/+ 33'sd8192/+ 33'sd8191/" "FAIL \(LL1 word\|band\)"
check rtl_fault right-mirror l1_horz_two_lane.sv "s/assign alpha_tap = flush1 ? even_held : even0;/assign alpha_tap = even0;/" "FAIL band"
check rtl_fault left-mirror l1_horz_two_lane.sv "s/.mirror (flags1.second),/.mirror (1'b0),/" "FAIL LL1 word"
check rtl_fault third-mirror l1_horz_two_lane.sv "s/.mirror (flags3.third),/.mirror (1'b0),/" "FAIL LL1 word"
check rtl_fault flush-tap l1_horz_two_lane.sv "s/assign gamma_tap = flags2.flush2 ? stage3_s1 : stage2_s1;/assign gamma_tap = stage2_s1;/" "FAIL band"
check rtl_fault zero-fill l1_horz_two_lane.sv "s/high_beat\[16\*i +: 16\] = '0;/high_beat[16*i +: 16] = high_held[16*i +: 16];/" "FAIL band"

# Tags and row ends
check rtl_fault beat-number l1_horz_two_lane.sv "s/d1_beat     <= high_index\[9:2\];/d1_beat     <= high_index[8:1];/" "FAIL band"
check rtl_fault row-number l1_horz_two_lane.sv "s/d1_row      <= flags4.out_high ? high_row : low_row;/d1_row      <= low_row;/" "FAIL band 3"
check rtl_fault row-last l1_horz_two_lane.sv "s/d1_row_last <= flags4.flush2;/d1_row_last <= 1'b0;/" "FAIL rows completed"
check rtl_fault early-last l1_horz_two_lane.sv "s/d1_row_last <= flags4.flush2;/d1_row_last <= high_index[2];/" "before its row's last input"
check rtl_fault ll1-last l1_horz_two_lane.sv "s/ll1_row_last <= flags5.flush2;/ll1_row_last <= flags4.flush2;/" "FAIL LL1 word"

# Counts, bands and pacing
check rtl_fault extra-beats l1_horz_two_lane.sv "s/d1_valid <= high_end || (low_end \&\& flags5.out_high);/d1_valid <= high_end || low_end;/" "FAIL extra band"
check rtl_fault extra-ll1 l1_horz_two_lane.sv "s/ll1_valid <= flags5.out_valid \&\& !flags5.out_high;/ll1_valid <= flags5.out_valid;/" "FAIL extra LL1"
check rtl_fault short-beat l1_horz_two_lane.sv "s/(high_position == 2'd3 || flags4.flush2)/(high_position == 2'd3)/" "FAIL band 1 beats:"
check rtl_fault ll1-missing l1_horz_two_lane.sv "s/ll1_valid <= flags5.out_valid \&\& !flags5.out_high;/ll1_valid <= flags5.out_valid \&\& !flags5.out_high \&\& !flags5.flush2;/" "FAIL LL1 words:"
check rtl_fault busy l1_horz_two_lane.sv "s/|| live(flags4) || live(flags5) || d1_valid || ll1_valid;/|| d1_valid || ll1_valid;/" "not idle"
check rtl_fault band-zero l1_horz_two_lane.sv "s/d1_band     <= flags4.out_high ? BAND_HH : BAND_HL;/d1_band     <= flags4.out_high ? BAND_HH : 2'd0;/" "band 0"
check rtl_fault same-band l1_horz_two_lane.sv "s/d1_band     <= BAND_LH;/d1_band     <= BAND_HH;/" "in consecutive cycles"

# Limits and inputs
check input_fault low-limit "above the limit" +dir="$BUILD/vectors" +low_limit=6
check input_fault high-limit "above the limit" +dir="$BUILD/vectors" +high_limit=7
check input_fault no-vectors "cannot open" +dir="$BUILD/none"
mkdir -p "$BUILD/oversize"
echo "5000 10 10 10 10 10" > "$BUILD/oversize/rows.txt"
check input_fault oversize "exceed the testbench memories" +dir="$BUILD/oversize"

# Generator: its rows must agree with the model's own level
total=$((total + 1))
if python3 - "$BUILD/generator" <<EOF > "$BUILD/generator.log" 2>&1
import pathlib, sys
sys.path.insert(0, "$HERE")
sys.path.insert(0, "$ROOT/model")
import dwtm_model
import gen_vectors
original = dwtm_model.lift_1d
def shifted(values):
    low, high = original(values)
    return low, [v + (i == len(high) - 1) for i, v in enumerate(high)]
gen_vectors.model.lift_1d = shifted
gen_vectors.build(pathlib.Path(sys.argv[1]), 2, 1, 1)
EOF
then
  echo "fault generator: the generator passed"
  missed=$((missed + 1))
elif grep -q "row lifting differs" "$BUILD/generator.log"; then
  echo "fault generator: caught by 'row lifting differs'"
else
  echo "fault generator: failed without 'row lifting differs'"
  missed=$((missed + 1))
fi

echo "$((total - missed)) of $total faults caught"
[ $missed -eq 0 ]
