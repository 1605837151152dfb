#!/usr/bin/env python3
# ===========================================================================
# route_density.py : routed track usage of a DEF by tile and layer
# ===========================================================================

import argparse
import array
import math
import os
import re
import struct
import sys
import zlib

import numpy

POINT = re.compile(r"(VIRTUAL\s+)?\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SIGNAL_WIRE = re.compile(
    r"(?:^|\s)(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)((?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*)"
    r"(.*?)(?=\sNEW\s|\+|;|$)")
SPECIAL_WIRE = re.compile(
    r"(?:^|\s)(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\w+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|STYLE|MASK)\s+\S+)*)"
    r"(.*?)(?=\sNEW\s|;|$)")
SAMPLES = 40                # capacity raster points along a tile edge
NEAR_MACRO = 15.0           # um
NEAR_CORNER = 30.0          # um

# Heat scale, usage against colour
SCALE = [
    (0.00, (20, 20, 60)),
    (0.25, (30, 80, 190)),
    (0.50, (40, 175, 100)),
    (0.70, (240, 220, 40)),
    (0.85, (245, 130, 20)),
    (1.00, (215, 25, 25)),
]
OVER = (255, 255, 255)
NO_ROOM = (85, 85, 85)
OUTSIDE = (0, 0, 0)
NOTCH = (70, 30, 90)
MACRO_EDGE = (235, 235, 235)
HOT_EDGE = (255, 0, 255)
TEXT = (230, 230, 230)

# 5 x 7 glyphs for the panel labels
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "X": "10001 10001 01010 00100 01010 10001 10001",
}


def fail(message):
    sys.exit(f"route_density: {message}")


def readable(path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    return path


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def lef_text(path):
    text = re.sub(r'"[^"]*"', "", open(readable(path)).read())
    return re.sub(r"#.*", "", text)


def read_tech(path):
    """Routing layers in order: direction, pitch, width and spacing in um."""
    layers = {}
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", lef_text(path), re.S | re.M):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not (direction and pitch and width):
            fail(f"routing layer {name} has no direction, pitch or width in {path}")
        horizontal = direction.group(1) == "HORIZONTAL"
        # A pair is the x and y pitch, and the tracks of a layer lie across its direction
        step = float(pitch.group(2) if pitch.group(2) and horizontal else pitch.group(1))
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {
            "horizontal": horizontal,
            "pitch": step,
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)) if spacing else step - float(width.group(1)),
        }
    if not layers:
        fail(f"no routing layers in {path}")
    return layers


