#!/usr/bin/env python3
# ===========================================================================
# damage_def.py : plant one layout fault in a routed DEF
# ===========================================================================

import argparse
import os
import re
import sys

DELAY_CELL = "BUFx2_ASAP7_75t_R"
DELAY_NAME = "fault_delay"


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def number(value, units):
    return int(round(value * units))


# ---------------------------------------------------------------------------
# Damages, each called with the line and the section that holds it
# ---------------------------------------------------------------------------

class Damage:
    added_components = 0
    added_nets = 0

    def __init__(self, args):
        self.args = args
        self.units = None
        self.die = None
        self.done = 0

    def line(self, text, section):
        return text

    def end_components(self):
        return ""

    def end_nets(self):
        return ""

    def expected(self):
        return 1


class Rotate(Damage):
    def __init__(self, args):
        super().__init__(args)
        self.pattern = re.compile(rf"^(\s*- {re.escape(def_name(args.instance))} \S+ .*\+ (?:FIXED|PLACED) "
                                  r"\( -?\d+ -?\d+ \) )(\w+)( ;.*)$")

    def line(self, text, section):
        match = self.pattern.match(text) if section == "COMPONENTS" else None
        if match is None:
            return text
        self.done += 1
        return f"{match.group(1)}{self.args.orient}{match.group(3)}\n"


class Shift(Damage):
    def __init__(self, args):
        super().__init__(args)
        self.pattern = re.compile(rf"^(\s*- {re.escape(def_name(args.instance))} \S+ .*\+ (?:FIXED|PLACED) )"
                                  r"\( (-?\d+) (-?\d+) \)(.*)$")

    def line(self, text, section):
        match = self.pattern.match(text) if section == "COMPONENTS" else None
        if match is None:
            return text
        self.done += 1
        x = int(match.group(2)) + number(self.args.dx, self.units)
        return f"{match.group(1)}( {x} {match.group(3)} ){match.group(4)}\n"


class MovePin(Damage):
    """Moves a pin with orientation N to the north edge, at the given x."""

    def __init__(self, args):
        super().__init__(args)
        self.inside = False
        self.shape_top = None

    def line(self, text, section):
        if section != "PINS":
            return text
        if re.match(r"^\s*- \S+ \+ NET", text):
            self.inside = text.split()[1] == self.args.pin
        if not self.inside:
            return text
        shape = re.search(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text)
        if shape:
            self.shape_top = int(shape.group(1))
        place = re.match(r"^(\s*\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \) N( ;.*)$", text)
        if place is None:
            return text
        if self.shape_top is None:
            sys.exit(f"damage_def: pin {self.args.pin} has no shape before its placement")
        self.done += 1
        top = max(y for _, y in self.die)
        return f"{place.group(1)}( {number(self.args.x, self.units)} {top - self.shape_top} ) N{place.group(2)}\n"


class Notch(Damage):
    """Moves the notch's inner corner west, so that the notch is wider."""

    def line(self, text, section):
        if not text.startswith("DIEAREA"):
            return text
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
        xs = sorted({x for x, _ in points})
        if len(points) != 6 or len(xs) != 3:
            sys.exit(f"damage_def: the die is not an L: {text.strip()}")
        inner = xs[1] - number(self.args.wider, self.units)
        self.done += 1
        return "DIEAREA " + " ".join(f"( {inner if x == xs[1] else x} {y} )" for x, y in points) + " ;\n"


class Open(Damage):
    """Takes a pin off its net."""

    def __init__(self, args):
        super().__init__(args)
        self.token = f" ( {def_name(args.instance)} {args.pin} )"

    def line(self, text, section):
        if section != "NETS" or self.token not in text:
            return text
        self.done += text.count(self.token)
        return text.replace(self.token, "")


class Threshold(Damage):
    """Swaps the masters that match a pattern to their SLVT flavour."""

    def __init__(self, args):
        super().__init__(args)
        self.pattern = re.compile(rf"^(\s*- \S+ )({args.masters})_ASAP7_75t_(?:R|L)( .*)$")

    def line(self, text, section):
        match = self.pattern.match(text) if section == "COMPONENTS" else None
        if match is None:
            return text
        self.done += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}\n"

    def expected(self):
        return None


class Copy(Damage):
    """Adds a second, unconnected component of a macro's master."""

    added_components = 1

    def __init__(self, args):
        super().__init__(args)
        self.pattern = re.compile(rf"^\s*- {re.escape(def_name(args.instance))} (\S+) ")
        self.master = None

    def line(self, text, section):
        match = self.pattern.match(text) if section == "COMPONENTS" else None
        if match is not None:
            self.master = match.group(1)
        return text

    def end_components(self):
        if self.master is None:
            return ""
        self.done += 1
        x = number(self.args.x, self.units)
        y = number(self.args.y, self.units)
        return f"    - {self.args.name} {self.master} + FIXED ( {x} {y} ) N ;\n"


def net_driver(path, instance, pin, output):
    """The instance whose output pin drives the net of a given pin."""
    token = (def_name(instance), pin)
    inside = head = False
    connections = []
    with open(path) as source:
        for text in source:
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if re.match(r"^\s*- ", text):
                connections, head = [], True
            if not head:
                continue
            connections += re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])
            if " + " in text or text.rstrip().endswith(";"):
                head = False
                if token in connections:
                    drivers = [name for name, name_pin in connections if name_pin == output and name != token[0]]
                    if len(drivers) != 1:
                        sys.exit(f"damage_def: the net of {instance} {pin} has drivers {drivers}, not one")
                    return drivers[0]
    sys.exit(f"damage_def: {instance} {pin} is on no net")


