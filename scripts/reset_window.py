#!/usr/bin/env python3
# ===========================================================================
# reset_window.py : assertion window of rst_n on a routed layout
# ===========================================================================

import argparse
import concurrent.futures
import csv
import math
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Registers that take the port clear as data (dwtm Interface, section 9.1)
REGISTERS = [
    "u_ingress.in_tready",
    "u_ingress.port_valid",
    "u_egress_l1.u_fifo.out_valid",
    "u_egress_lx.u_fifo.out_valid",
    "u_egress_cbs.u_fifo.out_valid",
    "rst",
]

# Ports that rst_n reaches through gates, with their output budgets
PORTS = ["in_tready"]

FIELDS = ["period_ps", "clock_early_ps", "clock_late_ps", "delay_min_ps", "delay_max_ps",
          "setup_ps", "hold_ps", "uncertainty_setup_ps", "uncertainty_hold_ps"]
# Handshake outputs whose registers take the clear as data
HANDSHAKES = ["in_tready", "l1_tvalid", "lx_tvalid", "cbs_tvalid"]

PORT_FIELDS = ["period_ps", "delay_min_ps", "delay_max_ps", "low_ps", "high_ps"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="command that runs a timing script")
    parser.add_argument("--script", default=str(ROOT / "scripts/reset_window.tcl"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"),
                        help="corner name and its Liberty files, separated by spaces")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window-ps", nargs=2, type=float, default=[120.0, 290.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ---------------------------------------------------------------------------
# One timer run per corner
# ---------------------------------------------------------------------------

def run_corner(args, name, libs, threads):
    out = Path(args.out)
    table = out / f"reset_window_{name}.tsv"
    log = out / f"reset_window_{name}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ,
               NUM_CORES=str(threads),
               RESET_WINDOW_LIBS=libs,
               RESET_WINDOW_DEF=args.layout,
               RESET_WINDOW_SPEF=str(Path(args.parasitics) / f"{name}.spef"),
               RESET_WINDOW_SDC=args.sdc,
               RESET_WINDOW_REGISTERS=" ".join(REGISTERS),
               RESET_WINDOW_PORTS=" ".join(PORTS),
               RESET_WINDOW_HANDSHAKES=" ".join(HANDSHAKES),
               RESET_WINDOW_OUT=str(table))
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.sta) + [args.script], env=env, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.exists():
        return name, None, f"timer exit {status}, see {log}"
    return name, table, None


def read_table(path):
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for field in FIELDS + ["low_ps", "high_ps"]:
                try:
                    row[field] = float(row[field])
                except (TypeError, ValueError):
                    row[field] = None
                if row[field] is not None and not math.isfinite(row[field]):
                    row[field] = None
            rows.append(row)
    return rows


# ---------------------------------------------------------------------------
# Bounds of the window
# ---------------------------------------------------------------------------

# A fall at t after an edge reaches the register at t plus its path delay,
# and is taken at the next edge only if it misses the hold of this edge and
# meets the setup of the next. So t must lie above the late clock arrival
# plus hold and hold uncertainty less the shortest path, and below the
# period plus the early clock arrival less setup, setup uncertainty and the
# longest path.
def bounds(row):
    low = row["clock_late_ps"] + row["hold_ps"] + row["uncertainty_hold_ps"] - row["delay_min_ps"]
    high = (row["period_ps"] + row["clock_early_ps"] - row["setup_ps"] - row["uncertainty_setup_ps"]
            - row["delay_max_ps"])
    return low, high


