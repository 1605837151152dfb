#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck proof of the routed netlist against the RTL
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
flow_netlist=""
out_dir=build/equiv/proof
threads=4
wall=1800
fault=0

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)      netlist=$2; shift 2 ;;
    --flow-netlist) flow_netlist=$2; shift 2 ;;
    --out)          out_dir=$2; shift 2 ;;
    --threads)      threads=$2; shift 2 ;;
    --wall)         wall=$2; shift 2 ;;
    --fault)        fault=1; shift ;;
    *)              echo "usage: tools/equiv.sh --netlist FILE [--flow-netlist FILE] [--out DIR] [--threads N] [--wall S] [--fault]"
                    exit 2 ;;
  esac
done

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

for command in gatesyn eqcheck; do
  command -v "$command" >/dev/null || fail "$command is not on PATH"
done
for name in DESIGN_NAME RTL_FILES SLOW_LIB_FILES SDC_FILE SYNTH_SCRIPT; do
  [ -n "${!name:-}" ] || fail "$name is not set (run through make equiv)"
done
[ -f "$netlist" ] || fail "no routed netlist: ${netlist:-none given}"

top=$DESIGN_NAME
start=$SECONDS

# ---------------------------------------------------------------------------
# Folders
# ---------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link (build is one) and inputs
# in its working folder, so the job runs in the resolved folder and its
# inputs lie one folder below.
rm -rf "$out_dir/synth" "$out_dir/job"
mkdir -p "$out_dir/synth" "$out_dir/job/in" || fail "cannot create $out_dir"
job_dir=$(realpath "$out_dir/job")
synth_dir=$(realpath "$out_dir/synth")

# ---------------------------------------------------------------------------
# Synthesis with its inner stages
# ---------------------------------------------------------------------------

echo "[equiv] synthesis with stages"
DESIGN_TOP=$top SYNTH_DIR=$synth_dir SYNTH_SDC=$SDC_FILE SYNTH_THREADS=$threads \
  EQUIV_STAGES=$job_dir/in/stages \
  gatesyn tools/equiv_stages.tcl > "$synth_dir/synth.log" 2>&1 \
  || { tail -20 "$synth_dir/synth.log"; fail "synthesis, see $synth_dir/synth.log"; }

# The stages guide the search and nothing in them is believed, so a stale
# flow netlist costs time, not soundness.
if [ -n "$flow_netlist" ] && ! cmp -s "$synth_dir/$top.v" "$flow_netlist"; then
  echo "[equiv] note: $flow_netlist is not the netlist of the current RTL, so the stages may not fit"
fi

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

echo "[equiv] reference"
lib_args=()
for lib in $SLOW_LIB_FILES; do
  lib_args+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  -o "$job_dir/in/ref.v" --findings "$job_dir/findings.txt" $RTL_FILES \
  > "$job_dir/ref.log" 2>&1 \
  || { tail -20 "$job_dir/ref.log"; fail "reference, see $job_dir/ref.log"; }

# Unique choices with no arm taken and reads past an array's end are x in
# the reference, and the job lets such an x take any value (golden_x).
grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' "$job_dir/findings.txt" \
  | sed 's/^/[equiv] finding: /'

# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

if [ "$fault" = 1 ]; then
  changed=$(grep -m1 -n '^ *AND2x2_ASAP7_75t_R ' "$netlist") || fail "no AND2x2_ASAP7_75t_R to change"
  line=${changed%%:*}
  sed "${line}s/AND2x2_ASAP7_75t_R /OR2x2_ASAP7_75t_R /" "$netlist" > "$job_dir/in/net.v"
  echo "[equiv] fault: line $line of the netlist now reads '$(sed -n "${line}p" "$job_dir/in/net.v" | sed 's/^ *//')'"
else
  cp "$netlist" "$job_dir/in/net.v" || fail "cannot copy $netlist"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

libraries=""
for lib in $SLOW_LIB_FILES; do
  libraries+="${libraries:+, }'$(realpath "$lib")'"
done

cat > "$job_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck_detail.log'
EOF

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

echo "[equiv] eqcheck on $netlist, $threads threads, at most $wall s"
proof_start=$SECONDS
(cd "$job_dir" && timeout $((wall + 300)) eqcheck --config job.yaml) > "$job_dir/eqcheck.log" 2>&1
status=$?
proof_time=$((SECONDS - proof_start))
verdict=$(grep -o 'Verdict: .*' "$job_dir/eqcheck.log" | tail -1 | cut -c1-300)
echo "[equiv] eqcheck exit $status after $proof_time s (whole step $((SECONDS - start)) s)"
echo "[equiv] ${verdict:-no verdict in $job_dir/eqcheck.log}"

# Only exit 0 is a proof. Exit 1 (a difference) and 2 (no answer) fail the
# check. With --fault either of them means that the changed gate was caught.
if [ "$fault" = 1 ]; then
  case $status in
    0)   fail "the netlist with a changed gate was proved equal" ;;
    1|2) echo "EQUIV FAULT CAUGHT: exit $status on the changed gate"; exit 0 ;;
    124) fail "no verdict within $((wall + 300)) s" ;;
    *)   fail "eqcheck could not run (exit $status), see $job_dir/eqcheck.log" ;;
  esac
fi
case $status in
  0)   echo "EQUIV PASS: the routed netlist equals the RTL" ;;
  1)   fail "the routed netlist differs from the RTL, see $job_dir/eqcheck.log" ;;
  2)   fail "no answer within the budget, see $job_dir/eqcheck.log" ;;
  124) fail "no verdict within $((wall + 300)) s" ;;
  *)   fail "eqcheck could not run (exit $status), see $job_dir/eqcheck.log" ;;
esac
