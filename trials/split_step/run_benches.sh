#!/bin/sh
# ===========================================================================
# run_benches.sh : build and run the split-step trial benches
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/trial_split}
SEED=${SEED:-1}

# Build one bench from the trial sources in folder $2 and run it
bench() {
  top=$1
  sources=$2
  obj=$3
  vectors=$4
  mkdir -p "$(dirname "$obj")"
  case $top in
    tb_lane2_split) design="$sources/lane2_split.sv" ;;
    tb_lx_hpipe2)   design="$sources/lx_hstep_one.sv $sources/lx_hpipe_one.sv $sources/lx_hstep2.sv $sources/lx_hpipe2.sv" ;;
  esac
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module "$top" -Mdir "$obj" \
    "$ROOT/rtl/dwt_constants_pkg.sv" "$sources/split_trial_pkg.sv" "$ROOT/rtl/lift_scale.sv" \
    $design "$sources/$top.sv" > "$obj.build.log" 2>&1 || { tail -20 "$obj.build.log"; return 2; }
  "$obj/V$top" +vectors="$vectors" +verilator+seed+"$SEED" > "$obj.log" 2>&1
  status=$?
  grep -E "^(ERROR|BENCH|lane2_split|lx_hpipe2)" "$obj.log" | head -6
  return $status
}

# Vectors from the reference model
python3 "$HERE/gen_vectors.py" "$BUILD/vectors" --seed "$SEED"

# Benches on the trial sources
failed=0
for top in tb_lane2_split tb_lx_hpipe2; do
  vectors="$BUILD/vectors/lane2.txt"
  [ $top = tb_lx_hpipe2 ] && vectors="$BUILD/vectors/rows.txt"
  echo "== $top"
  bench $top "$HERE" "$BUILD/obj/$top" "$vectors" || failed=$((failed + 1))
done

# Fault runs. Each bench must fail on a copy of the sources with one fault:
# the rounding constant of every half-step one below half, the top-edge tap
# of s1 at m = 2 instead of m = 1, and the row-end mirror of the odd steps
# taken from the next pair.
fault() {
  name=$1
  file=$2
  expression=$3
  top=$4
  vectors=$5
  folder="$BUILD/fault/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$HERE"/*.sv "$folder/"
  sed -i "$expression" "$folder/$file"
  if cmp -s "$HERE/$file" "$folder/$file"; then
    echo "== fault $name: the edit changed nothing"
    return 1
  fi
  echo "== fault $name, $top"
  if bench $top "$folder" "$folder/obj" "$vectors"; then
    echo "fault $name: the bench passed"
    return 1
  fi
  [ -f "$folder/obj/V$top" ] || { echo "fault $name: the bench did not build"; return 1; }
  echo "fault $name: the bench failed, as it must"
}

fault_count=0
fault rounding split_trial_pkg.sv 's/ROUND = 35.sd8192/ROUND = 35'"'"'sd8191/' \
  tb_lane2_split "$BUILD/vectors/lane2.txt" || fault_count=$((fault_count + 1))
fault rounding-rows split_trial_pkg.sv 's/ROUND = 35.sd8192/ROUND = 35'"'"'sd8191/' \
  tb_lx_hpipe2 "$BUILD/vectors/rows.txt" || fault_count=$((fault_count + 1))
fault top-tap lane2_split.sv 's/ctrl\[1\]\.top2 ? s1_d1/ctrl[1].top4 ? s1_d1/' \
  tb_lane2_split "$BUILD/vectors/lane2.txt" || fault_count=$((fault_count + 1))
fault row-end lx_hstep2.sv 's/wait_last ? wait_even : in_even/in_even/' \
  tb_lx_hpipe2 "$BUILD/vectors/rows.txt" || fault_count=$((fault_count + 1))

passed=$((2 - failed + 4 - fault_count))
echo "$passed passed, $((failed + fault_count)) failed"
[ $failed -eq 0 ] && [ $fault_count -eq 0 ]
