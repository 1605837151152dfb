#!/usr/bin/env bash
# ===========================================================================
# equiv_release.sh : eqcheck of the four-lane RTL against a release's RTL
# ===========================================================================

# Both sides are written as word-level references of the whole block, the
# release's from its commit and the present one with LANES set to the value
# given, so no synthesis lies between them.

set -uo pipefail
cd "$(dirname "$0")/.."

release=""
top=dwtm
sdc=""
added=""
lanes=4
out_dir=build/equiv_release
threads=4
wall=1800
fault=0

while [ $# -gt 0 ]; do
  case "$1" in
    --release) release=$2; shift 2 ;;
    --lanes)   lanes=$2; shift 2 ;;
    --top)     top=$2; shift 2 ;;
    --sdc)     sdc=$2; shift 2 ;;
    --add-input) added="$added $2"; shift 2 ;;
    --out)     out_dir=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall)    wall=$2; shift 2 ;;
    --fault)   fault=1; shift ;;
    *)         echo "usage: tools/equiv_release.sh --release COMMIT [--top MODULE] [--sdc FILE] [--add-input PORT] [--lanes N] [--out DIR] [--threads N] [--wall S] [--fault]"
               exit 2 ;;
  esac
done

fail() {
  echo "EQUIV RELEASE FAIL: $*"
  exit 1
}

for command in gatesyn eqcheck git; do
  command -v "$command" >/dev/null || fail "$command is not on PATH"
done
[ -n "$release" ] || fail "no release commit given"
git cat-file -e "$release^{commit}" 2>/dev/null || fail "no commit $release in this checkout"
[ -n "${SLOW_LIB_FILES:-}" ] || fail "SLOW_LIB_FILES is not set (run through make equiv-release)"
for name in RTL_FILES SDC_FILE; do
  [ -n "${!name:-}" ] || fail "$name is not set (run through make equiv-release)"
done

root=$(pwd)

# ---------------------------------------------------------------------------
# Folders and sources
# ---------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the resolved folder with its inputs below it.
rm -rf "$out_dir"
mkdir -p "$out_dir/release" "$out_dir/present" "$out_dir/job/in" || fail "cannot create $out_dir"
job_dir=$(realpath "$out_dir/job")
release_dir=$(realpath "$out_dir/release")
present_dir=$(realpath "$out_dir/present")

git archive "$release" rtl | tar -x -C "$release_dir" || fail "cannot read rtl/ of $release"

