#!/usr/bin/env python3
# ===========================================================================
# derive_outline.py : L outline and macro arrangement from cell area
# ===========================================================================

import argparse
import collections
import math
import re
import sys
import textwrap

# Pin rows of the M4 tracks, which every macro's pins must meet
M4_ORIGIN = 0.012
M4_STEP = 0.048
APART = 0.03              # um between back-to-back macros
PIN_CLEARANCE = 2.0       # um free before a macro's pin edge
SNAP = 0.0005

LINE = "fakeram_256x128"
ROW = "fakeram_256x64"
CODEBLOCK = "fakeram7_256x32"

METHOD = (
    "The box is twice as wide as tall, and the notch is cut from its north-east corner, {notch_w:.0f}% "
    "of the width by {notch_h:.0f}% of the height. The height is a whole number of rows, so the width "
    "is a whole number of sites. The notch's sides are rounded half up to sites and rows. The core "
    "stands {margin:.2f} um inside every edge, the notch's included. Cells are counted with every flop "
    "as its scan twin. The height starts at the fewest rows whose L core holds cells and macros at "
    "{utilization:.0f}%, and grows by one row until an arrangement places every macro inside the L's "
    "core, apart from the others, on the M4 pin rows and with {clearance:.0f} um free before each pin "
    "edge. The arrangements are tried in the order below, and the first that fits is taken. A height "
    "above the first one is a deviation from the utilization target and is reported with its figure."
)


# ---------------------------------------------------------------------------
# LEF sizes and netlist area
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            clock = re.search(r"PIN clk\b.*?RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", body, re.S)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": block,
                "clock_y": (float(clock.group(1)) + float(clock.group(2))) / 2 if clock else None,
            }
    return masters


def netlist_area(path, masters):
    """Cell area with every flop as its scan twin, and the macros by master."""
    cells = collections.Counter()
    for line in open(path):
        found = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
        if found and found.group(1) in masters:
            cells[found.group(1)] += 1
    if not cells:
        sys.exit(f"derive_outline: no cell of the LEF files found in {path}")
    area = 0.0
    flops = 0
    macros = collections.Counter()
    for master, count in cells.items():
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if twin:
            flops += count
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        size = masters[master]
        if size["block"]:
            macros[master] += count
        else:
            area += count * size["width"] * size["height"]
    return area, sum(count for master, count in cells.items() if not masters[master]["block"]), flops, macros


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def half_up(value):
    return math.floor(value + 0.5 + 1e-9)


class Outline:
    def __init__(self, rows, args):
        self.rows = rows
        self.site = args.site
        self.row = args.row
        self.margin = args.margin
        self.height = rows * args.row
        self.width = 2 * self.height
        self.notch_w = half_up(args.notch[0] / 100 * self.width / args.site) * args.site
        self.notch_h = half_up(args.notch[1] / 100 * self.height / args.row) * args.row
        self.notch_x = self.width - self.notch_w
        self.notch_y = self.height - self.notch_h
        m = self.margin
        self.core = (self.width - 2 * m) * (self.notch_y - 2 * m) + (self.notch_x - 2 * m) * self.notch_h

    def inside(self, box, margin=None):
        m = self.margin if margin is None else margin
        x0, y0, x1, y1 = box
        if x0 < m - SNAP or y0 < m - SNAP or x1 > self.width - m + SNAP or y1 > self.height - m + SNAP:
            return False
        return not (x1 > self.notch_x - m + SNAP and y1 > self.notch_y - m + SNAP)


def first_rows(target, args):
    rows = max(1, int(math.sqrt(target / 2) / args.row))
    while Outline(rows, args).core < target:
        rows += 1
    while rows > 1 and Outline(rows - 1, args).core >= target:
        rows -= 1
    return rows


# ---------------------------------------------------------------------------
# Macro places, as the floorplan script puts them
# ---------------------------------------------------------------------------

