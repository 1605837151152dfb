#!/bin/sh
# ===========================================================================
# run.sh : build and run the masking unit testbench
# ===========================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/mask}
RTL=${RTL:-$ROOT/rtl}
SEED=${SEED:-1}
LANES=${LANES:-4}

case "$LANES" in
  2|4) ;;
  *) echo "run.sh: LANES must be 2 or 4, not $LANES" >&2; exit 1 ;;
esac

# Cases from the reference model
python3 "$HERE/gen_cases.py" "$BUILD/cases" --seed "$SEED" --lanes "$LANES" $GEN_OPTIONS

# Verilator build
verilator --binary --timing -j 4 --assert \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH -Wno-INITIALDLY \
  --top-module tb_mask -GLANES="$LANES" -Mdir "$BUILD/obj" \
  "$ROOT/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$ROOT/tb/models/fakeram_256x64.sv" \
  "$ROOT/tb/models/fakeram7_256x32.sv" \
  "$RTL/clock_gate.sv" \
  "$RTL/sram_256x64.sv" \
  "$RTL/sram_256x32.sv" \
  "$RTL/stream_fifo.sv" \
  "$RTL/mask_contrast.sv" \
  "$RTL/mask_log2.sv" \
  "$RTL/mask_queue.sv" \
  "$RTL/mask_geometry.sv" \
  "$RTL/mask_lx_pack.sv" \
  "$RTL/mask.sv" \
  "$RTL/egress_cbs.sv" \
  "$HERE/tb_mask.sv"

# Run
"$BUILD/obj/Vtb_mask" +cases="$BUILD/cases/cases.lst" +verilator+seed+"$SEED" +verilator+rand+reset+2 $RUN_OPTIONS
