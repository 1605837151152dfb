#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : hold a placed DEF to the floorplan and scan targets
# ===========================================================================

import argparse
import csv
import re
import sys
import tomllib

# DEF orientations of an upright macro: R0, R180, MY and MX
UPRIGHT = {"N", "S", "FN", "FS"}

# Pin groups and the edge of the L that each must lie on
PIN_EDGES = [
    (r"^in_", "west"),
    (r"^l1_", "notch floor"),
    (r"^lx_", "notch wall"),
    (r"^(cbs_|clk$|rst_n$|scan_)", "south"),
]

# Outline frozen at RTL freeze, from the layout settings: box width and
# height, notch width and height
OUTLINE_SETTINGS = ("DIE_WIDTH", "DIE_HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT")


def open_items(path, stage):
    """Keys of the open items of one stage of this check."""
    prefix = f"floorplan-{stage}-"
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#") and words[0].startswith(prefix):
            keys.add(words[0])
    return keys


def frozen_outline(config="flow/config.mk"):
    """The frozen outline as the layout settings give it."""
    values = {}
    for line in open(config):
        found = re.match(r"^export\s+(\w+)\s*=\s*([0-9.]+)\s*$", line)
        if found and found.group(1) in OUTLINE_SETTINGS:
            values[found.group(1)] = float(found.group(2))
    missing = [name for name in OUTLINE_SETTINGS if name not in values]
    if missing:
        sys.exit(f"FAIL  frozen outline: {config} does not set {' '.join(missing)}")
    return tuple(values[name] for name in OUTLINE_SETTINGS)

MIN_PIN_CLEARANCE = 2.0   # um of free room in front of a macro's pin edge

# Macros by kind, from the memory requirements of the specification
MACRO_COUNTS = {
    "fakeram_256x128": 8,
    "fakeram_256x64":  6,
    "fakeram7_256x32": 1,
}
NOTCH_PIN_GAP = 0.15      # um that a pin may stand back from the notch
SNAP = 0.005              # um


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pin_x = []
            for pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" in pin_body[1] or "DIRECTION INPUT" in pin_body[1] or "DIRECTION OUTPUT" in pin_body[1]:
                    for rect in re.findall(r"RECT ([\d.\- ]+);", pin_body[1]):
                        x0, _, x1, _ = (float(value) for value in rect.split())
                        pin_x.append((x0 + x1) / 2)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "pin_x": pin_x}
    return masters


def sections(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()] if found else []


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]

    components = {}
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in sections(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if layer is None or place is None:
            pins[name] = None
            continue
        x, y = float(place.group(2)) / units, float(place.group(3)) / units
        x0, y0, x1, y1 = (float(layer.group(i)) / units for i in range(2, 6))
        if place.group(4) in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        pins[name] = {"layer": layer.group(1), "box": (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))}

    nets = {}
    wired_layers = {}
    for statement in sections(text, "NETS"):
        head, _, tail = statement.partition("+")
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wired_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", tail))

    blockages = []
    for statement in sections(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"- LAYER (\S+)", statement)
        kind = "layer" if layer else ("soft" if "+ SOFT" in statement else "placement")
        blockages.append({"kind": kind, "layer": layer.group(1) if layer else None,
                          "box": tuple(float(value) / units for value in rect.groups())})
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "wired_layers": wired_layers, "blockages": blockages}


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def l_shape(die):
    """Box and notch of an L whose notch is cut from the north-east corner."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (notch_x, notch_y) not in die or (xs[2], ys[2]) in die:
        return None
    return width, height, notch_x, notch_y


def inside_l(box, shape, margin=0.0):
    width, height, notch_x, notch_y = shape
    x0, y0, x1, y1 = box
    if x0 < margin - SNAP or y0 < margin - SNAP or x1 > width - margin + SNAP or y1 > height - margin + SNAP:
        return False
    return not (x1 > notch_x - margin + SNAP and y1 > notch_y - margin + SNAP)


def overlap(a, b):
    return a[0] < b[2] - SNAP and b[0] < a[2] - SNAP and a[1] < b[3] - SNAP and b[1] < a[3] - SNAP


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge_east(component, master):
    """True where the macro's signal pins face east once placed."""
    west_in_lef = sum(master["pin_x"]) / len(master["pin_x"]) < master["width"] / 2
    mirrored = component["orient"] in ("S", "FN")
    return west_in_lef == mirrored


