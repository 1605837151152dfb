#!/bin/sh
# ===========================================================================
# trial_figures.sh : figures of the trial syntheses from gatesyn's logs
# ===========================================================================

# Cells are every instance of the netlist, tie cells and SRAM macros
# included, as gatesyn's report_results and the block's synth_cells count
# them. The worst slacks are gatesyn's report_wns over all paths and
# report_checks over register paths alone, both with ideal clocks and
# fan-out wires before repair. The estimate is its FLOW-040 note, with an
# estimated layout and repair.

set -e

dir=$1
shift

printf '%-14s %7s %5s %10s %10s %10s %10s  %s\n' Top Cells Ties "Area um2" Registers "WNS ps" "Reg. ps" "Layout estimate"
for top in "$@"; do
  log=$dir/$top/synth.log
  netlist=$dir/$top/$top.v
  [ -f "$log" ] && [ -f "$netlist" ] || { echo "$top: no synthesis log or netlist" >&2; exit 1; }
  cells=$(awk '$1 == "cells" {print $2; exit}' "$log")
  registers=$(awk '$1 == "registers" {print $2; exit}' "$log")
  area=$(awk '$1 == "area" {print $2; exit}' "$log")
  wns=$(awk '$1 == "wns" {print $2; exit}' "$log")
  register_wns=$(awk '/^=== register paths/ {found = 1} found && $1 == "Endpoint" {print $NF; exit}' "$log")
  ties=$(grep -c '^ *TIE' "$netlist" || true)
  instances=$(grep -cE '^ *([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)|fakeram[0-9]*_[0-9x]+) ' "$netlist" || true)
  estimate=$(sed -n 's/.*FLOW-040\] [0-9]* cells[^;]*; the clock of \([0-9]* ps is .*\), by an estimate.*/\1/p' "$log" | head -1)
  if grep -qE 'SDC-00[26]' "$log"; then
    echo "$top: a constraint failed or left ports untimed:" >&2
    grep -E 'SDC-00[26]' "$log" >&2
    exit 1
  fi
  [ -n "$cells" ] && [ -n "$wns" ] && [ -n "$register_wns" ] || { echo "$top: figures missing from $log" >&2; exit 1; }
  [ "$cells" = "$instances" ] || { echo "$top: $cells cells in the report, $instances in the netlist" >&2; exit 1; }
  printf '%-14s %7s %5s %10s %10s %10s %10s  %s\n' "$top" "$cells" "$ties" "$area" "$registers" "$wns" \
    "$register_wns" "$estimate"
done
