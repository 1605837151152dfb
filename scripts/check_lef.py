#!/usr/bin/env python3
# ===========================================================================
# check_lef.py : hold the block's LEF abstract to the frozen floorplan
# ===========================================================================

import argparse
import re
import sys

from check_floorplan import PIN_EDGES, frozen_outline, SNAP, edge_of, overlap

SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
MIN_OBS_COVER = 0.99


class LefError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------

def numbers(words, count=None):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        values = [float(word) for word in words]
    except ValueError:
        raise LefError(f"not a number in {' '.join(words)}")
    if count is not None and len(values) != count:
        raise LefError(f"{count} numbers wanted, not {' '.join(words)}")
    return values


def read_lef(path):
    """Size, pins and obstructions of the one macro of a LEF."""
    text = re.sub(r"#.*", "", open(path).read())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def statement():
        nonlocal position
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise LefError("file ends inside a statement")
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(closing):
        """Layer and geometry statements up to the END of a PORT or OBS."""
        nonlocal position
        found = []
        layer = None
        while True:
            if position >= len(tokens):
                raise LefError(f"file ends inside {closing}")
            if tokens[position] == "END":
                position += 1
                return found
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x0, y0, x1, y1 = numbers(words[1:], 4)
                found.append((layer, "RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif words[0] == "POLYGON":
                values = numbers(words[1:])
                if len(values) < 6 or len(values) % 2:
                    raise LefError(f"polygon on {layer} with {len(values)} numbers")
                found.append((layer, "POLYGON", list(zip(values[0::2], values[1::2]))))
            elif words[0] in ("PATH", "VIA"):
                raise LefError(f"{words[0]} shapes are not read")
            if layer is None:
                raise LefError(f"shape before any LAYER in {closing}")

    macros = []
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            break
        if word != "MACRO":
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                closing = tokens.index("END", position)
                position = closing + 2
            else:
                statement()
            continue
        macro = {"name": tokens[position + 1], "class": None, "origin": (0.0, 0.0), "size": None,
                 "pins": {}, "obs": []}
        position += 2
        while True:
            if position >= len(tokens):
                raise LefError(f"file ends inside MACRO {macro['name']}")
            word = tokens[position]
            if word == "END":
                if tokens[position + 1:position + 2] != [macro["name"]]:
                    raise LefError(f"MACRO {macro['name']} ends as {tokens[position + 1:position + 2]}")
                position += 2
                break
            if word == "PIN":
                name = tokens[position + 1]
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                position += 2
                while tokens[position:position + 1] != ["END"]:
                    if position >= len(tokens):
                        raise LefError(f"file ends inside PIN {name}")
                    if tokens[position] == "PORT":
                        position += 1
                        pin["shapes"] += shapes(f"PIN {name}")
                        continue
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                if tokens[position + 1:position + 2] != [name]:
                    raise LefError(f"PIN {name} ends as {tokens[position + 1:position + 2]}")
                position += 2
                macro["pins"][name] = pin
            elif word == "OBS":
                position += 1
                macro["obs"] += shapes("OBS")
            else:
                words = statement()
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "ORIGIN":
                    macro["origin"] = tuple(numbers(words[1:], 2))
                elif words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise LefError(f"SIZE reads {' '.join(words)}")
                    macro["size"] = tuple(numbers([words[1], words[3]], 2))
        macros.append(macro)
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one wanted")
    if macros[0]["size"] is None:
        raise LefError("no SIZE")
    return macros[0]


def def_pins(path):
    """Direction of every pin in the PINS section of a DEF, read line by line."""
    pins = {}
    inside = False
    parts = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                return pins
            parts.append(line)
            if line.rstrip().endswith(";"):
                statement = " ".join(parts)
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                pins[statement.split()[1]] = direction.group(1) if direction else None
                parts = []
    raise LefError(f"no PINS section in {path}")


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def bounds(kind, geometry):
    if kind == "RECT":
        return geometry
    xs = [x for x, _ in geometry]
    ys = [y for _, y in geometry]
    return (min(xs), min(ys), max(xs), max(ys))


def corners(points):
    """Vertices of a polygon, without those on straight edges, in a fixed order."""
    kept = []
    for i, (x, y) in enumerate(points):
        (px, py), (nx, ny) = points[i - 1], points[(i + 1) % len(points)]
        if not ((abs(px - x) < SNAP and abs(nx - x) < SNAP) or (abs(py - y) < SNAP and abs(ny - y) < SNAP)):
            kept.append((round(x, 3), round(y, 3)))
    if not kept:
        return kept
    start = kept.index(min(kept))
    forward = kept[start:] + kept[:start]
    return min(forward, forward[:1] + forward[:0:-1])


def area(kind, geometry):
    if kind == "RECT":
        return (geometry[2] - geometry[0]) * (geometry[3] - geometry[1])
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(geometry, geometry[1:] + geometry[:1]))) / 2


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", default="build/flow/9_eco.def")
    parser.add_argument("--outline", type=float, nargs=4,
                        metavar=("WIDTH", "HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT"),
                        help="frozen outline in um, by default that of the layout settings")
    args = parser.parse_args()
    if args.outline is None:
        args.outline = frozen_outline()

    results = []

    def report(name, passed, detail):
        results.append((name, passed, detail))

    def finish():
        width_name = max(len(name) for name, _, _ in results)
        for name, passed, detail in results:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width_name}}  {detail}")
        failed = [name for name, passed, _ in results if not passed]
        if failed:
            print(f"check_lef: {len(failed)} of {len(results)} checks failed")
            sys.exit(1)
        print(f"check_lef: all {len(results)} checks passed")

    # LEF
    try:
        macro = read_lef(args.lef)
    except (OSError, LefError, IndexError, ValueError) as error:
        report("LEF read", False, f"{args.lef}: {error}")
        finish()
    pins = macro["pins"]
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    report("LEF read", macro["class"] == "BLOCK",
           f"MACRO {macro['name']} CLASS {macro['class']}, {len(pins)} pins, {len(macro['obs'])} obstruction shapes")

    # Size
    width, height, notch_w, notch_h = args.outline
    notch_x, notch_y = width - notch_w, height - notch_h
    good = all(abs(a - b) <= SNAP for a, b in zip(macro["size"] + macro["origin"], (width, height, 0, 0)))
    report("size", good, "SIZE {:.3f} BY {:.3f}, ORIGIN {:.3f} {:.3f}".format(*macro["size"], *macro["origin"])
           + ("" if good else f", frozen box {width:.3f} x {height:.3f} at the origin"))

    # Outline shape
    frozen = corners([(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)])
    outline = [(kind, geometry) for layer, kind, geometry in macro["obs"] if layer == "OVERLAP"]
    notch = (notch_x, notch_y, width, height)
    box = (0.0, 0.0, width, height)
    if [kind for kind, _ in outline] == ["POLYGON"]:
        good = corners(outline[0][1]) == frozen
    else:
        rects = [geometry for kind, geometry in outline if kind == "RECT"]
        inside = all(not overlap(rect, notch) and rect[0] >= -SNAP and rect[1] >= -SNAP
                     and rect[2] <= width + SNAP and rect[3] <= height + SNAP for rect in rects)
        apart = not any(overlap(a, b) for i, a in enumerate(rects) for b in rects[i + 1:])
        total = sum(area("RECT", rect) for rect in rects)
        good = len(rects) == len(outline) > 0 and inside and apart and abs(total - width * height + notch_w * notch_h) < SNAP
    shown = ", ".join(f"{kind} " + " ".join(f"{value:.3f}" for value in
                      (geometry if kind == "RECT" else [v for point in geometry for v in point])) for kind, geometry in outline)
    report("outline shape", good, f"OVERLAP is the frozen L, notch corner ({notch_x:.3f}, {notch_y:.3f})" if good
           else f"OVERLAP {shown or 'missing'}, not the L with the notch corner ({notch_x:.3f}, {notch_y:.3f})")

    # Notch and box
    in_notch = []
    outside = []
    shapes = [(f"OBS {layer}", kind, geometry) for layer, kind, geometry in macro["obs"] if layer != "OVERLAP"]
    shapes += [(f"pin {name} {layer}", kind, geometry) for name, pin in pins.items() for layer, kind, geometry in pin["shapes"]]
    for label, kind, geometry in shapes:
        extent = bounds(kind, geometry)
        label += " at " + " ".join(f"{value:.3f}" for value in extent)
        if overlap(extent, notch):
            in_notch.append(label)
        if extent[0] < -SNAP or extent[1] < -SNAP or extent[2] > width + SNAP or extent[3] > height + SNAP:
            outside.append(label)
    report("notch clear", not in_notch, "no obstruction or pin shape in the notch" if not in_notch
           else f"{len(in_notch)} in the notch, such as {'; '.join(in_notch[:4])}")
    report("inside the box", not outside, f"{len(shapes)} shapes" if not outside
           else f"{len(outside)} outside, such as {'; '.join(outside[:4])}")

    # Obstructions
    l_area = width * height - notch_w * notch_h
    missing = []
    for layer in SIGNAL_LAYERS:
        cover = sum(area(kind, geometry) for obs_layer, kind, geometry in macro["obs"] if obs_layer == layer)
        if cover < MIN_OBS_COVER * l_area:
            missing.append(f"{layer} {100 * cover / l_area:.1f}%")
    others = sorted({layer for layer, _, _ in macro["obs"]} - set(SIGNAL_LAYERS) - {"OVERLAP"})
    report("obstructions", not missing and not others,
           f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} cover the L" if not missing and not others
           else "; ".join(filter(None, [missing and "short: " + ", ".join(missing),
                                        others and "other layers: " + " ".join(others)])))

    # Pin edges
    shape = (width, height, notch_x, notch_y)
    wrong = []
    for name, pin in pins.items():
        if name in supplies:
            continue
        wanted = next((want for pattern, want in PIN_EDGES if re.search(pattern, name)), None)
        edges = sorted({edge_of(bounds(kind, geometry), shape) for _, kind, geometry in pin["shapes"]})
        if wanted is None or edges != [wanted]:
            wrong.append(f"{name} on {' and '.join(edges) or 'no shape'}, not {wanted}")
    report("pin edges", not wrong, f"{len(pins) - len(supplies)} signal pins on their edges" if not wrong
           else f"{len(wrong)} wrong, such as {'; '.join(wrong[:4])}")

    # Pin layers
    misplaced = []
    for name, pin in pins.items():
        allowed = SUPPLY_LAYERS if name in supplies else SIGNAL_LAYERS
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        if not layers or any(layer not in allowed for layer in layers):
            misplaced.append(f"{name} on {' '.join(layers) or 'no layer'}")
    uses = sorted({pins[name]["use"] for name in supplies})
    good = not misplaced and uses == ["GROUND", "POWER"]
    report("pin layers", good, f"signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, "
           f"supply pins {' '.join(sorted(supplies)) or 'none'} on {' '.join(SUPPLY_LAYERS)}"
           + ("" if good else f"; {len(misplaced)} wrong, such as {'; '.join(misplaced[:4])}; supply uses {uses}"))

    # Pins of the DEF
    try:
        planned = def_pins(args.def_file)
    except (OSError, LefError) as error:
        report("DEF pins", False, str(error))
    else:
        absent = sorted(set(planned) - set(pins))
        extra = sorted(set(pins) - set(planned))
        turned = sorted(name for name in set(planned) & set(pins) if planned[name] != pins[name]["direction"])
        good = not absent and not extra and not turned
        report("DEF pins", good, f"all {len(planned)} pins of {args.def_file}" if good
               else f"missing {' '.join(absent[:4]) or 'none'}; extra {' '.join(extra[:4]) or 'none'}; "
                    f"direction differs {' '.join(turned[:4]) or 'none'}")

    finish()


if __name__ == "__main__":
    main()
