#!/usr/bin/env python3
# ===========================================================================
# layout_map.py : small PNG map of a routed DEF
# ===========================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

# Pin groups, drawn as bars outside the edge that they lie on
PIN_COLOURS = [
    (r"^in_", (0, 200, 255)),
    (r"^l1_", (255, 150, 0)),
    (r"^lx_", (255, 235, 0)),
    (r"^(cbs_|clk$|rst_n$|scan_)", (255, 60, 200)),
]
MACRO_FILL = (150, 215, 120)
MACRO_EDGE = (40, 90, 30)
PIN_EDGE = (20, 60, 200)
NOTCH = (90, 40, 110)
OUTSIDE = (0, 0, 0)
BORDER = 12                 # pixels around the die
PIN_BAR = 9                 # pixels that a pin bar reaches out of the die

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path, macro_masters):
    units = 1000
    die = []
    macros = []
    pins = []
    segments = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                units = int(line.split()[3])
            elif word == "DIEAREA":
                die = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = word
            elif word == "END" and line.split()[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and word == "-":
                fields = line.split()
                if fields[2] in macro_masters:
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if place is None:
                        sys.exit(f"layout_map: macro {fields[1]} is not placed")
                    macros.append((fields[1], fields[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            elif section == "PINS":
                if word == "-":
                    pin = {"name": line.split()[1], "box": None, "at": None}
                    pins.append(pin)
                rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if rect and pin and pin["box"] is None:
                    pin["box"] = tuple(int(value) for value in rect.groups())
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place and pin:
                    pin["at"] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "NETS":
                routed = re.search(r"(?:ROUTED|NEW) (M\d)\s+(.*)", line)
                if routed:
                    x = y = None
                    points = []
                    for px, py in POINT.findall(routed.group(2)):
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        points.append((x, y))
                    segments.extend(zip(points, points[1:]))
    if len(die) < 4:
        sys.exit("layout_map: no DIEAREA")
    return units, die, macros, pins, segments


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS BLOCK", body):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                pin_x = [float(x) for x in re.findall(r"RECT ([\d.]+) [\d.]+ [\d.]+ [\d.]+ ;", body.split("OBS")[0])]
                width = float(size.group(1))
                sizes[name] = (width, float(size.group(2)), min(pin_x) < width / 2 if pin_x else True)
    return sizes


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=720, help="pixels across the die")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    units, die, macros, pins, segments = read_def(args.def_file, sizes)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    die_w, die_h = max(xs) - min(xs), max(ys) - min(ys)
    scale = args.width / die_w
    width = args.width + 2 * BORDER
    height = int(round(die_h * scale)) + 2 * BORDER

    def px(x):
        return int(round((x - min(xs)) * scale)) + BORDER

    def py(y):
        return height - 1 - (int(round((y - min(ys)) * scale)) + BORDER)

    # Wire density of the signal layers
    density = numpy.zeros((height, width), dtype=numpy.float64)
    for (x0, y0), (x1, y1) in segments:
        c0, c1 = sorted((px(x0), px(x1)))
        r0, r1 = sorted((py(y0), py(y1)))
        density[r0:r1 + 1, c0:c1 + 1] += 1.0 / max(1, (c1 - c0 + 1) * (r1 - r0 + 1)) * max(abs(x1 - x0), abs(y1 - y0))
    if not segments:
        sys.exit("layout_map: the DEF has no routed wires")
    # A few grey steps keep the file small
    level = numpy.round(numpy.clip(density / numpy.percentile(density[density > 0], 95), 0, 1) * 5) / 5
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for channel, top in enumerate((150, 175, 205)):
        image[:, :, channel] = (25 + level * (top - 25)).astype(numpy.uint8)

    # Outside of the L and the notch
    notch_x = sorted(set(xs))[1]
    notch_y = sorted(set(ys))[1]
    image[:, :px(min(xs))] = OUTSIDE
    image[:, px(max(xs)) + 1:] = OUTSIDE
    image[:py(max(ys)), :] = OUTSIDE
    image[py(min(ys)) + 1:, :] = OUTSIDE
    image[py(max(ys)):py(notch_y), px(notch_x) + 1:px(max(xs)) + 1] = NOTCH

    # Macros, with their pin edge
    for name, master, x, y, orient in macros:
        w, h, pins_west = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            sys.exit(f"layout_map: macro {name} is turned ({orient})")
        mirrored = orient in ("FN", "S")
        west = pins_west != mirrored
        c0, c1 = px(x), px(x + w * units)
        r0, r1 = py(y + h * units), py(y)
        image[r0:r1 + 1, c0:c1 + 1] = MACRO_FILL
        image[r0:r1 + 1, [c0, c1]] = MACRO_EDGE
        image[[r0, r1], c0:c1 + 1] = MACRO_EDGE
        edge = c0 if west else c1
        image[r0:r1 + 1, max(edge - 1, 0):edge + 2] = PIN_EDGE

    # Pins, as bars out of their edge
    for pin in pins:
        colour = next((c for pattern, c in PIN_COLOURS if re.match(pattern, pin["name"])), None)
        if colour is None or pin["at"] is None:
            continue
        x, y = pin["at"][0], pin["at"][1]
        c, r = px(x), py(y)
        if abs(x - min(xs)) < 2 * units:
            image[max(r - 1, 0):r + 2, max(c - PIN_BAR, 0):c + 1] = colour
        elif abs(y - min(ys)) < 2 * units:
            image[r:r + PIN_BAR, max(c - 1, 0):c + 2] = colour
        elif abs(y - notch_y) < 2 * units and x > notch_x:
            image[max(r - PIN_BAR, 0):r + 1, max(c - 1, 0):c + 2] = colour
        elif abs(x - notch_x) < 2 * units and y > notch_y:
            image[max(r - 1, 0):r + 2, c:c + PIN_BAR] = colour
        else:
            image[max(r - 2, 0):r + 3, max(c - 2, 0):c + 3] = colour

    write_png(args.png, image)
    print(f"layout_map: {args.png}, {width} x {height} pixels, {len(macros)} macros, {len(pins)} pins, "
          f"{len(segments)} wire segments")


if __name__ == "__main__":
    main()
