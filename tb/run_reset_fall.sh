#!/usr/bin/env bash
# ===========================================================================
# run_reset_fall.sh : reset fall testbench at each lane count
# ===========================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/reset_fall}
RTL=${RTL:-rtl}
TIME_LIMIT=${TIME_LIMIT:-300}
LANE_COUNTS=${*:-2 4}
TOP=dwtm_reset_fall_tb

fail() {
  echo "RESET FALL BENCH FAIL: $*"
  exit 1
}

cd "$ROOT" || fail "cannot enter $ROOT"
command -v verilator >/dev/null || fail "verilator is not on PATH"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# RTL names another copy of the design's folder, for runs against an older
# version of the RTL.
python3 - "$BUILD" "$RTL" <<'EOF' || fail "cannot read design.json"
import json
import pathlib
import sys

build, rtl = pathlib.Path(sys.argv[1]), sys.argv[2].rstrip("/")
design = json.load(open("design.json"))
files = [rtl + name[len("rtl"):] if name.startswith("rtl/") else name for name in design["files"]]
files += sorted(str(path) for path in pathlib.Path("tb/models").iterdir() if path.suffix in (".sv", ".v"))
files.append("tb/dwtm_reset_fall_tb.sv")
for name in files:
    if not pathlib.Path(name).is_file():
        sys.exit(f"missing {name}")
(build / "files.f").write_text("\n".join(files) + "\n")
EOF

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

runs=0
failed=0
for lanes in $LANE_COUNTS; do
  case "$lanes" in
    2|4) ;;
    *)   echo "usage: tb/run_reset_fall.sh [2] [4]   (BUILD=DIR, RTL=DIR, TIME_LIMIT=SECONDS)"; exit 2 ;;
  esac
  work="$BUILD/lanes$lanes"
  log="$work/run.log"
  runs=$((runs + 1))
  rm -rf "$work"
  mkdir -p "$work"
  echo "building $TOP at LANES = $lanes from $RTL in $work"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$TOP" \
      -GLANES="$lanes" +define+BENCH_SETS_LANES \
      -Mdir "$work/obj" -o "$TOP" -f "$BUILD/files.f" > "$work/build.log" 2>&1; then
    tail -n 8 "$work/build.log"
    echo "FAIL  LANES = $lanes  (no build, $work/build.log)"
    failed=$((failed + 1))
    continue
  fi

  timeout "$TIME_LIMIT" "$work/obj/$TOP" < /dev/null > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  grep -E '^(fall |last tile|in_tready high )' "$log" | sed 's/^/      /'
  if [ $status -eq 0 ] && [ "$verdict" = "RESET FALL PASS" ] \
      && ! grep -qE 'ERROR|%Error|\$error|Assertion failed' "$log"; then
    echo "PASS  LANES = $lanes"
  else
    [ $status -eq 124 ] && verdict="no verdict within $TIME_LIMIT s"
    echo "FAIL  LANES = $lanes  (exit $status, $verdict, $log)"
    grep -E '^ERROR|%Error|Assertion failed' "$log" | head -n 8 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

[ $runs -gt 0 ] || fail "no run was made"
[ $failed -eq 0 ] || fail "$failed of $runs runs"
echo "RESET FALL BENCH PASS: $runs runs"