class Placer:
    def __init__(self, outline, masters):
        self.outline = outline
        self.masters = masters
        self.boxes = {}

    def put(self, name, master, x, y, side, rounding="ceil"):
        o = self.outline
        size = self.masters[master]
        width, height, pin_y = size["width"], size["height"], size["clock_y"]
        x = o.margin + math.ceil((x - o.margin) / o.site - 1e-6) * o.site
        best = None
        for orient in (("R0", "MX") if side == "west" else ("MY", "R180")):
            offset = pin_y if orient in ("R0", "MY") else height - pin_y
            row = (y - o.margin) / o.row
            row = math.ceil(row - 1e-6) if rounding == "ceil" else math.floor(row + 1e-6)
            while True:
                placed_y = o.margin + row * o.row
                off = math.fmod(placed_y + offset - M4_ORIGIN, M4_STEP)
                if off < 1e-4 or M4_STEP - off < 1e-4:
                    break
                row += 1 if rounding == "ceil" else -1
            if best is None or abs(placed_y - y) < abs(best[1] - y):
                best = (orient, placed_y)
        orient, y = best
        box = (x, y, x + width, y + height)
        self.boxes[name] = {"master": master, "orient": orient, "box": box, "side": side}
        return box

    def problems(self):
        found = []
        names = sorted(self.boxes)
        for name in names:
            box = self.boxes[name]["box"]
            if not self.outline.inside(box):
                found.append(f"{name} leaves the L's core")
            east = self.boxes[name]["side"] == "east"
            front = (box[2], box[1], box[2] + PIN_CLEARANCE, box[3]) if east else \
                    (box[0] - PIN_CLEARANCE, box[1], box[0], box[3])
            if not self.outline.inside(front, 0.0):
                found.append(f"{name} faces the outline")
            for other in names:
                other_box = self.boxes[other]["box"]
                if other != name and overlaps(front, other_box):
                    found.append(f"{name} faces {other}")
                if other > name and overlaps(box, other_box):
                    found.append(f"{name} overlaps {other}")
        return found


def overlaps(a, b):
    return a[0] < b[2] - SNAP and b[0] < a[2] - SNAP and a[1] < b[3] - SNAP and b[1] < a[3] - SNAP


def size(masters, master):
    return masters[master]["width"], masters[master]["height"]


# ---------------------------------------------------------------------------
# Arrangements
# ---------------------------------------------------------------------------

def four_lane(placer, args, spare_codeblock):
    """Release 1.1, and release 1.0 with the LL row buffer as a second 256x32."""
    o, masters = placer.outline, placer.masters
    m = o.margin
    line_w, line_h = size(masters, LINE)
    row_w, _ = size(masters, ROW)
    cb_w, cb_h = size(masters, CODEBLOCK)
    lane_w = args.lane_width
    box = placer.put("u_l1_line0", LINE, m + args.ingress_width + lane_w, m, "west")
    box = placer.put("u_l1_line1", LINE, box[2] + APART, m, "east")
    box = placer.put("u_l1_line2", LINE, box[2] + 2 * lane_w + args.horz_width, m, "west")
    placer.put("u_l1_line3", LINE, box[2] + APART, m, "east")

    top = o.height - m - line_h
    buffer_w = cb_w if spare_codeblock else 0.0
    x = o.notch_x - m - lane_w - 4 * line_w - 2 * args.lx_gap - buffer_w
    box = placer.put("u_lx_line0", LINE, x, top, "west", "floor")
    box = placer.put("u_lx_line1", LINE, box[2] + APART, top, "east", "floor")
    box = placer.put("u_lx_line2", LINE, box[2] + args.lx_gap, top, "west", "floor")
    box = placer.put("u_lx_line3", LINE, box[2] + APART, top, "east", "floor")
    if spare_codeblock:
        placer.put("u_lx_llbuf", CODEBLOCK, box[2] + args.lx_gap, o.height - m - cb_h, "west", "floor")
    mask_stacked(placer, args)