class Delay(Damage):
    """Puts a chain of buffers in front of the buffer that drives a pin's net. A copy of that buffer, at its
    place, takes its input pin, so that both routed nets still meet their pins. The chain's nets have no wires."""

    def __init__(self, args):
        super().__init__(args)
        self.added_components = self.added_nets = args.stages + 1
        self.instance = net_driver(args.def_file, args.instance, args.pin, args.output)
        self.token = f"( {self.instance} {args.input} )"
        self.place = re.compile(rf"^(\s*- ){re.escape(self.instance)}( \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) .*)$")
        self.copy = None
        self.origin = None
        print(f"damage_def: delaying {self.instance}, the driver of {args.instance} {args.pin}")

    def line(self, text, section):
        if section == "COMPONENTS" and self.copy is None:
            match = self.place.match(text)
            if match:
                self.copy = f"{match.group(1)}{DELAY_NAME}_copy{match.group(2)}\n"
                self.origin = (int(match.group(3)), int(match.group(4)))
        if section == "NETS" and self.token in text:
            self.done += text.count(self.token)
            return text.replace(self.token, f"( {DELAY_NAME}_copy {self.args.input} )")
        return text

    def end_components(self):
        if self.copy is None:
            sys.exit(f"damage_def: no placed instance {self.instance}")
        x, y = self.origin
        return self.copy + "".join(f"    - {DELAY_NAME}_{stage} {DELAY_CELL} + PLACED ( {x} {y} ) N ;\n"
                                   for stage in range(self.args.stages))

    def end_nets(self):
        drivers = [f"( {DELAY_NAME}_copy {self.args.output} )"]
        drivers += [f"( {DELAY_NAME}_{stage} Y )" for stage in range(self.args.stages)]
        loads = [f"( {DELAY_NAME}_{stage} A )" for stage in range(self.args.stages)] + [self.token]
        return "".join(f"    - {DELAY_NAME}_net_{stage} {driver} {load} + USE SIGNAL ;\n"
                       for stage, (driver, load) in enumerate(zip(drivers, loads)))


DAMAGES = {"rotate": Rotate, "shift": Shift, "move-pin": MovePin, "notch": Notch, "open": Open,
           "slvt": Threshold, "delay": Delay, "copy": Copy}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a DEF, in place unless --out is given.")
    parser.add_argument("def_file")
    parser.add_argument("--out", help="damaged DEF (default: over the input)")
    commands = parser.add_subparsers(dest="damage", required=True)
    command = commands.add_parser("rotate", help="turn a macro or cell")
    command.add_argument("instance")
    command.add_argument("--orient", default="E")
    command = commands.add_parser("shift", help="move a component east")
    command.add_argument("instance")
    command.add_argument("--dx", type=float, default=0.054, help="um")
    command = commands.add_parser("move-pin", help="move a pin to the north edge")
    command.add_argument("pin")
    command.add_argument("--x", type=float, required=True, help="um")
    command = commands.add_parser("notch", help="widen the notch of the L")
    command.add_argument("--wider", type=float, required=True, help="um")
    command = commands.add_parser("open", help="take a pin off its net")
    command.add_argument("instance")
    command.add_argument("pin")
    command = commands.add_parser("slvt", help="swap masters to SLVT")
    command.add_argument("masters", help="regular expression for the master's name before _ASAP7_75t_")
    command = commands.add_parser("copy", help="add a second component of an instance's master")
    command.add_argument("instance")
    command.add_argument("name")
    command.add_argument("--x", type=float, required=True, help="um")
    command.add_argument("--y", type=float, required=True, help="um")
    command = commands.add_parser("delay", help="put buffers in front of the buffer that drives a pin")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("--input", default="A")
    command.add_argument("--output", default="Y")
    command.add_argument("--stages", type=int, default=4)
    args = parser.parse_args()

    # In place only where no link leads to the file: the project's build
    # folder is a link, and the copy that a fault is planted in is not.
    out = args.out or args.def_file
    if os.path.realpath(out) == os.path.realpath(args.def_file) and \
            os.path.realpath(args.def_file) != os.path.abspath(args.def_file):
        sys.exit(f"damage_def: {args.def_file} is reached through a link, so it is not damaged in place")

    damage = DAMAGES[args.damage](args)
    temporary = out + ".damaged"
    section = None
    with open(args.def_file) as source, open(temporary, "w") as target:
        for text in source:
            header = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) (\d+) ;", text)
            if header:
                section = header.group(1)
                added = {"COMPONENTS": damage.added_components, "NETS": damage.added_nets}.get(section, 0)
                text = f"{section} {int(header.group(2)) + added} ;\n"
            elif text.startswith("END "):
                if text.startswith("END COMPONENTS"):
                    target.write(damage.end_components())
                elif text.startswith("END NETS"):
                    target.write(damage.end_nets())
                section = None
            elif text.startswith("UNITS DISTANCE MICRONS"):
                damage.units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                damage.die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
            target.write(damage.line(text, section))

    wanted = damage.expected()
    if damage.done == 0 or (wanted is not None and damage.done != wanted):
        os.remove(temporary)
        sys.exit(f"damage_def: {args.damage} changed {damage.done} places, not {wanted or 'some'}")
    os.replace(temporary, out)
    print(f"damage_def: {args.damage} changed {damage.done} places in {out}")


if __name__ == "__main__":
    main()
