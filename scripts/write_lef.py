#!/usr/bin/env python3
# ===========================================================================
# write_lef.py : LEF abstract of the block from its routed DEF
# ===========================================================================

import argparse
import os
import re
import sys

from check_floorplan import edge_of, l_shape

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
WIRING = {"ROUTED", "FIXED", "COVER", "NEW"}


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------

def read_tech(path):
    """Routing layers in order, each with its largest spacing, and the layer types."""
    text = re.sub(r'"[^"]*"', "", open(path).read())
    text = re.sub(r"#.*", "", text)
    routing = {}
    types = {}
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        kind = re.search(r"\bTYPE (\w+)", body)
        types[name] = kind.group(1) if kind else ""
        if types[name] != "ROUTING":
            continue
        spacings = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in table.group(1).split("WIDTH")[1:]:
                spacings.extend(float(value) for value in row.split()[1:])
        routing[name] = max(spacings, default=0.0)
    return routing, types


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def def_statements(path, wanted):
    """Top-level statements and those of the wanted sections, line by line.

    The other sections are skipped unread, since COMPONENTS and NETS hold
    most of a routed DEF.
    """
    section = None
    parts = []
    with open(path) as stream:
        for line in stream:
            if section is not None:
                if line.startswith("END " + section):
                    section = None
                elif section in wanted:
                    parts.append(line.strip())
                    if line.rstrip().endswith(";"):
                        yield section, " ".join(parts)
                        parts = []
                continue
            words = line.split()
            if not parts and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section = words[0]
                continue
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                yield None, " ".join(parts)
                parts = []


def pin_shapes(statement, name, units, origin):
    """Layer and box, in the outline's frame, of every port shape of a pin."""
    if re.search(r"\+ (POLYGON|VIA)\b", statement):
        sys.exit(f"write_lef: pin {name} has polygon or via shapes, which are not read")
    shapes = []
    for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if place is None:
            sys.exit(f"write_lef: pin {name} is not placed")
        x, y = int(place.group(1)) - origin[0], int(place.group(2)) - origin[1]
        turn = ORIENTATIONS[place.group(3)]
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                                           r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in corners)
            (a0, b0), (a1, b1) = turn(x0, y0), turn(x1, y1)
            shapes.append((layer, (x + min(a0, a1), y + min(b0, b1), x + max(a0, a1), y + max(b0, b1))))
    return shapes