def main():
    args = parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    problems = []

    corners = [(name, libs) for name, libs in args.corner]
    for name, libs in corners:
        if not libs.split():
            problems.append(f"{name}: no Liberty files")
        for path in libs.split() + [str(Path(args.parasitics) / f"{name}.spef")]:
            if not Path(path).is_file():
                problems.append(f"{name}: {path} not found")
    if not Path(args.layout).is_file():
        problems.append(f"{args.layout} not found")
    if problems:
        for problem in problems:
            print(f"reset window: {problem}")
        print("reset window: FAIL, the check could not run")
        return 1

    jobs = max(1, min(len(corners), args.threads))
    threads = max(1, args.threads // jobs)
    tables = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_corner, args, name, libs, threads) for name, libs in corners]
        for future in futures:
            name, table, error = future.result()
            if error:
                problems.append(f"{name}: {error}")
            else:
                tables[name] = read_table(table)

    # Per-register figures
    print(f"{'Corner':<7}{'Register':<32}{'Pin':<5}{'Clock':>16}{'Delay':>16}"
          f"{'Setup':>8}{'Hold':>8}{'Low':>9}{'High':>9}")
    print(f"{'':<7}{'':<32}{'':<5}{'early':>8}{'late':>8}{'min':>8}{'max':>8}")
    lows, highs = [], []
    for name, _ in corners:
        if name not in tables:
            continue
        rows = tables[name]
        for register in REGISTERS:
            mine = [row for row in rows if row["register"] == register]
            if not mine:
                problems.append(f"{name}: {register} not reported")
                continue
            for row in mine:
                if row["instance"] == "-":
                    problems.append(f"{name}: {register} not found in the netlist")
                    continue
                if row["pin"] == "-":
                    problems.append(f"{name}: no path from rst_n to {register}")
                    continue
                if any(row[field] is None for field in FIELDS):
                    problems.append(f"{name}: {register} ({row['instance']}) has figures that can't be read")
                    continue
                low, high = bounds(row)
                lows.append((low, name, register))
                highs.append((high, name, register))
                print(f"{name:<7}{register:<32}{row['pin']:<5}"
                      f"{row['clock_early_ps']:8.1f}{row['clock_late_ps']:8.1f}"
                      f"{row['delay_min_ps']:8.1f}{row['delay_max_ps']:8.1f}"
                      f"{row['setup_ps']:8.1f}{row['hold_ps']:8.1f}{low:9.1f}{high:9.1f}")
        for port in PORTS:
            mine = [row for row in rows if row["register"] == port]
            if len(mine) != 1 or mine[0]["pin"] != "port":
                problems.append(f"{name}: no path from rst_n to {port}")
                continue
            row = mine[0]
            if any(row[field] is None for field in PORT_FIELDS):
                problems.append(f"{name}: {port} has figures that can't be read")
                continue
            lows.append((row["low_ps"], name, port))
            highs.append((row["high_ps"], name, port))
            print(f"{name:<7}{port:<32}{'port':<5}{'':>8}{'':>8}"
                  f"{row['delay_min_ps']:8.1f}{row['delay_max_ps']:8.1f}"
                  f"{'':>8}{'':>8}{row['low_ps']:9.1f}{row['high_ps']:9.1f}")

    # Resolution time of each handshake port (dwtm Interface, section 9.3)
    print(f"{'Corner':<7}" + "".join(f"{port:>12}" for port in HANDSHAKES))
    for name, _ in corners:
        if name not in tables:
            continue
        found = {}
        with open(Path(args.out) / f"reset_window_{name}.log") as stream:
            for line in stream:
                fields = line.split()
                if line.startswith("reset window: resolution ") and len(fields) == 6:
                    found[fields[3]] = float(fields[4])
        missing = [port for port in HANDSHAKES if port not in found]
        if missing:
            problems.append(f"{name}: no resolution time for {', '.join(missing)}")
            continue
        print(f"{name:<7}" + "".join(f"{found[port]:12.1f}" for port in HANDSHAKES))

    if problems:
        for problem in problems:
            print(f"reset window: {problem}")
        print("reset window: FAIL, the check could not run")
        return 1

    low, low_corner, low_register = max(lows)
    high, high_corner, high_register = min(highs)
    print(f"reset window: {low:.1f} ps ({low_register}, {low_corner}) "
          f"to {high:.1f} ps ({high_register}, {high_corner})")
    if low >= high:
        print("reset window: FAIL, no fall of rst_n reaches every register at one edge")
        return 1
    print(f"reset window: {math.ceil(low / 10) * 10:.0f} to {math.floor(high / 10) * 10:.0f} ps "
          f"rounded inwards to 10 ps")

    stated_low, stated_high = args.window_ps
    if stated_low < low or stated_high > high or stated_low > stated_high:
        print(f"reset window: FAIL, {stated_low:g} to {stated_high:g} ps is not inside the derived window")
        return 1
    print(f"reset window: PASS, {stated_low:g} to {stated_high:g} ps is inside the derived window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