def mask_stacked(placer, args):
    """Contrast rows 0 and 1 stacked on the east edge, the rest in pairs."""
    o, masters = placer.outline, placer.masters
    m = o.margin
    row_w, _ = size(masters, ROW)
    cb_w, _ = size(masters, CODEBLOCK)
    east = placer.put("u_mask_row0", ROW, o.width - m - row_w - o.site, m, "west")
    placer.put("u_mask_row1", ROW, east[0], east[3], "west")
    x = east[0] - args.mask_gap - 2 * row_w - APART - 2 * o.site
    box = placer.put("u_mask_row4", ROW, x, m, "west")
    placer.put("u_mask_row5", ROW, box[2] + APART, m, "east")
    x = box[0] - args.mask_gap - 2 * row_w - APART - 2 * o.site
    box = placer.put("u_mask_row2", ROW, x, m, "west")
    placer.put("u_mask_row3", ROW, box[2] + APART, m, "east")
    placer.put("u_mask_cb", CODEBLOCK, box[0] - args.mask_gap - cb_w - o.site, m, "east")


def mask_in_row(placer, args):
    """Every mask macro on the arm's south edge, three pairs and the codeblock SRAM."""
    o, masters = placer.outline, placer.masters
    m = o.margin
    row_w, _ = size(masters, ROW)
    cb_w, _ = size(masters, CODEBLOCK)
    x = o.width - m - args.mask_gap - 2 * row_w - APART - 2 * o.site
    for first, second in (("u_mask_row0", "u_mask_row1"), ("u_mask_row4", "u_mask_row5"),
                          ("u_mask_row2", "u_mask_row3")):
        box = placer.put(first, ROW, x, m, "west")
        placer.put(second, ROW, box[2] + APART, m, "east")
        x = box[0] - args.mask_gap - 2 * row_w - APART - 2 * o.site
    placer.put("u_mask_cb", CODEBLOCK, box[0] - args.mask_gap - cb_w - o.site, m, "east")


def level1_two_lanes(placer, args):
    """Lane L between u_l1_line(2L) and u_l1_line(2L+1), the horizontal engine between the lanes."""
    m = placer.outline.margin
    box = placer.put("u_l1_line0", LINE, m + args.ingress_width, m, "east")
    box = placer.put("u_l1_line1", LINE, box[2] + args.lane_width, m, "west")
    box = placer.put("u_l1_line2", LINE, box[2] + args.horz_width, m, "east")
    return placer.put("u_l1_line3", LINE, box[2] + args.lane_width, m, "west")


def shared_north(placer, args):
    o, masters = placer.outline, placer.masters
    m = o.margin
    line_w, line_h = size(masters, LINE)
    top = o.height - m - line_h
    x = o.notch_x - m - args.lx_lane_width - 4 * line_w - 2 * args.lx_gap
    box = placer.put("u_lx_line0", LINE, x, top, "west", "floor")
    box = placer.put("u_lx_line1", LINE, box[2] + APART, top, "east", "floor")
    box = placer.put("u_lx_line2", LINE, box[2] + args.lx_gap, top, "west", "floor")
    placer.put("u_lx_line3", LINE, box[2] + APART, top, "east", "floor")


def shared_in_row(placer, args, level1_box):
    """The shared engine's SRAMs on the south edge east of the level-1 SRAMs."""
    m = placer.outline.margin
    box = placer.put("u_lx_line0", LINE, level1_box[2] + args.lx_gap, m, "west")
    box = placer.put("u_lx_line1", LINE, box[2] + APART, m, "east")
    box = placer.put("u_lx_line2", LINE, box[2] + args.lx_gap, m, "west")
    placer.put("u_lx_line3", LINE, box[2] + APART, m, "east")


def two_lane_stacked(placer, args, mask):
    level1_two_lanes(placer, args)
    shared_north(placer, args)
    mask(placer, args)


def two_lane_row(placer, args, mask):
    box = level1_two_lanes(placer, args)
    shared_in_row(placer, args, box)
    mask(placer, args)


