#!/usr/bin/env bash
# ===========================================================================
# run_top.sh : top-level testbench runs at one lane count
# ===========================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LANES=${1:-4}
BUILD=${BUILD:-$ROOT/build/top/lanes$LANES}
TIME_LIMIT=${TIME_LIMIT:-600}

fail() {
  echo "TOP BENCH FAIL: $*"
  exit 1
}

case "$LANES" in
  2|4) ;;
  *)   echo "usage: tb/run_top.sh [2|4]   (BUILD=DIR, TIME_LIMIT=SECONDS)"; exit 2 ;;
esac

cd "$ROOT" || fail "cannot enter $ROOT"
command -v verilator >/dev/null || fail "verilator is not on PATH"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# ---------------------------------------------------------------------------
# Sources, runs and clock period from design.json
# ---------------------------------------------------------------------------

python3 - "$BUILD" <<'EOF' || fail "cannot read design.json"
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
if not bench["plusargs"]:
    sys.exit("design.json lists no runs")
(build / "files.f").write_text("\n".join(files) + "\n")
(build / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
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
# error of the simulator, as the sign-off judges it.
passed=0
failed=0
index=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  log="$BUILD/run$index.log"
  timeout "$TIME_LIMIT" "$BUILD/obj/$top" $plusargs +period_ns="$period" < /dev/null > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    echo "PASS  $plusargs"
    passed=$((passed + 1))
  else
    [ $status -eq 124 ] && verdict="no verdict within $TIME_LIMIT s"
    echo "FAIL  $plusargs  (exit $status, $verdict, $log)"
    grep -E '^ERROR|%Error|Assertion failed' "$log" | head -n 5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
  grep -E '^(FIGURE|measured) ' "$log" | sed 's/^/      /'
  index=$((index + 1))
done < "$BUILD/runs.txt"

echo "$passed passed, $failed failed"
[ $index -gt 0 ] || fail "no run was made"
[ $failed -eq 0 ] || fail "$failed of $index runs at LANES = $LANES"
echo "TOP BENCH PASS: $index runs at LANES = $LANES"
