#!/usr/bin/env python3
# ===========================================================================
# damage_views.py : plant one fault in a built LEF or Liberty view
# ===========================================================================

import argparse
import os
import re
import sys


# ---------------------------------------------------------------------------
# LEF: the first shape of one pin moved onto the south edge
# ---------------------------------------------------------------------------

def move_pin(lines, pin, x):
    inside = False
    for index, line in enumerate(lines):
        if re.match(rf"\s*PIN {re.escape(pin)}\s*$", line):
            inside = True
        elif inside and re.match(rf"\s*END {re.escape(pin)}\s*$", line):
            break
        elif inside:
            rect = re.match(r"(\s*RECT )([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;.*)", line, re.S)
            if rect:
                width = float(rect.group(4)) - float(rect.group(2))
                depth = float(rect.group(5)) - float(rect.group(3))
                lines[index] = f"{rect.group(1)}{x:.3f} 0.000 {x + width:.3f} {depth:.3f}{rect.group(6)}"
                return 1
    return 0


# ---------------------------------------------------------------------------
# Liberty: every clock-to-output value of one bus made later
# ---------------------------------------------------------------------------

def shift_bus(lines, bus, picoseconds):
    edited = 0
    in_pin = in_edge = in_table = False
    for index, line in enumerate(lines):
        pin = re.match(r'\s*pin\("([^"]+)"\)', line)
        if pin:
            in_pin = re.fullmatch(re.escape(bus) + r"\[\d+\]", pin.group(1)) is not None
        if in_pin and "timing_type : rising_edge" in line:
            in_edge = True
        if in_pin and re.match(r"\s*timing\(\)", line):
            in_edge = False
        if in_pin and in_edge and re.match(r"\s*cell_(rise|fall)\(", line):
            in_table = True
            continue
        if in_table and ("values(" in line or line.lstrip().startswith('"')):
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda v: f"{float(v.group(0)) + picoseconds:g}", line)
            edited += 1
        if in_table and ");" in line:
            in_table = False
    return edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="built view, edited in place")
    parser.add_argument("damage", choices=["lef-pin", "liberty-bus"])
    parser.add_argument("name", help="pin of the LEF or bus of the Liberty file")
    parser.add_argument("--x", type=float, default=100.0, help="um along the south edge")
    parser.add_argument("--ps", type=float, default=20.0)
    args = parser.parse_args()

    if os.path.islink(args.view) or any(os.path.islink(os.path.join(*args.view.split(os.sep)[:n]))
                                        for n in range(1, args.view.count(os.sep) + 1)):
        sys.exit(f"damage_views: {args.view} lies behind a link, so it is not a planted copy")
    with open(args.view) as handle:
        lines = handle.readlines()
    if args.damage == "lef-pin":
        done = move_pin(lines, args.name, args.x)
    else:
        done = shift_bus(lines, args.name, args.ps)
    if not done:
        sys.exit(f"damage_views: nothing of {args.name} found in {args.view}")
    with open(args.view, "w") as handle:
        handle.writelines(lines)
    print(f"damage_views: {args.damage} {args.name}, {done} lines changed in {args.view}")


if __name__ == "__main__":
    main()