def read_macros(paths):
    """Block macros: size and obstructions by layer, in um."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", lef_text(path), re.S | re.M):
            if not re.search(r"\bCLASS\s+BLOCK\b", body):
                continue
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"macro {name} has no size in {path}")
            obstructions = []
            block = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            layer = None
            for statement in (block.group(1).split(";") if block else []):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    obstructions.append((layer, *values[-4:]))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "obstructions": obstructions}
    return macros


def place_rect(rect, size, origin, orient):
    width, height = size
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(x for x, _ in corners)
    ys = sorted(y for _, y in corners)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def statements(path):
    """Statements with their section, one string each."""
    section = None
    parts = []
    with open(readable(path)) as stream:
        for line in stream:
            words = line.split()
            if not parts and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section = words[0]
                continue
            if not parts and words[:1] == ["END"] and len(words) == 2 and words[1] == section:
                section = None
                continue
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(parts)
                parts = []


def wire_points(text):
    """Runs of wire points, split where a virtual point breaks the wire."""
    runs = [[]]
    x = y = None
    for virtual, px, py in POINT.findall(text):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if virtual:
            runs.append([])
        runs[-1].append((x, y))
    return runs


class Wires:
    def __init__(self):
        self.layer = array.array("i")
        self.x0 = array.array("q")
        self.y0 = array.array("q")
        self.x1 = array.array("q")
        self.y1 = array.array("q")
        self.width = array.array("d")
        self.spacing = array.array("d")

    def add(self, layer, start, end, width, spacing):
        self.layer.append(layer)
        self.x0.append(start[0])
        self.y0.append(start[1])
        self.x1.append(end[0])
        self.y1.append(end[1])
        self.width.append(width)
        self.spacing.append(spacing)

    def __len__(self):
        return len(self.layer)


def read_def(path, tech, macro_masters):
    design = {"units": None, "die": [], "macros": [], "blockages": [], "nets": 0, "patches": 0}
    rules = {}
    signal = Wires()
    special = Wires()
    names = list(tech)
    index = {name: number for number, name in enumerate(names)}
    for section, text in statements(path):
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [(int(x), int(y)) for _, x, y in POINT.findall(text)]
        elif section == "NONDEFAULTRULES" and words[0] == "-":
            rules[words[1]] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                               re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?\s+SPACING\s+(\d+)", text)}
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_masters:
            place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if place is None:
                fail(f"macro {words[1]} is not placed")
            design["macros"].append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
        elif section == "BLOCKAGES":
            layer = re.search(r"-\s*LAYER\s+(\S+)", text)
            if layer:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    design["blockages"].append((layer.group(1), *map(int, box)))
        elif section == "NETS" and words[0] == "-":
            design["nets"] += 1
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
            rule = rules.get(rule.group(1), {}) if rule else {}
            for layer, options, rest in SIGNAL_WIRE.findall(text):
                if layer not in index:
                    continue
                if "RECT" in rest:
                    design["patches"] += 1
                    continue
                units = design["units"]
                width = tech[layer]["width"] * units
                spacing = tech[layer]["spacing"] * units
                if layer in rule and "TAPER" not in options:
                    width, spacing = rule[layer]
                for run in wire_points(rest):
                    for start, end in zip(run, run[1:]):
                        if start != end:
                            signal.add(index[layer], start, end, width, spacing)
        elif section == "SPECIALNETS" and words[0] == "-":
            for layer, width, options, rest in SPECIAL_WIRE.findall(text):
                if layer not in index or int(width) == 0:
                    continue
                spacing = tech[layer]["spacing"] * design["units"]
                for run in wire_points(rest):
                    for start, end in zip(run, run[1:]):
                        if start != end:
                            special.add(index[layer], start, end, float(width), spacing)
    if design["units"] is None or len(design["die"]) < 2:
        fail(f"no UNITS or DIEAREA in {path}")
    if design["nets"] == 0:
        fail(f"no NETS in {path}")
    if len(signal) == 0:
        fail(f"no routed wires in the NETS of {path} ({design['nets']} nets), so the layout is not routed")
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design, signal, special


# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

def bin_wires(wires, layers, tech, origin, tile, shape):
    """Track length that the wires take per layer and tile, in DEF units."""
    used = numpy.zeros((len(layers), *shape))
    length = numpy.zeros(len(layers))
    wrong_way = numpy.zeros(len(layers))
    if len(wires) == 0:
        return used, length, wrong_way
    number = numpy.frombuffer(wires.layer, dtype=numpy.int32)
    x0 = numpy.frombuffer(wires.x0, dtype=numpy.int64) - origin[0]
    y0 = numpy.frombuffer(wires.y0, dtype=numpy.int64) - origin[1]
    x1 = numpy.frombuffer(wires.x1, dtype=numpy.int64) - origin[0]
    y1 = numpy.frombuffer(wires.y1, dtype=numpy.int64) - origin[1]
    width = numpy.frombuffer(wires.width, dtype=numpy.float64)
    spacing = numpy.frombuffer(wires.spacing, dtype=numpy.float64)
    names = list(tech)
    for row, layer in enumerate(layers):
        pick = number == names.index(layer)
        if not pick.any():
            continue
        pitch = tech[layer]["pitch"] * tile["units"]
        along_x = (y0[pick] == y1[pick])
        low = numpy.where(along_x, numpy.minimum(x0[pick], x1[pick]), numpy.minimum(y0[pick], y1[pick]))
        high = numpy.where(along_x, numpy.maximum(x0[pick], x1[pick]), numpy.maximum(y0[pick], y1[pick]))
        centre = numpy.where(along_x, y0[pick], x0[pick])
        span = (high - low).astype(numpy.float64)
        w = width[pick]
        s = spacing[pick]
        preferred = along_x == tech[layer]["horizontal"]
        # A wire across the tracks blocks its own width on each track that it crosses
        track_length = numpy.where(preferred, span * numpy.maximum(1.0, (w + s) / pitch), w * (span + w + s) / pitch)
        length[row] = span.sum()
        wrong_way[row] = span[~preferred].sum()

        size = tile["size"]
        first = numpy.floor_divide(low, size)
        last = numpy.floor_divide(high, size)
        cross = numpy.floor_divide(centre, size)
        rows_of = numpy.where(along_x, cross, 0)
        columns_of = numpy.where(along_x, 0, cross)
        for step in range(int((last - first).max()) + 1):
            part = last - first >= step
            cell = first[part] + step
            start = numpy.maximum(low[part], cell * size)
            end = numpy.minimum(high[part], (cell + 1) * size)
            share = numpy.where(span[part] > 0, (end - start) / numpy.maximum(span[part], 1), 1.0 if step == 0 else 0.0)
            row_index = numpy.where(along_x[part], rows_of[part], cell)
            column_index = numpy.where(along_x[part], cell, columns_of[part])
            row_index = numpy.clip(row_index, 0, shape[0] - 1)
            column_index = numpy.clip(column_index, 0, shape[1] - 1)
            numpy.add.at(used[row], (row_index, column_index), track_length[part] * share)
    return used, length, wrong_way


def inside_polygon(points, xs, ys):
    """Even-odd test of raster points against a rectilinear polygon."""
    inside = numpy.zeros((len(ys), len(xs)), dtype=bool)
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax != bx:
            continue
        rows = (ys >= min(ay, by)) & (ys < max(ay, by))
        inside ^= rows[:, None] & (xs < ax)[None, :]
    return inside


def free_share(design, macro_lefs, layers, origin, tile, shape):
    """Share of each tile that a layer can route in: inside the die, off blockages and macro obstructions."""
    units = design["units"]
    step = tile["size"] / SAMPLES
    xs = origin[0] + (numpy.arange(shape[1] * SAMPLES) + 0.5) * step
    ys = origin[1] + (numpy.arange(shape[0] * SAMPLES) + 0.5) * step
    inside = inside_polygon(design["die"], xs, ys)
    shut = {layer: [] for layer in layers}
    for layer, x0, y0, x1, y1 in design["blockages"]:
        if layer in shut:
            shut[layer].append((x0, y0, x1, y1))
    for name, master, x, y, orient in design["macros"]:
        for layer, *rect in macro_lefs[master]["obstructions"]:
            if layer in shut:
                box = place_rect(rect, macro_lefs[master]["size"], (x / units, y / units), orient)
                shut[layer].append(tuple(value * units for value in box))
    share = numpy.zeros((len(layers), *shape))
    for row, layer in enumerate(layers):
        free = inside.copy()
        for x0, y0, x1, y1 in shut[layer]:
            columns = (xs >= x0) & (xs < x1)
            rows = (ys >= y0) & (ys < y1)
            free[numpy.ix_(rows, columns)] = False
        share[row] = free.reshape(shape[0], SAMPLES, shape[1], SAMPLES).mean(axis=(1, 3))
    return share


# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

def short_name(instance):
    parts = instance.split(".")
    return parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]


def notch_of(die):
    """Inner corner of an L-shaped die, or None."""
    if len(die) != 6:
        return None
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(xs) != 3 or len(ys) != 3:
        return None
    return (xs[1], ys[1])


def region_of(x, y, die, corner):
    if corner is None:
        return "die"
    right = max(px for px, _ in die)
    top = max(py for _, py in die)
    blocked_east = (right, top) not in die
    if blocked_east:
        if x >= corner[0]:
            return "east arm"
        return "south-west" if y < corner[1] else "north-west"
    return "west arm" if x < corner[0] else ("south-east" if y < corner[1] else "north-east")


def neighbours(box, macros, corner):
    """Macros within reach of a tile box (um), with their side, and the notch corner."""
    x0, y0, x1, y1 = box
    found = []
    for name, mx0, my0, mx1, my1 in macros:
        gap_x = max(mx0 - x1, x0 - mx1, 0.0)
        gap_y = max(my0 - y1, y0 - my1, 0.0)
        gap = math.hypot(gap_x, gap_y)
        if gap > NEAR_MACRO:
            continue
        if gap_x == 0 and gap_y == 0:
            side = "under"
        else:
            side = ("N" if my0 >= y1 else "S" if my1 <= y0 else "") + ("E" if mx0 >= x1 else "W" if mx1 <= x0 else "")
        found.append((gap, name, side))
    found.sort()
    words = [f"{name} {side} {gap:.1f}" for gap, name, side in found[:3]]
    if corner is not None:
        distance = math.hypot(max(x0 - corner[0], corner[0] - x1, 0.0), max(y0 - corner[1], corner[1] - y1, 0.0))
        if distance <= NEAR_CORNER:
            words.append(f"notch corner {distance:.1f}")
    return ", ".join(words) if words else "-"


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def colours(usage):
    image = numpy.zeros((*usage.shape, 3))
    stops = [value for value, _ in SCALE]
    for channel in range(3):
        image[..., channel] = numpy.interp(usage, stops, [colour[channel] for _, colour in SCALE])
    image[usage > 1.0] = OVER
    return image.astype(numpy.uint8)


def draw_text(image, x, y, text, colour, size=2):
    x, y = max(x, 0), max(y, 0)
    for character in text:
        rows = GLYPHS.get(character)
        if rows:
            for row, bits in enumerate(rows.split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def draw_box(image, c0, r0, c1, r1, colour, thickness=1):
    height, width, _ = image.shape
    c0, c1 = max(c0, 0), min(c1, width - 1)
    r0, r1 = max(r0, 0), min(r1, height - 1)
    image[r0:r0 + thickness, c0:c1 + 1] = colour
    image[r1 - thickness + 1:r1 + 1, c0:c1 + 1] = colour
    image[r0:r1 + 1, c0:c0 + thickness] = colour
    image[r0:r1 + 1, c1 - thickness + 1:c1 + 1] = colour


def panel(usage, room, title, geometry, hot):
    """One heat map of the die, with macros, notch and the ranked hot tiles."""
    pixels, die_inside, outside, macro_boxes, tile_pixels = geometry
    grid = colours(numpy.nan_to_num(usage))
    grid[~room] = NO_ROOM
    image = numpy.repeat(numpy.repeat(grid[::-1], tile_pixels, axis=0), tile_pixels, axis=1)
    image = image[image.shape[0] - pixels[1]:, :pixels[0]]
    image[~die_inside] = outside
    for c0, r0, c1, r1 in macro_boxes:
        draw_box(image, c0, r0, c1, r1, MACRO_EDGE)
    for rank, (tile_row, tile_column) in enumerate(hot, 1):
        c0 = tile_column * tile_pixels
        r1 = pixels[1] - 1 - tile_row * tile_pixels
        draw_box(image, c0, r1 - tile_pixels + 1, c0 + tile_pixels - 1, r1, HOT_EDGE, 2)
        draw_text(image, c0 + 3, r1 - tile_pixels + 4, str(rank), HOT_EDGE, 1)
    framed = numpy.zeros((pixels[1] + 30, pixels[0] + 20, 3), dtype=numpy.uint8)
    framed[24:24 + pixels[1], 10:10 + pixels[0]] = image
    draw_text(framed, 10, 4, title, TEXT)
    return framed


def legend(width):
    strip = numpy.zeros((60, width, 3), dtype=numpy.uint8)
    bar = numpy.linspace(0.0, 1.1, 440)[None, :].repeat(16, axis=0)
    strip[8:24, 20:460] = colours(bar)
    for value in (0, 25, 50, 75, 100):
        column = 20 + int(round(value / 110 * 439))
        strip[24:30, column] = TEXT
        draw_text(strip, column - 8, 34, f"{value}%", TEXT)
    return strip


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def picture(path, maps, titles, room, design, origin, tile, macro_boxes_um, hot, scale):
    units = design["units"]
    tile_pixels = max(1, int(round(tile["size"] / units * scale)))
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    pixels = (int(round((max(xs) - min(xs)) / units * scale)), int(round((max(ys) - min(ys)) / units * scale)))
    centre_x = origin[0] + (numpy.arange(pixels[0]) + 0.5) / scale * units
    centre_y = origin[1] + (pixels[1] - 1 - numpy.arange(pixels[1]) + 0.5) / scale * units
    die_inside = inside_polygon(design["die"], centre_x, centre_y)
    outside = NOTCH if notch_of(design["die"]) else OUTSIDE
    boxes = []
    for x0, y0, x1, y1 in macro_boxes_um:
        boxes.append((int((x0 - origin[0] / units) * scale), pixels[1] - 1 - int((y1 - origin[1] / units) * scale),
                      int((x1 - origin[0] / units) * scale), pixels[1] - 1 - int((y0 - origin[1] / units) * scale)))
    geometry = (pixels, die_inside, outside, boxes, tile_pixels)
    panels = [panel(usage, valid, title, geometry, hot if number == 0 else [])
              for number, (usage, valid, title) in enumerate(zip(maps, room, titles))]
    height, width, _ = panels[0].shape
    columns = 2
    sheet = numpy.zeros((height * math.ceil(len(panels) / columns), width * columns, 3), dtype=numpy.uint8)
    for number, image in enumerate(panels):
        row, column = divmod(number, columns)
        sheet[row * height:(row + 1) * height, column * width:(column + 1) * width] = image
    write_png(path, numpy.concatenate([sheet, legend(sheet.shape[1])]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--min-room", type=float, default=0.25,
                        help="share of a tile that a layer must route in for the tile to be counted")
    parser.add_argument("--hot", type=int, default=10, help="hottest tiles listed")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--tsv", help="usage of every tile and layer")
    args = parser.parse_args()

    tech = read_tech(args.tech_lef)
    macro_lefs = read_macros(args.lef)
    design, signal, special = read_def(args.def_file, tech, macro_lefs)
    units = design["units"]

    # Grid
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    origin = (min(xs), min(ys))
    tile = {"size": int(round(args.tile * units)), "units": units}
    if tile["size"] <= 0:
        fail("the tile must be larger than zero")
    shape = (math.ceil((max(ys) - min(ys)) / tile["size"]), math.ceil((max(xs) - min(xs)) / tile["size"]))
    names = list(tech)
    present = set(numpy.unique(numpy.frombuffer(signal.layer, dtype=numpy.int32)))
    layers = [name for number, name in enumerate(names) if number in present]

    # Usage against the tracks that each tile offers
    used, length, wrong_way = bin_wires(signal, layers, tech, origin, tile, shape)
    blocked, _, _ = bin_wires(special, layers, tech, origin, tile, shape)
    room = free_share(design, macro_lefs, layers, origin, tile, shape)
    capacity = numpy.array([room[row] * tile["size"] ** 2 / (tech[layer]["pitch"] * units)
                            for row, layer in enumerate(layers)])
    counted = room >= args.min_room
    with numpy.errstate(divide="ignore", invalid="ignore"):
        usage = numpy.where(counted, used / capacity, numpy.nan)
        supply = numpy.where(counted, blocked / capacity, numpy.nan)
    ranked_usage = numpy.where(counted, usage, -1.0)
    peak_layer = ranked_usage.argmax(axis=0)
    any_counted = counted.any(axis=0)
    peak = numpy.where(any_counted, ranked_usage.max(axis=0), numpy.nan)

    # Hot tiles, by their busiest layer
    order = numpy.argsort(numpy.nan_to_num(peak, nan=-1.0), axis=None)[::-1]
    hot = [divmod(int(flat), shape[1]) for flat in order[:args.hot] if any_counted.flat[flat]]
    macro_boxes = []
    for name, master, x, y, orient in design["macros"]:
        box = place_rect((0.0, 0.0, *macro_lefs[master]["size"]), macro_lefs[master]["size"],
                         (x / units, y / units), orient)
        macro_boxes.append((short_name(name), *box))

    picture(args.png, [peak] + list(usage), ["MAX"] + layers, [any_counted] + list(counted),
            design, origin, tile, [box[1:] for box in macro_boxes], hot, args.scale)

    # Summary
    size_um = tile["size"] / units
    corner = notch_of(design["die"])
    corner_um = (corner[0] / units, corner[1] / units) if corner else None
    print(f"route_density: {args.def_file}")
    print(f"  {size_um:g} um tiles, {shape[1]} x {shape[0]}, {design['nets']} nets, {len(signal)} wire segments, "
          f"{len(special)} supply shapes, {len(design['macros'])} macros, {design['patches']} patches not counted")
    print("  usage is the track length of the signal wires over the tracks of the tile's free part,")
    print(f"  inside the die and off blockages and macro obstructions, in tiles at least {args.min_room:.0%} free")
    print()
    print(f"  {'layer':<6}{'dir':<5}{'pitch':>7}{'wire um':>11}{'wrong way':>11}{'tiles':>7}"
          f"{'mean':>8}{'p99':>8}{'max':>8}{'supply':>8}")
    for row, layer in enumerate(layers):
        values = usage[row][counted[row]]
        supply_values = supply[row][counted[row]]
        print(f"  {layer:<6}{'H' if tech[layer]['horizontal'] else 'V':<5}{tech[layer]['pitch']:>7.3f}"
              f"{length[row] / units:>11.0f}{wrong_way[row] / units:>11.0f}{values.size:>7}"
              f"{values.mean():>8.1%}{numpy.percentile(values, 99):>8.1%}{values.max():>8.1%}"
              f"{supply_values.mean():>8.1%}")
    values = peak[any_counted]
    print(f"  {'max':<6}{'':<5}{'':>7}{length.sum() / units:>11.0f}{wrong_way.sum() / units:>11.0f}"
          f"{values.size:>7}{values.mean():>8.1%}{numpy.percentile(values, 99):>8.1%}{values.max():>8.1%}")
    print()
    if corner_um:
        print(f"  notch corner at ({corner_um[0]:.3f}, {corner_um[1]:.3f}) um")
    print(f"  hottest tiles (macros within {NEAR_MACRO:g} um: side of the tile they lie on, gap in um)")
    print(f"  {'rank':<6}{'tile x, y (um)':<20}{'layer':<7}{'usage':>7}{'+supply':>9}{'free':>6}"
          f"{'second':>9}  {'region':<12}near")
    for rank, (row, column) in enumerate(hot, 1):
        number = peak_layer[row, column]
        x0 = origin[0] / units + column * size_um
        y0 = origin[1] / units + row * size_um
        box = (x0, y0, x0 + size_um, y0 + size_um)
        ranked = numpy.argsort(ranked_usage[:, row, column])[::-1]
        second = ranked[1] if len(ranked) > 1 else ranked[0]
        print(f"  {rank:<6}{f'{x0:.0f}-{x0 + size_um:.0f}, {y0:.0f}-{y0 + size_um:.0f}':<20}{layers[number]:<7}"
              f"{usage[number, row, column]:>7.1%}"
              f"{usage[number, row, column] + supply[number, row, column]:>9.1%}{room[number, row, column]:>6.0%}"
              f"{f'{layers[second]} {usage[second, row, column]:.0%}':>9}  "
              f"{region_of(x0 + size_um / 2, y0 + size_um / 2, [(x / units, y / units) for x, y in design['die']], corner_um):<12}"
              f"{neighbours(box, macro_boxes, corner_um)}")
    print(f"  picture: {args.png}")

    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("x_um\ty_um\tlayer\tfree\tused_um\ttracks_um\tusage\tsupply\n")
            for row in range(shape[0]):
                for column in range(shape[1]):
                    for number, layer in enumerate(layers):
                        stream.write(f"{origin[0] / units + column * size_um:.2f}\t{origin[1] / units + row * size_um:.2f}\t"
                                     f"{layer}\t{room[number, row, column]:.3f}\t{used[number, row, column] / units:.2f}\t"
                                     f"{capacity[number, row, column] / units:.2f}\t{usage[number, row, column]:.4f}\t"
                                     f"{supply[number, row, column]:.4f}\n")


if __name__ == "__main__":
    main()
