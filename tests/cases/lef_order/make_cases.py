#!/usr/bin/env python3
# ===========================================================================
# make_cases.py : two-lane LEF abstracts for the pin order check
# ===========================================================================

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCE = os.path.join(HERE, "..", "..", "..", "views", "dwtm.lef")

# Outline of the release LEF and a two-lane outline at 64% for 14,500 um2
# of cells: box width and height, notch width and height
OLD = (375.300, 187.650, 168.912, 93.960)
NEW = (354.240, 177.120, 159.408, 88.560)


def corner(outline):
    width, height, notch_w, notch_h = outline
    return width - notch_w, height - notch_h


def scale(value, old_from, old_to, new_from, new_to):
    return new_from + (value - old_from) * (new_to - new_from) / (old_to - old_from)


def move_pin(box, old, new):
    """A signal pin moved along its edge in proportion, at the same depth."""
    x0, y0, x1, y1 = box
    old_nx, old_ny = corner(old)
    new_nx, new_ny = corner(new)
    if x0 < 0.001:
        centre = scale((y0 + y1) / 2, 0, old[1], 0, new[1])
        return x0, centre - (y1 - y0) / 2, x1, centre + (y1 - y0) / 2
    if y0 < 0.001:
        centre = scale((x0 + x1) / 2, 0, old[0], 0, new[0])
        return centre - (x1 - x0) / 2, y0, centre + (x1 - x0) / 2, y1
    if x0 >= old_nx - 0.001:
        centre = scale((x0 + x1) / 2, old_nx, old[0], new_nx, new[0])
        return centre - (x1 - x0) / 2, y0 - old_ny + new_ny, centre + (x1 - x0) / 2, y1 - old_ny + new_ny
    if y0 >= old_ny - 0.001:
        centre = scale((y0 + y1) / 2, old_ny, old[1], new_ny, new[1])
        return x0 - old_nx + new_nx, centre - (y1 - y0) / 2, x1 - old_nx + new_nx, centre + (y1 - y0) / 2
    sys.exit(f"make_cases: pin shape {box} lies on no edge")


def move_supply(box, old, new):
    x0, y0, x1, y1 = box
    return (x0 * new[0] / old[0], y0 * new[1] / old[1], x1 * new[0] / old[0], y1 * new[1] / old[1])


def write_case(name, note, shift=None):
    text = open(SOURCE).read()
    body = text[:text.index("  OBS")]
    new_nx, new_ny = corner(NEW)
    pin = None
    lines = []
    for line in body.splitlines():
        found = re.match(r"\s*PIN (\S+)", line)
        if found:
            pin = found.group(1)
        rect = re.match(r"(\s*RECT )([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;.*)", line)
        if rect:
            box = tuple(float(rect.group(i)) for i in range(2, 6))
            box = move_supply(box, OLD, NEW) if pin in ("VDD", "VSS") else move_pin(box, OLD, NEW)
            if shift and pin in shift:
                box = (box[0] + shift[pin], box[1], box[2] + shift[pin], box[3])
            line = rect.group(1) + " ".join(f"{value:.3f}" for value in box) + rect.group(6)
        line = re.sub(r"SIZE [\d.]+ BY [\d.]+", f"SIZE {NEW[0]:.3f} BY {NEW[1]:.3f}", line)
        lines.append(line)
    lines[0:3] = ["# " + "=" * 75, f"# {name} : {note}", "# " + "=" * 75]
    lines += ["  OBS", "    LAYER OVERLAP ;",
              f"      POLYGON 0.000 0.000 {NEW[0]:.3f} 0.000 {NEW[0]:.3f} {new_ny:.3f} {new_nx:.3f} {new_ny:.3f} "
              f"{new_nx:.3f} {NEW[1]:.3f} 0.000 {NEW[1]:.3f} ;",
              "  END", "END dwtm", "", "END LIBRARY", ""]
    with open(os.path.join(HERE, name), "w") as out:
        out.write("\n".join(lines))


# The clock and reset pins moved west of scan pair 4, as a two-lane clock
# pin in the middle of the level-1 lanes would put them
write_case("two_lane.lef", "release LEF pins on a two-lane outline")
write_case("clock_west.lef", "two-lane LEF with clk, rst_n, scan_en west of scan pair 4",
           {"rst_n": -30.0, "clk": -30.0, "scan_en": -30.0})
