#!/usr/bin/env python3
# ===========================================================================
# compare_lef.py : hold the LEF's pin edges and order to a release's
# ===========================================================================

import argparse
import sys

from check_floorplan import edge_of

SUPPLIES = ("VDD", "VSS")

# Coordinate along each edge, from its west or south end
ALONG = {"west": 1, "east": 1, "notch wall": 1, "south": 0, "north": 0, "notch floor": 0}


class LefError(Exception):
    pass


# ---------------------------------------------------------------------------
# Frame of a LEF: size, outline shapes and pins
# ---------------------------------------------------------------------------

def shape_of(words):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        return tuple(round(float(word), 4) for word in words)
    except ValueError:
        raise LefError(f"unreadable shape: {' '.join(words)}")


def read_frame(path):
    """Lines of the frame: SIZE, OUTLINE shapes and PIN lines, sorted."""
    frame = []
    pin = None
    layer = None
    in_obs = False
    for number, text in enumerate(open(path), 1):
        words = text.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {number}: unreadable SIZE")
            frame.append(f"SIZE {float(words[1]):.3f} {float(words[3]):.3f}")
        elif keyword == "PIN":
            pin = words[1]
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            frame.append(f"PIN {pin} {keyword} {words[1]}")
        elif keyword in ("RECT", "POLYGON"):
            shape = " ".join(f"{value:.3f}" for value in shape_of(words[1:]))
            if pin is not None:
                frame.append(f"PIN {pin} {layer} {keyword} {shape}")
            elif in_obs and layer == "OVERLAP":
                frame.append(f"OUTLINE {keyword} {shape}")
    if not any(line.startswith("SIZE") for line in frame):
        raise LefError(f"{path} has no SIZE")
    if not any(line.startswith("OUTLINE") for line in frame):
        raise LefError(f"{path} has no OVERLAP outline")
    if not any(line.startswith("PIN") for line in frame):
        raise LefError(f"{path} has no pins")
    return sorted(frame)


def read_saved(path):
    lines = [text.strip() for text in open(path) if text.strip() and not text.startswith("#")]
    if not lines:
        raise LefError(f"{path} holds no frame")
    return lines


# ---------------------------------------------------------------------------
# Outline and pin edges of a frame
# ---------------------------------------------------------------------------

def l_shape(frame, label):
    """Box and notch corner of the L, from its one OVERLAP polygon."""
    outlines = [line.split()[2:] for line in frame if line.startswith("OUTLINE POLYGON")]
    if len(outlines) != 1:
        raise LefError(f"{label}: {len(outlines)} OVERLAP polygons, one L wanted")
    values = [float(value) for value in outlines[0]]
    points = set(zip(values[0::2], values[1::2]))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0 \
            or (xs[1], ys[1]) not in points or (xs[2], ys[2]) in points:
        raise LefError(f"{label}: the outline is not an L with a north-east notch")
    return xs[2], ys[2], xs[1], ys[1]


def pin_places(frame, shape):
    """Direction, layers, edge and place along the edge of every pin."""
    pins = {}
    for line in frame:
        words = line.split()
        if words[0] != "PIN":
            continue
        pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "layers": set(), "boxes": []})
        if words[2] == "DIRECTION":
            pin["direction"] = words[3]
        elif words[2] == "USE":
            pin["use"] = words[3]
        else:
            values = [float(value) for value in words[4:]]
            pin["layers"].add(words[2])
            pin["boxes"].append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
    for name, pin in pins.items():
        edges = sorted({edge_of(box, shape) for box in pin["boxes"]})
        pin["edge"] = " and ".join(edges) if edges else "no shape"
        box = pin["boxes"][0] if pin["boxes"] else (0, 0, 0, 0)
        axis = ALONG.get(pin["edge"], 0)
        pin["along"] = (box[axis] + box[axis + 2]) / 2
    return pins


def order_by_edge(pins):
    edges = {}
    for name, pin in pins.items():
        if name not in SUPPLIES:
            edges.setdefault(pin["edge"], []).append((pin["along"], name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a LEF's pin edges and pin order with a saved frame.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--frame", required=True, help="frame file of the reference release")
    parser.add_argument("--write", action="store_true", help="write the LEF's frame to --frame instead")
    parser.add_argument("--source", default="", help="with --write, the release named in the header")
    args = parser.parse_args()

    try:
        frame = read_frame(args.lef)
        if args.write:
            with open(args.frame, "w") as out:
                out.write("# " + "=" * 75 + "\n")
                out.write(f"# {args.frame.split('/')[-1]} : generated by scripts/compare_lef.py {args.source}\n")
                out.write("# " + "=" * 75 + "\n\n")
                out.write("\n".join(frame) + "\n")
            print(f"compare_lef: {len(frame)} lines of frame written to {args.frame}")
            return 0
        saved = read_saved(args.frame)
        new_shape = l_shape(frame, args.lef)
        old_shape = l_shape(saved, args.frame)
    except (LefError, OSError) as error:
        print(f"LEF COMPARE FAIL: {error}")
        return 1

    results = []

    # Outline: an L of any size, so only its shape is held
    results.append(("outline", True, "L of {:.3f} x {:.3f} um, notch corner ({:.3f}, {:.3f}); ".format(*new_shape)
                    + "reference {:.3f} x {:.3f} um, notch corner ({:.3f}, {:.3f})".format(*old_shape)))

    # Signal pins: names, direction, layers and edge
    new = pin_places(frame, new_shape)
    old = pin_places(saved, old_shape)
    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    changed = []
    for name in sorted(set(old) & set(new)):
        if name in SUPPLIES:
            continue
        for item in ("direction", "use", "layers", "edge"):
            if new[name][item] != old[name][item]:
                changed.append(f"{name} {item} {old[name][item]} -> {new[name][item]}")
    signals = len([name for name in new if name not in SUPPLIES])
    passed = not missing and not extra and not changed
    results.append(("pins", passed, f"{signals} signal pins on their edges and layers" if passed else
                    f"missing {' '.join(missing[:4]) or 'none'}; new {' '.join(extra[:4]) or 'none'}; "
                    f"{len(changed)} changed, such as {'; '.join(changed[:3]) or '-'}"))

    # Order along each edge, over the pins that kept their edge
    new_order = order_by_edge(new)
    old_order = order_by_edge(old)
    moved = []
    counts = []
    for edge, names in sorted(old_order.items()):
        kept = [name for name in names if name in new and new[name]["edge"] == edge]
        now = [name for name in new_order.get(edge, []) if name in kept]
        counts.append(f"{len(names)} {edge}")
        for index, (want, have) in enumerate(zip(kept, now)):
            if want != have:
                moved.append(f"{edge}: {have} where {want} was, pin {index + 1} from the "
                             f"{'south' if ALONG.get(edge) else 'west'} end")
                break
    results.append(("pin order", not moved, "the same order on every edge: " + ", ".join(counts) if not moved
                    else "; ".join(moved[:4])))

    # Supplies
    wrong = [f"{name} {sorted(new[name]['layers']) if name in new else 'missing'}" for name in SUPPLIES
             if name in old and (name not in new or new[name]["layers"] != old[name]["layers"]
                                 or new[name]["use"] != old[name]["use"])]
    results.append(("supplies", not wrong, f"{' and '.join(SUPPLIES)} on the layers of the reference" if not wrong
                    else "differ: " + "; ".join(wrong)))

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:9s} {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    if failed:
        print(f"LEF COMPARE FAIL: {failed} of {len(results)} items differ from {args.frame}")
        return 1
    print(f"LEF COMPARE PASS: pin edges and order equal to {args.frame}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
