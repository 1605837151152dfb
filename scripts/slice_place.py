#!/usr/bin/env python3
# ===========================================================================
# slice_place.py : bit-sliced placement of the level-1 registers
# ===========================================================================

import argparse
import collections
import csv
import math
import re
import sys

# ---------------------------------------------------------------------------
# Register names of the level-1 engines
# ---------------------------------------------------------------------------

# Pipeline registers of each engine, by the names of the level-1 engines'
# RTL, and the block that they go to. Group "lane" is the generate index of
# the lane, "bit" the bit of the register's word (a one-bit register has
# none) and "register" the rest of the name. The vertical lanes go beside
# their own line SRAM, or at two lanes between their two line SRAMs. The
# horizontal engine lifts across lanes, so its lanes go side by side into
# one block in the middle channel: between lanes 1 and 2, or at two lanes
# between the backs of lines 1 and 2.
ENGINES = [
    (r"^u_l1_vert\.g_lane\[(?P<lane>\d+)\]\.(?P<register>.+?)(?:\[(?P<bit>\d+)\])?(?:\$\w*)?$", "lane"),
    (r"^u_l1_horz\.(?:g_four_lane\.)?g_lane\[(?P<lane>\d+)\]\.(?P<register>.+?)(?:\[(?P<bit>\d+)\])?(?:\$\w*)?$", "middle"),
]

# At two lanes the horizontal engine works on one pair of columns a cycle
# and has no lanes of its own, so it is one block.
TWO_LANE_ENGINES = [
    ENGINES[0],
    (r"^u_l1_horz\.g_two_lane\.u_engine\.(?P<register>.+?)(?:\[(?P<bit>\d+)\])?(?:\$\w*)?$", "middle"),
]

# Line-SRAM data registers are found by their nets in the dump: the
# register that drives each wd_in pin and those that load each rd_out pin.
# Names are matched without the backslashes that escape their brackets.


# ---------------------------------------------------------------------------
# Dump and rows
# ---------------------------------------------------------------------------