def wire_shapes(statement, layers, origin):
    """Boxes of the wires of a special net on the given layers, vias left out."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT" and index + 1 < len(tokens) and tokens[index + 1] in layers:
            values = [int(token) for token in tokens[index + 2:index + 10] if token not in "()"]
            shapes.append((tokens[index + 1], (min(values[0], values[2]) - origin[0], min(values[1], values[3]) - origin[1],
                                               max(values[0], values[2]) - origin[0], max(values[1], values[3]) - origin[1])))
            index += 10
            continue
        if tokens[index] not in WIRING or index + 2 >= len(tokens) or not tokens[index + 2].isdigit():
            index += 1
            continue
        layer, width = tokens[index + 1], int(tokens[index + 2])
        index += 3
        points = []
        via = False
        while index < len(tokens) and tokens[index] not in WIRING and tokens[index] != ";":
            if tokens[index] == "+":
                if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                index += 3
            elif tokens[index] == "RECT":
                close = tokens.index(")", index)
                offsets = [int(value) for value in tokens[index + 2:close]]
                if layer in layers and points:
                    x, y = points[-1][:2]
                    shapes.append((layer, (x + min(offsets[0], offsets[2]) - origin[0], y + min(offsets[1], offsets[3]) - origin[1],
                                           x + max(offsets[0], offsets[2]) - origin[0], y + max(offsets[1], offsets[3]) - origin[1])))
                index = close + 1
            elif tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if not via:
                    points.append((x, y, extension))
                index = close + 1
            else:
                # A via changes the layer, and the path beyond it is not followed.
                via = True
                index += 1
        if layer not in layers or width == 0:
            continue
        half = width / 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                sys.exit(f"write_lef: diagonal wire on {layer} at ({x0} {y0})")
            if y0 == y1:
                (x0, e0), (x1, e1) = sorted([(x0, e0), (x1, e1)])
                box = (x0 - e0, y0 - half, x1 + e1, y0 + half)
            else:
                (y0, e0), (y1, e1) = sorted([(y0, e0), (y1, e1)])
                box = (x0 - half, y0 - e0, x0 + half, y1 + e1)
            shapes.append((layer, (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])))
    return shapes


def read_def(path, supply_layers):
    design = None
    units = None
    die = None
    origin = (0, 0)
    pins = []
    supplies = {}
    for section, statement in def_statements(path, {"PINS", "SPECIALNETS"}):
        if section is None:
            if statement.startswith("DESIGN "):
                design = statement.split()[1]
            elif statement.startswith("UNITS DISTANCE MICRONS"):
                units = int(statement.split()[3])
            elif statement.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                origin = (min(x for x, _ in points), min(y for _, y in points))
                die = [(x - origin[0], y - origin[1]) for x, y in points]
        elif section == "PINS":
            name = statement.split()[1]
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            pins.append({"name": name, "net": re.search(r"\+ NET (\S+)", statement).group(1),
                         "direction": direction.group(1) if direction else "INOUT",
                         "use": use.group(1) if use else "SIGNAL",
                         "shapes": pin_shapes(statement, name, units, origin)})
        elif section == "SPECIALNETS":
            supplies.setdefault(statement.split()[1], []).extend(wire_shapes(statement, supply_layers, origin))
    if design is None or units is None or die is None:
        sys.exit(f"write_lef: no DESIGN, UNITS or DIEAREA in {path}")
    return design, units, die, pins, supplies


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def cover(region, holes):
    """Rectangles that cover a union of boxes less the holes, in horizontal bands."""
    edges = sorted({y for box in region + holes for y in (box[1], box[3])})
    open_boxes = {}
    boxes = []
    for y0, y1 in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in region if box[1] <= y0 and box[3] >= y1)
        for hole in sorted(holes):
            if hole[1] <= y0 and hole[3] >= y1:
                spans = [piece for x0, x1 in spans
                         for piece in ((x0, min(x1, hole[0])), (max(x0, hole[2]), x1)) if piece[0] < piece[1]]
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        following = {}
        for span in merged:
            following[span] = open_boxes.pop(span, y0)
        boxes.extend((x0, start, x1, y0) for (x0, x1), start in open_boxes.items())
        open_boxes = following
    boxes.extend((x0, start, x1, edges[-1]) for (x0, x1), start in open_boxes.items())
    return sorted(boxes, key=lambda box: (box[1], box[0], box[3], box[2]))


def cover_fewest(region, holes):
    """The cover in bands or in columns, whichever has fewer rectangles."""
    flip = lambda boxes: [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
    bands = cover(region, holes)
    columns = sorted(flip(cover(flip(region), flip(holes))), key=lambda box: (box[1], box[0], box[3], box[2]))
    return columns if len(columns) < len(bands) else bands


def pin_window(box, outline, clearance, units):
    """A pin's box grown by the clearance and opened out to its edge of the L."""
    width, height, notch_x, notch_y = outline
    x0, y0, x1, y1 = box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance
    edge = edge_of(tuple(value / units for value in box), tuple(value / units for value in outline))
    if edge == "west":
        x0 = 0
    elif edge == "south":
        y0 = 0
    elif edge == "east":
        x1 = width
    elif edge == "north":
        y1 = height
    elif edge == "notch floor":
        y1 = notch_y
    elif edge == "notch wall":
        x1 = notch_x
    return edge, (x0, y0, x1, y1)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-signal-layer", default="M7",
                        help="highest obstructed layer; the supply straps are taken from the layers above it")
    args = parser.parse_args()

    spacing, types = read_tech(args.tech_lef)
    layers = list(spacing)
    if args.top_signal_layer not in layers:
        sys.exit(f"write_lef: {args.top_signal_layer} is no routing layer of {args.tech_lef}")
    signal_layers = layers[:layers.index(args.top_signal_layer) + 1]
    supply_layers = layers[len(signal_layers):]
    design, units, die, pins, supplies = read_def(args.def_file, set(supply_layers))
    scale = lambda value: f"{value / units:.3f}"

    # Outline
    shape = l_shape(die)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    if shape is not None:
        notch_x, notch_y = shape[2], shape[3]
        region = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
        polygon = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    elif len(die) == 4:
        notch_x, notch_y = width, height
        region = [(0, 0, width, height)]
        polygon = [(0, 0), (width, 0), (width, height), (0, height)]
    else:
        sys.exit("write_lef: the die is neither a rectangle nor an L with a north-east notch")
    outline = (width, height, notch_x, notch_y)
    if "OVERLAP" not in types:
        print("write_lef: note: the technology LEF defines no OVERLAP layer, "
              "so readers of this LEF with it drop the outline shape", file=sys.stderr)

    # Pin openings in the obstructions
    # Each pin's own layer is opened around it, clear by the layer's
    # wide-metal spacing, out to its edge of the L, so that a wire can reach
    # it from outside. The notch pins stand back from the notch, and their
    # openings take that strip too.
    windows = {layer: [] for layer in signal_layers}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            sys.exit(f"write_lef: pin {pin['name']} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in windows:
                sys.exit(f"write_lef: signal pin {pin['name']} is on {layer}, above {args.top_signal_layer}")
            clearance = round(spacing[layer] * units)
            edge, window = pin_window(box, outline, clearance, units)
            if edge == "inside":
                print(f"write_lef: warning: pin {pin['name']} is not on the outline", file=sys.stderr)
            windows[layer].append(window)

    # Header
    # No SYMMETRY, so the block is placed only as drawn: its notch holds the
    # block coder and its pin edges face fixed neighbours. A mirror would
    # also swap the order of the VDD and VSS straps.
    lines = [
        "# " + "=" * 75,
        f"# {design}.lef : generated by scripts/write_lef.py from the routed DEF",
        "# " + "=" * 75,
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {design} 0.000 0.000 ;",
        "  ORIGIN 0.000 0.000 ;",
        f"  SIZE {scale(width)} BY {scale(height)} ;",
    ]

    # Pins
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        if pin["use"] in ("POWER", "GROUND"):
            shapes = sorted(set(supplies.get(pin["net"], [])), key=lambda shape: (supply_layers.index(shape[0]), shape[1]))
            if not shapes:
                sys.exit(f"write_lef: no straps of {pin['net']} on {' '.join(supply_layers)}")
        else:
            shapes = pin["shapes"]
        current = None
        for layer, box in shapes:
            if layer != current:
                lines.append(f"      LAYER {layer} ;")
                current = layer
            lines.append("        RECT " + " ".join(scale(value) for value in box) + " ;")
        lines += ["    END", f"  END {pin['name']}"]

    # Obstructions
    lines += ["  OBS", "    LAYER OVERLAP ;",
              "      POLYGON " + " ".join(f"{scale(x)} {scale(y)}" for x, y in polygon) + " ;"]
    for layer in signal_layers:
        lines.append(f"    LAYER {layer} ;")
        for box in cover_fewest(region, windows[layer]):
            lines.append("      RECT " + " ".join(scale(value) for value in box) + " ;")
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    signal = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"write_lef: {design} {scale(width)} x {scale(height)} um, {signal} signal pins, "
          f"{len(pins) - signal} supply pins, written to {args.out}")


if __name__ == "__main__":
    main()
