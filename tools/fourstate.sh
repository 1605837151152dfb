#!/usr/bin/env bash
# ===========================================================================
# fourstate.sh : four-state reset simulation of dwtm in Poppy
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
out_dir=build/verif/fourstate
seed=1
time_limit=300

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)  rtl_dir=$2; shift 2 ;;
    --out)  out_dir=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *)      echo "usage: tools/fourstate.sh [--rtl DIR] [--out DIR] [--seed N]"; exit 2 ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ---------------------------------------------------------------------------
# Sources: the RTL of design.json, the cell and macro models, the bench
# ---------------------------------------------------------------------------

files="$out_dir/files.f"
python3 - "$rtl_dir" > "$files" <<'EOF' || fail "cannot read design.json"
import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
for name in json.load(open("design.json"))["files"]:
    path = folder / pathlib.Path(name).name
    if not path.is_file():
        sys.exit(f"missing {path}")
    print(path)
EOF
ls tb/models/*.sv tb/models/*.v >> "$files"
echo tb/dwtm_reset_tb.sv >> "$files"

# ---------------------------------------------------------------------------
# Run: four states, no register initialization, assertions kept
# ---------------------------------------------------------------------------

log="$out_dir/fourstate.log"
echo "poppy sim -f $files --top dwtm_reset_tb --seed $seed" > "$log.cmd"
timeout "$time_limit" poppy sim -f "$files" --top dwtm_reset_tb --seed "$seed" > "$log" 2>&1
status=$?
grep -E '^(ERROR|checked|.* unknown in )' "$log" | head -30

[ $status -eq 124 ] && fail "no verdict within $time_limit s, see $log"
[ $status -ne 0 ] && fail "simulator exit status $status, see $log"
grep -q '^RESET FAIL' "$log" && fail "see $log"
grep -q '^RESET PASS' "$log" || fail "no verdict in $log"
echo "FOURSTATE PASS: every control output known after reset ($log)"
