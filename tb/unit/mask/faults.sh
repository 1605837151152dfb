#!/bin/sh
# ===========================================================================
# faults.sh : masking unit testbench against planted faults
# ===========================================================================

# Each fault is one edit of a copy of the sources, or a bad input pacing,
# and the run must fail with the message of the check it is aimed at. The
# faults are aimed at the two-lane paths, so they run at LANES=2 on the
# quick case set.

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/mask_faults}
SEED=${SEED:-1}

failures=0

# Expect a failed run whose log holds the message $2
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
    grep -E "FAIL|Error" "$log" | head -3
    return 1
  fi
  echo "fault $name: caught by '$message'"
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
  cp "$ROOT"/rtl/*.sv "$folder/rtl/"
  sed -i "$expression" "$folder/rtl/$file"
  if cmp -s "$ROOT/rtl/$file" "$folder/rtl/$file"; then
    echo "fault $name: the edit changed nothing"
    return 1
  fi
  BUILD="$folder" RTL="$folder/rtl" LANES=2 SEED="$SEED" GEN_OPTIONS=--quick \
    sh "$HERE/run.sh" > "$folder/run.log" 2>&1
  expect_fail "$name" "$message" "$folder/run.log" $?
}

# Bad input pacing: name, run options, message
input_fault() {
  name=$1
  options=$2
  message=$3
  folder="$BUILD/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  BUILD="$folder" LANES=2 SEED="$SEED" GEN_OPTIONS=--quick RUN_OPTIONS="$options" \
    sh "$HERE/run.sh" > "$folder/run.log" 2>&1
  expect_fail "$name" "$message" "$folder/run.log" $?
}

# Level-1 halves swapped on the way into the lanes
rtl_fault l1_halves mask.sv \
  's/second_half ? beat_head.data\[63:32\] : beat_head.data\[31:0\]/second_half ? beat_head.data[31:0] : beat_head.data[63:32]/' \
  "ERROR tile" || failures=$((failures + 1))

# First half taken from the wrong cycle
rtl_fault l1_first_pair mask.sv \
  's/if (l1_valid\[7\] \&\& !second\[7\]) begin/if (l1_valid[7] \&\& second[7]) begin/' \
  "ERROR tile" || failures=$((failures + 1))

# Short last beat of an odd row not cleared
rtl_fault l1_trim mask.sv \
  's/assign quad       = {l1_tag\[7\].trim ? 16.d0 :/assign quad       = {1'"'"'b0 ? 16'"'"'d0 :/' \
  "ERROR tile" || failures=$((failures + 1))

# Beat queue popped after one cycle
rtl_fault l1_pop mask.sv \
  's/assign beat_done       = (beat_count != .0) \&\& second_half;/assign beat_done       = (beat_count != '"'"'0);/' \
  "ERROR tile" || failures=$((failures + 1))

# Beat queue of two entries
rtl_fault l1_depth mask.sv \
  's/localparam int BEAT_DEPTH = 4;/localparam int BEAT_DEPTH = 2;/' \
  "level-1 beat queue overflow" || failures=$((failures + 1))

# Levels 2 to 5: coefficients in the wrong order
rtl_fault lx_order mask_lx_pack.sv \
  's/valid\[2\] ? data_s1\[31:16\] : data_s1\[15:0\]/valid[2] ? data_s1[15:0] : data_s1[31:16]/' \
  "ERROR tile" || failures=$((failures + 1))

# Levels 2 to 5: tag not held through the beat's second cycle
rtl_fault lx_tag mask_lx_pack.sv \
  's/      if (valid\[1\]) begin/      if (1'"'"'b1) begin/' \
  "ERROR tile" || failures=$((failures + 1))

# Levels 2 to 5: data not held through the beat's second cycle
rtl_fault lx_data mask_lx_pack.sv \
  's/      if (beat_push) begin/      if (1'"'"'b1) begin/' \
  "ERROR tile" || failures=$((failures + 1))

# Level-1 row count moved by each high band's row end
rtl_fault l1_row_count mask.sv \
  's/      if (l1_high_ended) begin/      if (1'"'"'b1) begin/' \
  "ERROR tile" || failures=$((failures + 1))

# Levels 2 to 5: row count moved by each high band's row end
rtl_fault lx_row_count mask_lx_pack.sv \
  's/        if (ended) begin/        if (1'"'"'b1) begin/' \
  "ERROR tile" || failures=$((failures + 1))

# Word pipeline: words issued back to back
rtl_fault word_spacing mask.sv \
  's/assign issue = candidate_valid \&\& !hazard \&\& !stage_valid\[1\];/assign issue = candidate_valid \&\& !hazard;/' \
  "ERROR tile" || failures=$((failures + 1))

# Word pipeline: halves of the column sums swapped
rtl_fault word_halves mask.sv \
  's/column\[lane + 4\] <= half_sum\[lane\];/column[lane] <= half_sum[lane];/' \
  "ERROR tile" || failures=$((failures + 1))

# Word pipeline: stored rows not held for the second half
rtl_fault word_hold mask.sv \
  's/      if (stage_valid\[2\]) begin/      if (1'"'"'b1) begin/' \
  "ERROR tile" || failures=$((failures + 1))

# Word pipeline: current row of the second half from the wrong stage
rtl_fault word_current mask.sv \
  's/current_high <= current\[3\]\[63:32\];/current_high <= current[2][63:32];/' \
  "ERROR tile" || failures=$((failures + 1))

# Level-1 beats faster than the lanes take them
input_fault l1_pace "+l1_credit=40" "level-1 beat queue overflow" || failures=$((failures + 1))

# Levels 2 to 5 beats in consecutive cycles
input_fault lx_pace "+lx_spacing=0" "levels 2 to 5 beats in consecutive cycles" \
  || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures planted faults not caught"
  exit 1
fi
echo "PASS every planted fault caught"