def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_dump(path):
    dump = {"rows": [], "fixed": [], "srams": {}, "pins": [], "registers": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "ROW":
            x, y, orient, count, step, height = words[1:7]
            dump["rows"].append({"x": float(x), "y": float(y), "orient": orient, "count": int(count),
                                 "step": float(step), "height": float(height)})
        elif words[0] == "FIXED":
            dump["fixed"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "SRAM":
            lane, orient = int(words[1]), words[2]
            box = tuple(float(value) for value in words[3:7])
            dump["srams"][lane] = {"orient": orient, "box": box}
        elif words[0] == "PIN":
            dump["pins"].append({"lane": int(words[1]), "kind": words[2], "bit": int(words[3]),
                                 "y": float(words[4]), "name": words[5]})
        elif words[0] == "REG":
            dump["registers"][words[3]] = (float(words[1]), float(words[2]))
    return dump


class Rows:
    """Free sites of every row, as sorted lists of [start, end) intervals."""

    def __init__(self, rows, fixed):
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.free = collections.defaultdict(list)
        self.orient = {}
        self.step = self.rows[0]["step"]
        self.height = self.rows[0]["height"]
        for row in self.rows:
            key = round(row["y"], 3)
            self.free[key].append([row["x"], row["x"] + row["count"] * row["step"]])
            self.orient[key] = row["orient"]
        for box in fixed:
            self.take(box[1], box[0], box[2])

    def row_at(self, y):
        keys = sorted(self.free)
        return min(keys, key=lambda key: abs(key + self.height / 2 - y))

    def take(self, y, x0, x1):
        key = round(y, 3)
        pieces = []
        for start, end in self.free.get(key, []):
            if x1 <= start or x0 >= end:
                pieces.append([start, end])
                continue
            if start < x0:
                pieces.append([start, x0])
            if x1 < end:
                pieces.append([x1, end])
        self.free[key] = pieces

    def fit(self, key, x, width, direction, limit):
        """The first free x from x outwards (direction +1 or -1) within limit."""
        x = round(x / self.step) * self.step
        while (direction > 0 and x + width <= limit) or (direction < 0 and x >= limit):
            for start, end in self.free.get(key, []):
                if start - 1e-6 <= x and x + width <= end + 1e-6:
                    return x
            x += direction * self.step
        return None


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

def place_columns(rows, registers, names, x_start, direction, pitch, span_rows, placed):
    """Columns of registers from x_start outwards, each filled upwards over span_rows."""
    width = max(registers[name][0] for name in names)
    column = 0
    index = 0
    while index < len(names) and column < 200:
        column += 1
        column_x = x_start + direction * pitch * (column - 1)
        if direction < 0:
            column_x -= width
        for key in span_rows:
            if index >= len(names):
                break
            cell_width = registers[names[index]][0]
            x = rows.fit(key, column_x, cell_width, direction, column_x + direction * pitch)
            if x is None:
                continue
            rows.take(key, x, x + cell_width)
            placed[names[index]] = (x, key, rows.orient[key])
            index += 1
    return column, len(names) - index


def word_order(words):
    """Register names of the words in order, each word's bits upwards."""
    ordered = sorted(words.items(), key=lambda item: (item[0][0], natural_key(item[0][1])))
    return [name for _, bits in ordered for bit, name in sorted(bits.items())]


def place_four_lanes(args, rows, dump, registers, blocks, data, pitch, placed, blockages, failures):
    """Each lane beside its own SRAM, the horizontal engine between lanes 1 and 2."""
    outer = {}
    for lane in range(4):
        sram = dump["srams"][lane]
        x_min, y_min, x_max, y_max = sram["box"]
        # Pins face west in R0 and MX, east in MY and R180
        direction = -1 if sram["orient"] in ("R0", "MX") else 1
        pin_edge = x_min if direction < 0 else x_max
        start = pin_edge + direction * args.hold_strip
        pin_low = min(pin["y"] for pin in data[lane])
        pin_high = max(pin["y"] for pin in data[lane])
        blockages.append((min(pin_edge, start), pin_low, max(pin_edge, start), pin_high))

        # Column 0: data registers level with their own pins
        data_width = 0.0
        for pin in sorted(data[lane], key=lambda pin: (pin["y"], pin["name"])):
            width = registers[pin["name"]][0]
            key = rows.row_at(pin["y"])
            x = rows.fit(key, start if direction > 0 else start - width, width, direction,
                         start + direction * args.lane_width)
            if x is None:
                failures.append(f"no site for {pin['name']} at y {pin['y']:.3f}")
                continue
            rows.take(key, x, x + width)
            placed[pin["name"]] = (x, key, rows.orient[key])
            data_width = max(data_width, abs((x + (width if direction > 0 else 0)) - start))

        # Further columns: each word in order, its bits upwards, over the
        # rows of the pin span, at the fill share
        span_rows = [key for key in sorted(rows.free) if pin_low - rows.height <= key <= pin_high]
        names = [name for name in word_order(blocks["lane"][lane]) if name not in placed]
        columns, left = place_columns(rows, registers, names, start + direction * (data_width + pitch / 2),
                                      direction, pitch, span_rows, placed)
        reach = args.hold_strip + data_width + pitch / 2 + pitch * columns
        outer[lane] = pin_edge + direction * reach
        print(f"slice: lane {lane}: {len(data[lane])} data and {len(names)} pipeline registers "
              f"in {columns} columns, {reach:.1f} um from the pin edge")
        if left or reach > args.lane_width:
            failures.append(f"lane {lane} needs {reach:.1f} um beside its SRAM, and its channel "
                            f"has {args.lane_width:.1f} um: widen the lane or fill the slices more")

    # Horizontal engine: lanes 0 to 3 from west to east between the outer
    # edges of lanes 1 and 2, each lane's words in columns
    west, east = sorted((outer[1], outer[2]))
    pin_low = min(pin["y"] for lane in (1, 2) for pin in data[lane])
    pin_high = max(pin["y"] for lane in (1, 2) for pin in data[lane])
    span_rows = [key for key in sorted(rows.free) if pin_low - rows.height <= key <= pin_high]
    needed = sum(math.ceil(len(word_order(blocks["middle"][lane])) / len(span_rows)) for lane in range(4))
    x = west + max(pitch / 2, (east - west - pitch * needed) / 2)
    for lane in range(4):
        names = [name for name in word_order(blocks["middle"][lane]) if name not in placed]
        columns, left = place_columns(rows, registers, names, x, 1, pitch, span_rows, placed)
        x += pitch * columns
        if left:
            failures.append(f"horizontal lane {lane}: {left} registers found no site")
    print(f"slice: horizontal engine in {pitch * needed:.1f} um between lanes 1 and 2, "
          f"which leave {east - west:.1f} um")
    if x > east:
        failures.append(f"the horizontal engine needs {pitch * needed:.1f} um between lanes 1 and 2, "
                        f"which leave {east - west:.1f} um: widen the middle channel")


def place_data(rows, registers, pins, start, direction, limit, placed, failures):
    """Data registers level with their own pins, outwards from start; the width that
    nine in ten of them keep within."""
    reaches = [0.0]
    for pin in sorted(pins, key=lambda pin: (pin["y"], pin["name"])):
        width = registers[pin["name"]][0]
        # A pin level with a cut row (the keep-out of a macro above) takes
        # the nearest of the next rows that has a free site
        nearest = sorted(rows.free, key=lambda key: abs(key + rows.height / 2 - pin["y"]))[:10]
        for key in nearest:
            x = rows.fit(key, start if direction > 0 else start - width, width, direction, start + direction * limit)
            if x is not None:
                break
        if x is None:
            failures.append(f"no site for {pin['name']} at y {pin['y']:.3f}")
            continue
        rows.take(key, x, x + width)
        placed[pin["name"]] = (x, key, rows.orient[key])
        reaches.append(abs((x + (width if direction > 0 else 0)) - start))
    return sorted(reaches)[int(0.9 * (len(reaches) - 1))]


def place_two_lanes(args, rows, dump, registers, blocks, data, pitch, placed, blockages, failures):
    """Lane L between lines 2L and 2L + 1, the horizontal engine between the two lanes."""
    edges = {}
    for line in range(4):
        sram = dump["srams"][line]
        direction = -1 if sram["orient"] in ("R0", "MX") else 1
        edges[line] = (sram["box"][0] if direction < 0 else sram["box"][2], direction)

    for lane in range(2):
        first, second = 2 * lane, 2 * lane + 1
        if edges[first][1] != 1 or edges[second][1] != -1 or edges[second][0] <= edges[first][0]:
            failures.append(f"lane {lane}: the pins of u_l1_line{first} and u_l1_line{second} do not face each other")
            continue
        west = edges[first][0] + args.hold_strip
        east = edges[second][0] - args.hold_strip
        pins = data[first] + data[second]
        pin_low = min(pin["y"] for pin in pins)
        pin_high = max(pin["y"] for pin in pins)
        blockages.append((edges[first][0], pin_low, west, pin_high))
        blockages.append((east, pin_low, edges[second][0], pin_high))

        # Data registers in the middle of the lane, level with their pins.
        # The write register of a bit drives both SRAMs, and the read
        # register takes either through the lane's read multiplexer.
        centre = (west + east) / 2 - pitch / 2
        data_width = place_data(rows, registers, pins, centre, 1, (east - west) / 2, placed, failures)

        # Pipeline words split between the columns west and east of them
        span_rows = [key for key in sorted(rows.free) if pin_low - rows.height <= key <= pin_high]
        names = [name for name in word_order(blocks["lane"][lane]) if name not in placed]
        half = len(names) // 2
        west_columns, west_left = place_columns(rows, registers, names[:half], centre - pitch / 2,
                                                -1, pitch, span_rows, placed)
        east_columns, east_left = place_columns(rows, registers, names[half:], centre + data_width + pitch / 2,
                                                1, pitch, span_rows, placed)
        reach_west = centre - pitch / 2 - pitch * west_columns
        reach_east = centre + data_width + pitch / 2 + pitch * east_columns
        print(f"slice: lane {lane}: {len(pins)} data and {len(names)} pipeline registers in "
              f"{west_columns} + {east_columns} columns, {reach_east - reach_west:.1f} um of the "
              f"{east - west:.1f} um between the hold strips")
        if west_left or east_left or reach_west < west or reach_east > east:
            failures.append(f"lane {lane} needs {reach_east - reach_west:.1f} um between the hold strips of its "
                            f"SRAMs, which leave {east - west:.1f} um: widen the lane or fill the slices more")

    # Horizontal engine: one block between the backs of lines 1 and 2
    west, east = dump["srams"][1]["box"][2], dump["srams"][2]["box"][0]
    pins = data[0] + data[1] + data[2] + data[3]
    pin_low = min(pin["y"] for pin in pins)
    pin_high = max(pin["y"] for pin in pins)
    span_rows = [key for key in sorted(rows.free) if pin_low - rows.height <= key <= pin_high]
    names = [name for name in word_order(blocks["middle"][0]) if name not in placed]
    needed = math.ceil(len(names) / len(span_rows))
    x = west + max(pitch / 2, (east - west - pitch * needed) / 2)
    columns, left = place_columns(rows, registers, names, x, 1, pitch, span_rows, placed)
    x += pitch * columns
    if left:
        failures.append(f"horizontal engine: {left} registers found no site")
    print(f"slice: horizontal engine: {len(names)} registers in {pitch * needed:.1f} um between lines 1 and 2, "
          f"which leave {east - west:.1f} um")
    if x > east:
        failures.append(f"the horizontal engine needs {pitch * needed:.1f} um between lines 1 and 2, "
                        f"which leave {east - west:.1f} um: widen the horizontal channel")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    parser.add_argument("--hold-strip", type=float, required=True,
                        help="free width in um between the SRAM's pin edge and its slices")
    parser.add_argument("--fill", type=float, required=True,
                        help="share of a slice block's area that registers take")
    parser.add_argument("--lane-width", type=float, required=True,
                        help="width in um of each lane's channel beside its SRAM's pin edge")
    args = parser.parse_args()

    dump = read_dump(args.dump)
    rows = Rows(dump["rows"], dump["fixed"])
    registers = dump["registers"]
    failures = []

    # Engine registers by block, lane, word and bit
    blocks = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(dict)))
    for number, (pattern, block) in enumerate(ENGINES if args.lanes == 4 else TWO_LANE_ENGINES):
        regex = re.compile(pattern)
        matched = 0
        for name in registers:
            found = regex.match(name.replace("\\", ""))
            if found:
                lane = int(found.groupdict().get("lane") or 0)
                blocks[block][lane][(number, found.group("register"))][int(found.group("bit") or 0)] = name
                matched += 1
        print(f"slice: pattern {pattern} matches {matched} registers")
        if matched == 0:
            failures.append(f"pattern {pattern} matches no register")

    # Line-SRAM data registers by lane. A register that reaches several pins
    # (a hold multiplexer can mix two read bits) goes to the pin of its own bit.
    candidates = collections.defaultdict(list)
    for pin in dump["pins"]:
        candidates[pin["name"]].append(pin)
    data = collections.defaultdict(list)
    for name, pins in candidates.items():
        own = re.search(r"\[(\d+)\](?:\$\w*)?$", name.replace("\\", ""))
        same_bit = [pin for pin in pins if own and pin["bit"] == int(own.group(1))]
        pin = (same_bit or pins)[0]
        data[pin["lane"]].append(pin)
    # At two lanes the data registers of a bit are shared by the lane's two
    # SRAMs, so they are counted by lane.
    for line in range(4):
        if line not in dump["srams"]:
            failures.append(f"no line SRAM u_l1_line{line} in the dump")
        if not data[line] and (args.lanes == 4 or not data[line ^ 1]):
            failures.append(f"no data register found at the pins of u_l1_line{line}")
    for lane in range(args.lanes):
        for block in ("lane", "middle"):
            if not blocks[block][lane] and (block == "lane" or args.lanes == 4 or lane == 0):
                failures.append(f"no {block} block register found for lane {lane}")
    if failures:
        for failure in failures:
            print(f"slice: FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    pitch = max(width for width, _ in registers.values()) / args.fill
    placed = {}
    blockages = []
    place = place_four_lanes if args.lanes == 4 else place_two_lanes
    place(args, rows, dump, registers, blocks, data, pitch, placed, blockages, failures)

    if failures:
        for failure in failures:
            print(f"slice: FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/slice_place.py from the slice dump; do not edit.\n")
        for name, (x, y, orient) in sorted(placed.items(), key=lambda item: natural_key(item[0])):
            placed_orient = "R0" if orient in ("N", "R0") else "MX"
            tcl.write(f"place_inst -name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {placed_orient} -status FIRM\n")
        for x0, y0, x1, y1 in blockages:
            tcl.write(f"create_blockage -soft -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")

    with open(args.sites, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "x_um", "y_um"])
        for name, (x, y, orient) in sorted(placed.items(), key=lambda item: natural_key(item[0])):
            writer.writerow([name, f"{x:.3f}", f"{y:.3f}"])
    print(f"slice: {len(placed)} registers placed, sites in {args.sites}")


if __name__ == "__main__":
    main()