# A one-bit input that the present unit has and the release's lacks is
# added to the release's copy, where nothing reads it. The proofs then hold
# for every value of it, which shows that the present unit ignores it.
for port in $added; do
  release_top=$(grep -l -E "^module $top\b" "$release_dir"/rtl/*.sv | head -1)
  [ -n "$release_top" ] || fail "no module $top in the RTL of $release"
  python3 - "$release_top" "$top" "$port" <<'PYTHON' || fail "cannot add input $port to $top of $release"
import re
import sys

path, module, port = sys.argv[1:]
text = open(path).read()
header = re.search(r"^module " + module + r"\b[^(]*\(\n", text, re.M)
if header is None:
    sys.exit(f"no port list of {module}")
text = text[:header.end()] + f"  input  logic        {port},\n" + text[header.end():]
open(path, "w").write(text)
PYTHON
  echo "[equiv-release] input $port added to $top of $release, unread"
done
release_files=$(git show "$release:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
  || fail "cannot read the file list of $release"

# The present RTL with the lane count set in a copy of the top
for file in $RTL_FILES; do
  mkdir -p "$present_dir/$(dirname "$file")"
  cp "$file" "$present_dir/$file" || fail "cannot copy $file"
done
top_file=$(grep -l -E "^module $top\b" "$present_dir"/rtl/*.sv | head -1)
[ -n "$top_file" ] || fail "no module $top in the present RTL"
if grep -qE "^ *parameter int LANES *=" "$top_file"; then
  sed -i -E "s/^( *parameter int LANES *= *)[0-9]+/\1$lanes/" "$top_file"
  grep -qE "^ *parameter int LANES *= *$lanes\b" "$top_file" || fail "cannot set LANES = $lanes in $top"
else
  echo "[equiv-release] $top has no LANES parameter"
fi

if [ "$fault" = 1 ]; then
  # One operator of the present RTL changed, which the proof must find
  # (the rounding constant of every lifting half-step)
  target="$present_dir/rtl/lift_half.sv"
  line=$(grep -n -m1 -F "+ 35'sd8192" "$target" | cut -d: -f1)
  [ -n "$line" ] || fail "no rounding constant to change in $target"
  sed -i "${line}s/+ 35'sd8192/- 35'sd8192/" "$target"
  echo "[equiv-release] fault: line $line of rtl/lift_half.sv now reads '$(sed -n "${line}p" "$target" | sed 's/^ *//')'"
fi

# ---------------------------------------------------------------------------
# Netlist of the present RTL
# ---------------------------------------------------------------------------

# eqcheck takes a reference and a netlist, not two references. The present
# RTL is synthesized once, with its inner stages, and that one netlist is
# proved equal to both references, which makes the two RTLs equal.
mkdir -p "$present_dir/synth" || fail "cannot create $present_dir/synth"
cp -r constraints "$present_dir/" || fail "cannot copy constraints/"
if [ -n "$sdc" ]; then
  mkdir -p "$present_dir/$(dirname "$sdc")" && cp "$sdc" "$present_dir/$sdc" || fail "cannot copy $sdc"
fi

# Units without scan_en take no constant
constants=""
grep -qE "input +logic +scan_en" "$top_file" && constants="constants: {scan_en: 0}"
echo "[equiv-release] synthesis of the present RTL at LANES = $lanes"
(cd "$present_dir" && DESIGN_TOP=$top SYNTH_DIR=$present_dir/synth SYNTH_SDC=${sdc:-$SDC_FILE} SYNTH_THREADS=$threads \
  EQUIV_STAGES=$job_dir/in/stages SYNTH_SCRIPT=$root/tools/synth.tcl RTL_FILES="$RTL_FILES" \
  gatesyn "$root/tools/equiv_stages.tcl") > "$job_dir/synth.log" 2>&1 \
  || { tail -20 "$job_dir/synth.log"; fail "synthesis, see $job_dir/synth.log"; }
cp "$present_dir/synth/$top.v" "$job_dir/in/net.v" || fail "no netlist from the synthesis"

# ---------------------------------------------------------------------------
# References
# ---------------------------------------------------------------------------

lib_args=()
for lib in $SLOW_LIB_FILES; do
  lib_args+=(--lib "$(realpath "$lib")")
done

echo "[equiv-release] reference of $release"
(cd "$release_dir" && gatesyn ref --top "$top" "${lib_args[@]}" \
  -o "$job_dir/in/release.v" --findings "$job_dir/release_findings.txt" $release_files) \
  > "$job_dir/release_ref.log" 2>&1 \
  || { tail -20 "$job_dir/release_ref.log"; fail "reference of $release, see $job_dir/release_ref.log"; }

echo "[equiv-release] reference of the present RTL at LANES = $lanes"
(cd "$present_dir" && gatesyn ref --top "$top" "${lib_args[@]}" \
  -o "$job_dir/in/present.v" --findings "$job_dir/present_findings.txt" $RTL_FILES) \
  > "$job_dir/present_ref.log" 2>&1 \
  || { tail -20 "$job_dir/present_ref.log"; fail "reference of the present RTL, see $job_dir/present_ref.log"; }

# Black boxes (the SRAMs and the clock gate cell) must be the same on both sides
cmp -s "$job_dir/in/release.v.boxes" "$job_dir/in/present.v.boxes" \
  || fail "the black boxes differ between the two references"

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

libraries=""
for lib in $SLOW_LIB_FILES; do
  libraries+="${libraries:+, }'$(realpath "$lib")'"
done

# prove NAME MODE HINTS RESET: the netlist against in/NAME.v; prints the
# exit status
prove() {
  local name=$1
  local mode=$2
  local hints=$3
  local reset=$4
  cat > "$job_dir/$name.yaml" <<EOF
input_paths:
  - ['in/$name.v', 'in/$name.v.boxes']
  - ['in/net.v', 'in/$name.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: $mode
golden_x: dont_care
coarse_cells: true
clock: ['clk']
$constants
$hints
$reset
threads: $threads
budget_wall_s: $wall
report_json: '$name.json'
log_file: '${name}_detail.log'
EOF
  (cd "$job_dir" && timeout $((wall + 300)) eqcheck --config "$name.yaml") > "$job_dir/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$job_dir/$name.log" | tail -1 | cut -c1-300)
  echo "[equiv-release] $name: eqcheck exit $status, ${verdict:-no verdict in $job_dir/$name.log}" >&2
  echo "$status"
}

echo "[equiv-release] eqcheck, $threads threads, at most $wall s a proof"
# The proof against the release starts both designs from the reset, held
# for the specification's minimum of 8 cycles: rst_n of the block, or the
# synchronous rst of a unit, in mode reset and with the inner stages as
# hints. In mode replace without the hints, lx_vert's lifting registers
# stayed undecided after 2,400 s; in mode reset with them it is proven in
# seconds.
release_reset=""
if grep -qE "input +logic +rst_n" "$top_file"; then
  release_reset="reset: {rst_n: 0}
reset_cycles: 8"
elif grep -qE "input +logic +rst," "$top_file"; then
  release_reset="reset: {rst: 1}
reset_cycles: 8"
fi
[ -n "$release_reset" ] || fail "$top has neither rst_n nor rst, so the proof against $release has no reset"
present_status=$(prove present replace "hints: ['in/stages']" "")
release_status=$(prove release reset "hints: ['in/stages']" "$release_reset")

if [ "$fault" = 1 ]; then
  # The changed operator is in the netlist and in the present reference, so
  # the proof against the release must fail and the other must pass.
  [ "$present_status" = 0 ] || fail "the netlist of the changed RTL is not proved equal to that RTL (exit $present_status)"
  case $release_status in
    0)   fail "the RTL with a changed operator was proved equal to $release" ;;
    1|2) echo "EQUIV RELEASE FAULT CAUGHT: exit $release_status on the changed operator"; exit 0 ;;
    *)   fail "eqcheck could not run or gave no verdict (exit $release_status)" ;;
  esac
fi
for pair in "present:$present_status" "release:$release_status"; do
  name=${pair%%:*}
  status=${pair#*:}
  case $status in
    0)   ;;
    1)   fail "the netlist differs from the $name reference, see $job_dir/$name.log" ;;
    2)   fail "no answer within the budget on the $name reference, see $job_dir/$name.log" ;;
    *)   fail "eqcheck could not run or gave no verdict on the $name reference (exit $status)" ;;
  esac
done
echo "EQUIV RELEASE PASS: the RTL at LANES = $lanes equals the RTL of $release (one netlist proved equal to both)"