def edge_of(box, shape):
    width, height, notch_x, notch_y = shape
    x0, y0, x1, y1 = box
    if abs(x0) < SNAP:
        return "west"
    if abs(y0) < SNAP:
        return "south"
    if abs(x1 - width) < SNAP:
        return "east"
    if abs(y1 - height) < SNAP:
        return "north"
    if -SNAP < notch_y - y1 < NOTCH_PIN_GAP and x0 >= notch_x - SNAP:
        return "notch floor"
    if -SNAP < notch_x - x1 < NOTCH_PIN_GAP and y0 >= notch_y - SNAP:
        return "notch wall"
    return "inside"


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    parser.add_argument("--sites", help="scripted sites of the sliced registers (CSV)")
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=4.0)
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("WIDTH_PCT", "HEIGHT_PCT"))
    parser.add_argument("--pending", help="open items (signoff/pending); a listed miss is OPEN")
    parser.add_argument("--stage", default="placed", choices=("placed", "routed"),
                        help="layout stage, which names the open items")
    parser.add_argument("--outline", type=float, nargs=4,
                        metavar=("WIDTH", "HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT"),
                        help="frozen outline in um, by default that of the layout settings")
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-routing-layer", required=True, help="the flow's signal layer setting")
    parser.add_argument("--slvt-max-pct", type=float, default=25.0)
    args = parser.parse_args()
    if args.outline is None:
        args.outline = frozen_outline()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    limits = tomllib.load(open(args.limits, "rb"))
    results = []

    def report(name, passed, detail):
        results.append((name, passed, detail))

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: masters missing from the LEF files: {' '.join(unknown[:5])}")
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {name: c for name, c in components.items() if name not in macros}

    # Outline
    shape = l_shape(design["die"])
    is_l = shape is not None
    if not is_l:
        report("outline", False, f"die is not an L with a north-east notch: {design['die']}")
        shape = (max(x for x, _ in design["die"]), max(y for _, y in design["die"]), 0, 0)
    else:
        width, height, notch_x, notch_y = shape
        ratio = width / height
        notch_w = 100 * (width - notch_x) / width
        notch_h = 100 * (height - notch_y) / height
        good = abs(ratio - 2) < 0.01 and abs(notch_w - args.notch[0]) < 0.5 and abs(notch_h - args.notch[1]) < 0.5
        report("outline", good, f"{width:.2f} x {height:.2f} um (ratio {ratio:.3f}), "
                                f"notch {notch_w:.1f}% x {notch_h:.1f}%")
    width, height, notch_x, notch_y = shape

    # The frozen outline
    outline = (width, height, width - notch_x, height - notch_y)
    good = is_l and all(abs(a - b) <= SNAP for a, b in zip(outline, args.outline))
    report("frozen outline", good, "box {:.3f} x {:.3f} um, notch {:.3f} x {:.3f} um".format(*outline)
           + ("" if good else ", frozen at {:.3f} x {:.3f} um, notch {:.3f} x {:.3f} um".format(*args.outline)))

    # Utilization over the L's core
    margin = args.core_margin
    core = (width - 2 * margin) * (notch_y - 2 * margin) + (notch_x - 2 * margin) * (height - notch_y)
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values()
                    if not c["master"].startswith(("FILLER", "DECAP")))
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / core
    report("utilization", abs(utilization - args.utilization) <= args.utilization_tolerance,
           f"{utilization:.1f}% of the L's core ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
           f"{core:.0f} um2), target {args.utilization:.0f} +- {args.utilization_tolerance:.0f}")

    # Macro count and kinds
    counts = {}
    for c in macros.values():
        counts[c["master"]] = counts.get(c["master"], 0) + 1
    wrong_kinds = [f"{counts.get(master, 0)} {master} (want {want})" for master, want in MACRO_COUNTS.items()
                   if counts.get(master, 0) != want]
    wrong_kinds += [f"{count} {master} (want 0)" for master, count in sorted(counts.items())
                    if master not in MACRO_COUNTS]
    report("macro count", not wrong_kinds,
           f"{len(macros)} macros: " + ", ".join(f"{want} {master}" for master, want in MACRO_COUNTS.items())
           if not wrong_kinds else f"{len(macros)} macros: " + ", ".join(wrong_kinds))

    # Macros: placed, upright, inside the L, apart, pins facing room
    boxes = {}
    for name, c in macros.items():
        if c["status"] not in ("FIXED", "PLACED") or c["orient"] is None:
            report(f"macro {name}", False, "not placed")
            continue
        boxes[name] = placed_box(c, masters[c["master"]])
    turned = [f"{name} ({c['orient']})" for name, c in macros.items() if c["orient"] not in UPRIGHT]
    report("macro orientation", not turned, "every macro R0, R180, MX or MY" if not turned
           else "turned: " + ", ".join(turned))
    outside = [name for name, box in boxes.items() if not inside_l(box, shape, margin)]
    report("macros inside the L", not outside, f"{len(boxes)} macros" if not outside else ", ".join(outside))
    names = sorted(boxes)
    clashes = [f"{a} / {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report("macro overlap", not clashes, "none" if not clashes else ", ".join(clashes))
    blocked = []
    for name, box in boxes.items():
        master = masters[macros[name]["master"]]
        if not master["pin_x"]:
            continue
        east = pin_edge_east(macros[name], master)
        front = (box[2], box[1], box[2] + MIN_PIN_CLEARANCE, box[3]) if east else \
                (box[0] - MIN_PIN_CLEARANCE, box[1], box[0], box[3])
        against = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        if against or not inside_l(front, shape, 0.0):
            blocked.append(f"{name} faces {'east' if east else 'west'} into {', '.join(against) or 'the outline'}")
    report("macro pins face logic", not blocked, f"{MIN_PIN_CLEARANCE} um free before every pin edge"
           if not blocked else "; ".join(blocked))

    # Keep-outs: halos, notch
    halo = args.halo
    intruders = 0
    example = ""
    for name, c in cells.items():
        if c["x"] is None:
            continue
        box = placed_box(c, masters[c["master"]])
        if not inside_l(box, shape, 0.0):
            intruders += 1
            example = example or f"{name} outside the L"
            continue
        for macro, macro_box in boxes.items():
            keep_out = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, keep_out):
                intruders += 1
                example = example or f"{name} in the keep-out of {macro}"
                break
    report("keep-outs", intruders == 0, f"no cell within {halo} um of a macro or in the notch"
           if intruders == 0 else f"{intruders} cells, such as {example}")
    notch = (notch_x, notch_y, width, height)
    placement_blocked = any(b["kind"] == "placement" and b["box"][0] <= notch_x + SNAP and b["box"][1] <= notch_y + SNAP
                            and b["box"][2] >= width - SNAP and b["box"][3] >= height - SNAP for b in design["blockages"])
    routing_layers = [f"M{i}" for i in range(1, 10)]
    covered = {b["layer"] for b in design["blockages"] if b["kind"] == "layer"
               and b["box"][0] <= notch_x + 0.25 and b["box"][1] <= notch_y + 0.25
               and b["box"][2] >= width - SNAP and b["box"][3] >= height - SNAP}
    missing = [layer for layer in routing_layers if layer not in covered]
    report("notch blockages", placement_blocked and not missing,
           "placement and M1 to M9" if placement_blocked and not missing
           else f"placement {'yes' if placement_blocked else 'no'}, layers missing {' '.join(missing)}")

    # Pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or name.startswith(("VDD", "VSS")):
            continue
        if pin is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(pin["box"], shape)
        wanted = next((want for pattern, want in PIN_EDGES if re.search(pattern, name)), None)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}, not {wanted}")
    report("pin sides", not wrong, f"{len(design['pins'])} pins on their edges" if not wrong
           else f"{len(wrong)} wrong, such as {'; '.join(wrong[:4])}")

    # Scan chains, traced through the nets and any repeaters on them
    si_loads = {}
    repeaters = {}
    drives = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components[inst]["master"] if inst in components else ""
            if pin == "SI":
                si_loads.setdefault(net, []).append(inst)
            elif pin in ("QN", "Y"):
                drives[inst] = net
            elif re.match(r"(CK)?(BUF|INV)|HB", master):
                repeaters.setdefault(net, []).append(inst)
    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets.setdefault(pin, set()).add(net)

    def reach(net):
        """Nets that a net reaches through repeaters, itself included."""
        found, queue = [], [net]
        while queue:
            current = queue.pop()
            if current in found:
                continue
            found.append(current)
            queue.extend(drives[inst] for inst in repeaters.get(current, []) if inst in drives)
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    chained = set()
    problems = []
    lengths = []
    for k in range(args.chains):
        ends = port_nets.get(f"scan_out[{k}]", set())
        nets = reach(next(iter(port_nets.get(f"scan_in[{k}]", {None}))))
        length = 0
        last = None
        reached = False
        while length <= len(scan_flops):
            if any(net in ends for net in nets):
                reached = True
            step = [inst for net in nets for inst in si_loads.get(net, []) if inst not in chained]
            if not step:
                break
            if len(step) != 1:
                problems.append(f"chain {k} forks after {length} flops")
                break
            last = step[0]
            chained.add(last)
            length += 1
            reached = False
            nets = reach(drives.get(last))
        if not reached:
            problems.append(f"chain {k} does not reach scan_out[{k}]")
        if last is not None and re.search(r"reset_sync.*stage1", last.replace("\\", "")):
            problems.append(f"chain {k} ends on a synchronizer's first stage")
        lengths.append(length)
    unchained = len(scan_flops - chained)
    if unchained:
        problems.append(f"{unchained} scan flops are in no chain")
    report("scan chains", not problems,
           f"{args.chains} chains of {min(lengths)} to {max(lengths)} flops, {len(scan_flops)} scan flops"
           if not problems else "; ".join(problems[:4]))

    # Routing layers
    limit = limits.get("routing", {}).get("top_layer", "M7")
    layer_number = lambda layer: int(re.sub(r"\D", "", layer) or 0)
    high_pins = [name for name, pin in design["pins"].items() if pin and not name.startswith(("VDD", "VSS"))
                 and layer_number(pin["layer"]) > layer_number(limit)]
    high_wires = [net for net, layers in design["wired_layers"].items()
                  if any(layer.startswith("M") and layer_number(layer) > layer_number(limit) for layer in layers)]
    setting_ok = layer_number(args.max_routing_layer) <= layer_number(limit)
    report("signal layers", setting_ok and not high_pins and not high_wires,
           f"setting {args.max_routing_layer}, specification's {limit}; "
           f"{len(high_pins)} pins and {len(high_wires)} nets above it")

    # Threshold mix
    counted = [c["master"] for c in cells.values() if re.search(r"_ASAP7_75t_(R|L|SL)$", c["master"])
               and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in counted if master.endswith("_SL"))
    share = 100 * slvt / max(1, len(counted))
    report("SLVT share", share <= args.slvt_max_pct, f"{share:.1f}% of {len(counted)} cells")

    # Sliced registers at their scripted sites
    if args.sites:
        moved = []
        rows = list(csv.DictReader(open(args.sites)))
        for row in rows:
            c = components.get(row["instance"])
            if c is None or c["status"] != "FIXED" or abs(c["x"] - float(row["x_um"])) > SNAP \
                    or abs(c["y"] - float(row["y_um"])) > SNAP:
                moved.append(row["instance"])
        report("sliced registers", bool(rows) and not moved,
               f"{len(rows)} at their scripted sites" if not moved else f"{len(moved)} moved, such as {moved[0]}")

    # Report. A miss listed in the open items under floorplan-STAGE-CHECK is
    # OPEN; a listed item that passes is a stale row and fails.
    listed = open_items(args.pending, args.stage) if args.pending else set()
    width_name = max(len(name) for name, _, _ in results)
    failed = []
    opened = []
    for name, passed, detail in results:
        key = f"floorplan-{args.stage}-{name.replace(' ', '-')}"
        if passed and key in listed:
            print(f"FAIL  {name:<{width_name}}  {detail}; passes, but {key} is listed as open")
            failed.append(name)
        elif passed:
            print(f"PASS  {name:<{width_name}}  {detail}")
        elif key in listed:
            print(f"OPEN  {name:<{width_name}}  {detail} (listed as {key})")
            opened.append(name)
        else:
            print(f"FAIL  {name:<{width_name}}  {detail}")
            failed.append(name)
    stale = sorted(listed - {f"floorplan-{args.stage}-{name.replace(' ', '-')}" for name, _, _ in results})
    for key in stale:
        print(f"FAIL  open item {key} names no check")
        failed.append(key)
    if failed:
        print(f"check_floorplan: {len(failed)} of {len(results)} checks failed")
        sys.exit(1)
    if opened:
        print(f"check_floorplan: {len(results) - len(opened)} of {len(results)} checks passed, "
              f"{len(opened)} open: {', '.join(opened)}")
        return
    print(f"check_floorplan: all {len(results)} checks passed")


if __name__ == "__main__":
    main()
