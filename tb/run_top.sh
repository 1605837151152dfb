#!/usr/bin/env bash
# ===========================================================================
# run_top.sh : top-level testbench runs at one lane count
# ===========================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LANES=${1:-4}
BUILD=${BUILD:-$ROOT/build/top/lanes$LANES}
TIME_LIMIT=${TIME_LIMIT:-600}
RUNS=${RUNS:-}

fail() {
  echo "TOP BENCH FAIL: $*"
  exit 1
}

case "$LANES" in
  2|4) ;;
  *)   echo "usage: tb/run_top.sh [2|4]   (BUILD=DIR, TIME_LIMIT=SECONDS, RUNS='PLUSARGS;...')"; exit 2 ;;
esac

cd "$ROOT" || fail "cannot enter $ROOT"
command -v verilator >/dev/null || fail "verilator is not on PATH"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# ---------------------------------------------------------------------------
# Sources, runs and clock period from design.json
# ---------------------------------------------------------------------------

# RUNS, plusarg sets separated by semicolons, replaces the runs of design.json
python3 - "$BUILD" "$RUNS" <<'EOF' || fail "cannot read design.json"
import json
import pathlib
import sys

build = pathlib.Path(sys.argv[1])
design = json.load(open("design.json"))
bench = design["bench"]
models = sorted(str(path) for path in pathlib.Path("tb/models").iterdir() if path.suffix in (".sv", ".v"))
files = design["files"] + models + bench["files"]
for name in files:
    if not pathlib.Path(name).is_file():
        sys.exit(f"missing {name}")
runs = [run.strip() for run in sys.argv[2].split(";") if run.strip()] or bench["plusargs"]
if not runs:
    sys.exit("design.json lists no runs")
(build / "files.f").write_text("\n".join(files) + "\n")
(build / "runs.txt").write_text("\n".join(runs) + "\n")
(build / "top.txt").write_text(bench["top"] + "\n")
(build / "period.txt").write_text(f"{design['clocks'][0]['period_ns']}\n")
EOF
top=$(cat "$BUILD/top.txt")
period=$(cat "$BUILD/period.txt")

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# The define lets the bench hand LANES to the design, which the sign-off
# build never does. The folder is cleared first, because Verilator skips an
# unchanged build and its log would then lack the design's own messages.
echo "building $top at LANES = $LANES in $BUILD"
rm -rf "$BUILD/obj"
verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" \
  -GLANES="$LANES" +define+BENCH_SETS_LANES \
  -Mdir "$BUILD/obj" -o "$top" -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; fail "the testbench did not build at LANES = $LANES ($BUILD/build.log)"; }
[ -x "$BUILD/obj/$top" ] || fail "no binary $BUILD/obj/$top"

# Verilator reports an elaboration-time $error only as a warning
if grep -qE '%Warning-USER(ERROR|FATAL)' "$BUILD/build.log"; then
  grep -E '%Warning-USER(ERROR|FATAL)' "$BUILD/build.log" | head -n 5
  fail "the design refused LANES = $LANES at elaboration ($BUILD/build.log)"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes on exit 0 with BENCH PASS as its last line of its own and no
# error of the simulator, as the sign-off judges it. A run that the sign-off's
# open-item list names under bench (item run/NAME, where NAME is the run's
# plusargs joined by commas without the plus signs) still runs: its failure
# is printed as a listed miss, and its pass fails, because the row must then
# go.
listed=$(sed -n 's|^dwtm:bench:run/\([^ ]*\) .*|\1|p' signoff/pending 2>/dev/null)
passed=0
failed=0
missed=0
index=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  log="$BUILD/run$index.log"
  name=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
  timeout "$TIME_LIMIT" "$BUILD/obj/$top" $plusargs +period_ns="$period" < /dev/null > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    if echo "$listed" | grep -qxF "$name"; then
      echo "FAIL  $plusargs  (passes, but signoff/pending lists it as a miss)"
      failed=$((failed + 1))
    else
      echo "PASS  $plusargs"
      passed=$((passed + 1))
    fi
  else
    [ $status -eq 124 ] && verdict="no verdict within $TIME_LIMIT s"
    if echo "$listed" | grep -qxF "$name"; then
      echo "MISS  $plusargs  (listed in signoff/pending; exit $status, $verdict, $log)"
      missed=$((missed + 1))
    else
      echo "FAIL  $plusargs  (exit $status, $verdict, $log)"
      failed=$((failed + 1))
    fi
    grep -E '^ERROR|%Error|Assertion failed' "$log" | head -n 5 | sed 's/^/      /'
  fi
  grep -E '^(FIGURE|measured) ' "$log" | sed 's/^/      /'
  index=$((index + 1))
done < "$BUILD/runs.txt"

echo "$passed passed, $missed listed misses, $failed failed"
[ $index -gt 0 ] || fail "no run was made"
[ $failed -eq 0 ] || fail "$failed of $index runs at LANES = $LANES"
echo "TOP BENCH PASS: $index runs at LANES = $LANES, $missed of them listed misses"
