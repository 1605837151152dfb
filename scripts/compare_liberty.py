#!/usr/bin/env python3
# ===========================================================================
# compare_liberty.py : timing model against the flat block's port timing
# ===========================================================================

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KINDS = [
    ("input", "slack_max", "input setup"),
    ("input", "slack_min", "input hold"),
    ("output", "slack_max", "clock to output, late"),
    ("output", "slack_min", "clock to output, early"),
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command that runs a layout script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    return parser.parse_args()


# ---------------------------------------------------------------------------
# Wrapper of the model
# ---------------------------------------------------------------------------

def top_ports(netlist, design):
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(design), text, re.S)
    if not match:
        raise ValueError(f"{netlist}: no module {design}")
    declarations = []
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\b\s*(\[[^\]]+\])?\s*([^;]+);",
                                          match.group(2), re.M):
        for name in names.split(","):
            declarations.append((kind, width or "", name.strip()))
    if not declarations:
        raise ValueError(f"{netlist}: module {design} declares no ports")
    return declarations


def write_wrapper(path, design, declarations):
    top = f"{design}_wrapper"
    names = [name for _, _, name in declarations]
    lines = [f"module {top} ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {design} u_block (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return top


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def run_side(args, side, netlist, top):
    work = Path(args.work)
    table = work / f"{args.corner}_{side}.tsv"
    log = work / f"{args.corner}_{side}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_SIDE=side, CORNER_LIB_FILES=" ".join(args.libs), MODEL=args.model,
               NETLIST=netlist, TOP=top, SPEF=args.spef, VIEWS_SDC=args.sdc, VIEWS_MODE=args.mode,
               OUTPUT=str(table))
    env.setdefault("NUM_CORES", "4")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.tool) + [args.script], env=env, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.exists():
        raise RuntimeError(f"{side} session failed (exit {status}), see {log}")
    return read_table(table)


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "slack_max", "slack_min"]:
        raise ValueError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        port, direction, slack_max, slack_min = fields
        rows[port] = {"direction": direction, "slack_max": slack(slack_max, path, number),
                      "slack_min": slack(slack_min, path, number)}
    return rows


def slack(text, path, number):
    if text.upper() in ("INF", "-INF", "1E+30", "-1E+30"):
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{path}:{number}: unparsed slack {text}")
    return math.inf if abs(value) >= 1e29 else value


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(args, flat, model):
    failures = 0
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        print(f"FAIL {args.corner} ports: {len(missing)} ports on one side only, such as {missing[0]}")
        failures += 1

    largest = (0.0, "", "")
    for direction, key, label in KINDS:
        worst = (0.0, None)
        by_bus = {}
        one_sided = []
        timed = 0
        for port in sorted(set(flat) & set(model)):
            if flat[port]["direction"] != direction:
                continue
            a, b = flat[port][key], model[port][key]
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) or math.isinf(b):
                one_sided.append(port)
                continue
            timed += 1
            difference = b - a
            name = bus(port)
            if abs(difference) >= abs(by_bus.get(name, (0.0, ""))[0]):
                by_bus[name] = (difference, port)
            if worst[1] is None or abs(difference) > abs(worst[0]):
                worst = (difference, port)
        for name, (difference, port) in sorted(by_bus.items()):
            print(f"  {args.corner} {label:24s} {name:12s} {difference:+7.2f} ps  ({port})")
        if one_sided:
            print(f"FAIL {args.corner} {label}: timed on one side only at {len(one_sided)} ports, "
                  f"such as {one_sided[0]}")
            failures += 1
        elif timed == 0:
            print(f"FAIL {args.corner} {label}: no port is timed")
            failures += 1
        elif abs(worst[0]) > args.tolerance:
            print(f"FAIL {args.corner} {label}: model minus flat {worst[0]:+.2f} ps at {worst[1]}, "
                  f"over {args.tolerance:.2f} ps ({timed} ports)")
            failures += 1
        else:
            print(f"PASS {args.corner} {label}: model minus flat {worst[0]:+.2f} ps at {worst[1]} "
                  f"({timed} ports)")
        if worst[1] is not None and abs(worst[0]) >= abs(largest[0]):
            largest = (worst[0], label, worst[1])
    print(f"{args.corner}: largest difference {largest[0]:+.2f} ps ({largest[1]}, {largest[2]})")
    return failures


def main():
    args = parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.model, args.netlist, args.spef, args.sdc, args.script] + args.libs:
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} is missing")
        flat = run_side(args, "flat", args.netlist, args.design)
        wrapper = Path(args.work) / f"{args.design}_wrapper.v"
        top = write_wrapper(wrapper, args.design, top_ports(args.netlist, args.design))
        model = run_side(args, "model", str(wrapper), top)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {args.corner}: {error}")
        return 1
    return 1 if compare(args, flat, model) else 0


if __name__ == "__main__":
    sys.exit(main())
