#!/bin/sh
# ===========================================================================
# run.sh : build and run the lane and row pipe testbenches
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lx_lane}
SEED=${SEED:-1}
LANES=${LANES:-4}

# Build one bench from the sources in folder $2 and run it
bench() {
  top=$1
  sources=$2
  obj=$3
  mkdir -p "$(dirname "$obj")"
  case $top in
    tb_lx_lane)
      design="$sources/lx_lane.sv"
      parameter="-GCOLUMNS=$((LANES / 2))"
      plusargs="+vectors=$BUILD/vectors/lane.txt" ;;
    tb_lx_horz)
      design="$ROOT/tb/models/ICGx1_ASAP7_75t_R.v $sources/clock_gate.sv $sources/lx_hstep.sv $sources/lx_hpipe.sv $sources/lx_horz.sv"
      parameter="-GLANES=$LANES"
      plusargs="+rows=$BUILD/vectors/rows.txt +beats=$BUILD/vectors/beats.txt" ;;
  esac
  verilator --binary --timing -j 4 --assert \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
    --top-module "$top" -Mdir "$obj" $parameter \
    "$sources/dwt_constants_pkg.sv" "$sources/lift_scale.sv" $design "$HERE/$top.sv" \
    > "$obj.build.log" 2>&1 || { tail -20 "$obj.build.log"; return 2; }
  status=0
  "$obj/V$top" $plusargs +verilator+seed+"$SEED" +verilator+rand+reset+2 > "$obj.log" 2>&1 || status=$?
  grep -E "^(ERROR|BENCH|lx_lane|lx_horz)" "$obj.log" | head -6
  grep -q "^BENCH PASS" "$obj.log" || [ $status -ne 0 ] || status=1
  return $status
}

# Vectors from the reference model
python3 "$HERE/gen_vectors.py" "$BUILD/vectors" --seed "$SEED"

# Benches on the sources in rtl/
failed=0
for top in tb_lx_lane tb_lx_horz; do
  echo "== $top"
  bench $top "$ROOT/rtl" "$BUILD/obj/$top" || failed=$((failed + 1))
done

# Fault runs. Each bench must fail on a copy of the sources with one fault.
fault() {
  name=$1
  file=$2
  expression=$3
  top=$4
  folder="$BUILD/fault/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$ROOT"/rtl/*.sv "$folder/"
  sed -i "$expression" "$folder/$file"
  if cmp -s "$ROOT/rtl/$file" "$folder/$file"; then
    echo "== fault $name: the edit changed nothing"
    return 1
  fi
  echo "== fault $name, $top"
  if bench $top "$folder" "$folder/obj"; then
    echo "fault $name: the bench passed"
    return 1
  fi
  [ -f "$folder/obj/V$top" ] || { echo "fault $name: the bench did not build"; return 1; }
  echo "fault $name: the bench failed, as it must"
}

# Rounding one below half in every half-step, a positive clamp of 32766,
# the top-edge tap of the second beta half-step at m = 2 instead of m = 1,
# the first alpha operand of Fq, the row-end mirror of the odd steps from
# the next pair, and the last flag of the high subbands taken from the
# last pair
faults=0
fault lane-rounding lx_lane.sv 's/ROUND = 35.sd8192/ROUND = 35'"'"'sd8191/' tb_lx_lane || faults=$((faults + 1))
fault lane-clamp lx_lane.sv 's/return 16.sh7fff;/return 16'"'"'sh7ffe;/' tb_lx_lane || faults=$((faults + 1))
fault lane-top-tap lx_lane.sv 's/beta2_tap  = in_top2 ?/beta2_tap  = in_top4 ?/' tb_lx_lane || faults=$((faults + 1))
fault lane-fq-alpha lx_lane.sv 's/in_ctrl.alpha_base    = ALPHA_BASE_R1;/in_ctrl.alpha_base    = ALPHA_BASE_R0;/' tb_lx_lane || faults=$((faults + 1))
fault row-rounding lx_hstep.sv 's/ROUND    = 35.sd8192/ROUND    = 35'"'"'sd8191/' tb_lx_horz || faults=$((faults + 1))
fault row-end lx_hstep.sv 's/wait_last ? wait_even : in_even/in_even/' tb_lx_horz || faults=$((faults + 1))
fault high-last lx_horz.sv 's/high_beat.last = pipe_tag.high_last/high_beat.last = pipe_last/' tb_lx_horz || faults=$((faults + 1))
planted=7

# Two lanes: the even column's write-back word taken in the odd column's
# cycle, and a beat offered in both cycles of its step
if [ "$LANES" = 2 ]; then
  fault lane-column-hold lx_lane.sv 's/if (!second\[6\]) begin/if (second[6]) begin/' tb_lx_lane || faults=$((faults + 1))
  fault beat-phase lx_horz.sv 's/assign beat_valid  = beat_ready \&\& !phase;/assign beat_valid  = beat_ready;/' tb_lx_horz || faults=$((faults + 1))
  planted=9
fi

echo "$((2 - failed)) of 2 benches passed, $((planted - faults)) of $planted fault runs failed as they must ($LANES lanes)"
[ $failed -eq 0 ] && [ $faults -eq 0 ]