ARRANGEMENTS = {
    4: [("release", "level-1 SRAMs south-west, shared engine (and release 1.0's LL row buffer) north-west, "
                    "mask rows 0 and 1 stacked",
         lambda placer, args, spare: four_lane(placer, args, spare))],
    2: [("stacked", "level-1 SRAMs south-west, shared engine north-west, mask rows 0 and 1 stacked",
         lambda placer, args, spare: two_lane_stacked(placer, args, mask_stacked)),
        ("stacked-row", "level-1 SRAMs south-west, shared engine north-west, mask SRAMs in one row",
         lambda placer, args, spare: two_lane_stacked(placer, args, mask_in_row)),
        ("row", "all eight 256x128 SRAMs in one row on the south edge, mask SRAMs in one row",
         lambda placer, args, spare: two_lane_row(placer, args, mask_in_row))],
}


def arrange(outline, masters, args, counts):
    spare = counts.get(CODEBLOCK, 0) > 1
    tried = []
    for name, text, build in ARRANGEMENTS[args.lanes]:
        placer = Placer(outline, masters)
        build(placer, args, spare)
        problems = placer.problems()
        tried.append((name, text, problems))
        if not problems:
            return placer, name, text, tried
    return None, None, None, tried


def derive(cell_area, macro_area, masters, counts, args, rows=None):
    target = (cell_area + macro_area) / (args.utilization / 100)
    start = rows or first_rows(target, args)
    rows = start
    first_tries = None
    while rows < start + (1 if args.rows else args.max_growth):
        outline = Outline(rows, args)
        placer, name, text, tried = arrange(outline, masters, args, counts)
        if first_tries is None:
            first_tries = tried
        if placer:
            return outline, start, placer, name, text, first_tries
        rows += 1
    return None, start, None, None, None, first_tries


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized netlist; its cells and macros are counted")
    source.add_argument("--cell-area", type=float, help="cell area in um2, flops counted as scan flops")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--macros", default="", help="with --cell-area: MASTER=COUNT,... of the macros")
    parser.add_argument("--lanes", type=int, choices=sorted(ARRANGEMENTS), required=True)
    parser.add_argument("--utilization", type=float, default=64.0)
    parser.add_argument("--notch", type=float, nargs=2, default=(45.0, 50.0), metavar=("WIDTH_PCT", "HEIGHT_PCT"))
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--row", type=float, default=0.27)
    parser.add_argument("--ingress-width", type=float, default=16.0)
    parser.add_argument("--lane-width", type=float, default=24.0)
    parser.add_argument("--horz-width", type=float, default=16.0)
    parser.add_argument("--lx-gap", type=float, default=12.0)
    parser.add_argument("--lx-lane-width", type=float, default=24.0)
    parser.add_argument("--mask-gap", type=float, default=12.0)
    parser.add_argument("--max-growth", type=int, default=200, help="rows the height may grow")
    parser.add_argument("--rows", type=int, help="take this height in rows instead of deriving it")
    parser.add_argument("--flips", action="store_true", help="also find the cell areas where the arrangement changes")
    parser.add_argument("--make", help="write the outline as make settings to this file")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    if args.netlist:
        cell_area, cell_count, flops, counts = netlist_area(args.netlist, masters)
        source = f"{args.netlist}: {cell_count} cells, {flops} flops counted as scan flops"
    else:
        cell_area = args.cell_area
        counts = collections.Counter()
        for item in filter(None, args.macros.split(",")):
            master, count = item.split("=")
            counts[master] = int(count)
        source = "cell area given"
    missing = [master for master in counts if master not in masters]
    if missing or not counts:
        sys.exit(f"derive_outline: no macro counts, or masters missing from the LEF files: {' '.join(missing)}")
    macro_area = sum(count * masters[master]["width"] * masters[master]["height"] for master, count in counts.items())

    print("Method")
    print(textwrap.fill(METHOD.format(notch_w=args.notch[0], notch_h=args.notch[1], margin=args.margin,
                                      utilization=args.utilization, clearance=PIN_CLEARANCE),
                        width=78, initial_indent="  ", subsequent_indent="  "))
    print()
    print("Arrangements, in the order tried")
    for name, text, _ in ARRANGEMENTS[args.lanes]:
        print(f"  {name:<12} {text}")
    print()
    print("Inputs")
    print(f"  {'Source':<34} {source}")
    print(f"  {'Cell area, flops as scan flops':<34} {cell_area:,.1f} um2")
    for master, count in sorted(counts.items()):
        print(f"  {'Macros ' + master:<34} {count}")
    print(f"  {'Macro area':<34} {macro_area:,.1f} um2")
    print(f"  {'Target utilization':<34} {args.utilization:.0f}%")
    print(f"  {'L core area wanted':<34} {(cell_area + macro_area) / (args.utilization / 100):,.1f} um2")

    outline, start, placer, name, text, first_tries = derive(cell_area, macro_area, masters, counts, args, args.rows)
    first = Outline(start, args)
    print()
    print(f"Height {'given' if args.rows else f'at {args.utilization:.0f}%'}: {start} rows, {first.height:.2f} um")
    for tried_name, _, problems in first_tries:
        print(f"  {tried_name:<12} " + ("fits" if not problems else
                                        f"{len(problems)} problems, such as {'; '.join(problems[:3])}"))
    if outline is None:
        print(f"derive_outline: no arrangement fits within {args.max_growth} rows of growth")
        return 1

    utilization = 100 * (cell_area + macro_area) / outline.core
    grown = outline.rows - first_rows((cell_area + macro_area) / (args.utilization / 100), args)
    print()
    print("Outline")
    rows = [
        ("Bounding box", f"{outline.width:.2f} x {outline.height:.2f} um ({outline.rows} rows)"),
        ("Notch (width x height)", f"{outline.notch_w:.3f} x {outline.notch_h:.3f} um"),
        ("Notch corner", f"({outline.notch_x:.3f}, {outline.notch_y:.3f}) um"),
        ("Notch share", f"{100 * outline.notch_w / outline.width:.2f}% x {100 * outline.notch_h / outline.height:.2f}%"),
        ("Core margin", f"{outline.margin:.2f} um"),
        ("Die area of the box", f"{outline.width * outline.height:,.1f} um2"),
        ("L core area", f"{outline.core:,.1f} um2"),
        ("Arm core height", f"{outline.notch_y - 2 * outline.margin:.2f} um"),
        ("Utilization at the floorplan", f"{utilization:.1f}%"),
        ("Rows above the height at target", f"{grown}" + (f" (deviation: {utilization:.1f}% against {args.utilization:.0f}%)"
                                                  if grown else "")),
        ("Arrangement", f"{name}: {text}"),
    ]
    for label, value in rows:
        print(f"  {label:<34} {value}")
    print()
    print("Macro places (lower-left corner in um)")
    for macro, place in sorted(placer.boxes.items()):
        box = place["box"]
        print(f"  {macro:<14} {place['master']:<16} {place['orient']:<5} {box[0]:9.3f} {box[1]:9.3f}  "
              f"pins {place['side']}")

    if args.flips:
        print()
        print("Arrangement by cell area, with these macros")
        previous = None
        area = 5000.0
        while area <= 25000.0:
            found = derive(area, macro_area, masters, counts, args)
            key = (found[3], found[0].rows > found[1] if found[0] else None)
            if key != previous:
                label = "no fit" if found[0] is None else found[3] + (", box grown" if key[1] else "")
                print(f"  from {area:8,.0f} um2  {label}")
                previous = key
            area += 10.0

    if args.make:
        with open(args.make, "w") as out:
            out.write(f"DIE_WIDTH    = {outline.width:.3f}\n")
            out.write(f"DIE_HEIGHT   = {outline.height:.3f}\n")
            out.write(f"NOTCH_WIDTH  = {outline.notch_w:.3f}\n")
            out.write(f"NOTCH_HEIGHT = {outline.notch_h:.3f}\n")
        print(f"\nderive_outline: settings written to {args.make}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
