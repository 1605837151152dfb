#!/usr/bin/env python3
# ===========================================================================
# clock_report.py : clock skew, SRAM leads and port registers
# ===========================================================================

import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Flow variables, read from the layout settings so that both agree
SETTINGS = """
show:
\t@echo TECH_LEF $(TECH_LEF)
\t@echo SC_LEF $(SC_LEF)
\t@echo ADDITIONAL_LEFS $(ADDITIONAL_LEFS)
\t@echo SLOW_LIB_FILES $(SLOW_LIB_FILES)
\t@echo FAST_LIB_FILES $(FAST_LIB_FILES)
\t@echo PLATFORM_DIR $(PLATFORM_DIR)
\t@echo SDC_FILE $(SDC_FILE)
\t@echo SRAM_CLOCK_LEAD $(SRAM_CLOCK_LEAD)
\t@echo SRAM_CLOCK_LEAD_MIN $(SRAM_CLOCK_LEAD_MIN)
\t@echo SRAM_CLOCK_LEAD_MAX $(SRAM_CLOCK_LEAD_MAX)
"""

CORNERS = ("slow", "fast")
NUMBER = r"(-?[\d.]+|-)"
RECORDS = {
    "unannotated": re.compile(r"unannotated (\S+)$"),
    "register": re.compile(rf"register (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "macro": re.compile(rf"macro (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "driver": re.compile(r"driver (\S+) (\S+)$"),
    "capture": re.compile(r"capture (\S+) (\S+)$"),
    "port": re.compile(r"port (\S+) (\S+)$"),
    "end": re.compile(r"end (\d+) (\d+) (\d+)$"),
}
INTERFACES = (("in_", "Input stream"), ("l1_", "Level-1 stream"), ("lx_", "Levels 2 to 5 stream"),
              ("cbs_", "Scale stream"), ("scan_", "Scan"))


class Failure(Exception):
    pass


def flow_settings():
    # A calling make's flags (a dry run, say) must not reach this one
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/config.mk", "-f", "-", "show"],
                            input=SETTINGS, capture_output=True, text=True, cwd=ROOT, env=env)
    if result.returncode != 0:
        raise Failure(f"cannot read flow/config.mk: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.split()
    for name in ("TECH_LEF", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR", "SDC_FILE", "SRAM_CLOCK_LEAD",
                 "SRAM_CLOCK_LEAD_MIN", "SRAM_CLOCK_LEAD_MAX"):
        if not settings.get(name):
            raise Failure(f"flow/config.mk gives no {name}")
    return settings


# ===========================================================================
# Timing run
# ===========================================================================

def measure(settings, def_file, spef, out, threads, timeout):
    data = out / "clock_report.txt"
    log = out / "clock_report.log"
    data.unlink(missing_ok=True)
    env = dict(os.environ,
               NUM_CORES=str(threads),
               CLOCK_DEF=str(def_file),
               CLOCK_SPEF=str(spef) if spef else "",
               CLOCK_OUT=str(out),
               CLOCK_DATA=str(data),
               **{name: " ".join(settings[name]) for name in
                  ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR",
                   "SDC_FILE")})
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/clock_report.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad took over {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        tail = "\n".join((errors or text.splitlines())[-15:])
        raise Failure(f"openroad failed ({result.returncode}), see {log}:\n{tail}")
    if not data.is_file():
        raise Failure(f"openroad wrote no {data}")
    return data


def read_data(path):
    found = {"unannotated": [], "register": {}, "macro": {}, "driver": {}, "capture": {}, "port": {}}
    counts = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        match = RECORDS[kind].match(line) if kind in RECORDS else None
        if not match or counts:
            raise Failure(f"{path}:{number}: cannot parse '{line[:120]}'")
        if kind == "unannotated":
            found[kind].append(match.group(1))
        elif kind in ("register", "macro"):
            values = [None if value == "-" else float(value) for value in match.groups()[1:]]
            # Midway between early and late at each corner
            found[kind][match.group(1)] = {
                corner: None if None in values[2 * i:2 * i + 2] else (values[2 * i] + values[2 * i + 1]) / 2
                for i, corner in enumerate(CORNERS)}
        elif kind in ("driver", "capture", "port"):
            found[kind].setdefault(match.group(1), set())
            if match.group(2) != "-":
                found[kind][match.group(1)].add(match.group(2))
        else:
            counts = tuple(int(value) for value in match.groups())
    if counts is None:
        raise Failure(f"{path} ends early, without its end line")
    known_macros = sum(1 for times in found["macro"].values() if times["slow"] is not None)
    if counts != (len(found["register"]), known_macros, len(found["port"])):
        raise Failure(f"{path} counts {counts}, but holds {len(found['register'])} registers, "
                      f"{known_macros} clocked macros and {len(found['port'])} ports")
    return found


# ===========================================================================
# Figures and checks
# ===========================================================================

def spread(times):
    return min(times), statistics.fmean(times), max(times), max(times) - min(times)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def arrivals_table(found):
    print("Clock arrival (ps), midway between early and late")
    print(f"{'corner':<7} {'pins':<10} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7}")
    means = {}
    for corner in CORNERS:
        for kind in ("register", "macro"):
            times = [value[corner] for value in found[kind].values() if value[corner] is not None]
            if not times:
                raise Failure(f"no {kind} clock pin has an arrival at the {corner} corner")
            low, mean, high, skew = spread(times)
            means[corner, kind] = mean
            print(f"{corner:<7} {kind + 's':<10} {len(times):6d} {low:8.1f} {mean:8.1f} {high:8.1f} {skew:7.1f}")
    print()
    return means


def lead_table(found, means, lead_min, lead_max, target):
    failures = []
    print(f"SRAM clock lead (ps) at the slow corner: register mean minus macro arrival, "
          f"{lead_min:g} to {lead_max:g} (target {target:g})")
    print(f"{'macro':<36} {'arrival':>8} {'regs':>5} {'mean':>8} {'lead':>7} {'overall':>8} {'fast':>6}  result")
    for pin in sorted(found["macro"]):
        macro = instance(pin)
        arrival = found["macro"][pin]
        registers = found["driver"].get(macro, set()) | found["capture"].get(macro, set())
        times = {corner: [found["register"][register][corner] for register in registers
                          if found["register"][register][corner] is not None] for corner in CORNERS}
        if arrival["slow"] is None:
            print(f"{macro:<36} {'none':>8} {len(registers):5d} {'':>8} {'':>7} {'':>8} {'':>6}  FAIL: no clock")
            failures.append(f"{macro} has no clock arrival")
            continue
        overall = means["slow", "register"] - arrival["slow"]
        if not times["slow"]:
            print(f"{macro:<36} {arrival['slow']:8.1f} {0:5d} {'':>8} {'':>7} {overall:8.1f} {'':>6}  "
                  f"FAIL: no registers")
            failures.append(f"{macro} has no registers at its pins")
            continue
        mean = statistics.fmean(times["slow"])
        lead = mean - arrival["slow"]
        fast = statistics.fmean(times["fast"]) - arrival["fast"] if times["fast"] and arrival["fast"] else float("nan")
        result = "ok" if lead_min <= lead <= lead_max else "FAIL"
        if result != "ok":
            failures.append(f"{macro} leads its registers by {lead:.1f} ps")
        print(f"{macro:<36} {arrival['slow']:8.1f} {len(times['slow']):5d} {mean:8.1f} {lead:7.1f} {overall:8.1f} "
              f"{fast:6.1f}  {result}")
    print()
    return failures


def port_table(found, means, window):
    failures = []
    mean = means["slow", "register"]
    print(f"Port registers at the slow corner: arrival minus the register mean ({mean:.1f} ps), "
          f"within {window:g} ps")
    print(f"{'interface':<22} {'ports':>5} {'unused':>6} {'regs':>5} {'min':>7} {'max':>7}  "
          f"{'farthest register':<56} result")
    seen = set()
    for prefix, title in INTERFACES:
        ports = sorted(name for name in found["port"] if name.startswith(prefix))
        seen.update(ports)
        empty = [name for name in ports if not found["port"][name]]
        registers = set().union(*(found["port"][name] for name in ports)) if ports else set()
        offsets = {register: found["register"][register]["slow"] - mean for register in registers
                   if found["register"][register]["slow"] is not None}
        unclocked = len(registers) - len(offsets)
        if not offsets:
            print(f"{title:<22} {len(ports):5d} {len(empty):6d} {0:5d} {'':>7} {'':>7}  {'':<56} FAIL")
            failures.append(f"{title}: no clocked port registers")
            continue
        farthest = max(offsets, key=lambda register: abs(offsets[register]))
        outside = [register for register, offset in offsets.items() if abs(offset) > window]
        result = "ok"
        if outside or unclocked:
            result = "FAIL"
            failures.append(f"{title}: {len(outside)} registers outside {window:g} ps, {unclocked} without a clock")
        print(f"{title:<22} {len(ports):5d} {len(empty):6d} {len(offsets):5d} {min(offsets.values()):7.1f} "
              f"{max(offsets.values()):7.1f}  {farthest[-56:]:<56} {result}")
    other = sorted(set(found["port"]) - seen)
    if other:
        failures.append(f"ports of no known interface: {' '.join(other)}")

    # Inputs that the logic leaves unread reach no register and have no budget to keep
    unused = sorted(name for name, registers in found["port"].items() if not registers)
    if unused:
        print(f"Ports that reach no register: {' '.join(unused)}")
    print()
    return failures


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock arrivals, SRAM leads and port registers of a routed layout.")
    parser.add_argument("--def", dest="def_file", default="build/flow/9_eco.def",
                        help="routed DEF (default: the flow's last stage)")
    parser.add_argument("--spef", help="parasitics to read instead of extracting the DEF's wires")
    parser.add_argument("--out", default="build/clock_report")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--lead-min", type=float, help="ps (default: the flow's SRAM_CLOCK_LEAD_MIN)")
    parser.add_argument("--lead-max", type=float, help="ps (default: the flow's SRAM_CLOCK_LEAD_MAX)")
    parser.add_argument("--port-window", type=float, default=30.0,
                        help="largest distance of a port register from the register mean, ps")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        settings = flow_settings()
        if args.lead_min is None:
            args.lead_min = float(settings["SRAM_CLOCK_LEAD_MIN"][0])
        if args.lead_max is None:
            args.lead_max = float(settings["SRAM_CLOCK_LEAD_MAX"][0])
        def_file = pathlib.Path(args.def_file).resolve()
        if not def_file.is_file():
            raise Failure(f"no routed DEF at {args.def_file}")
        spef = None
        if args.spef:
            spef = pathlib.Path(args.spef).resolve()
            if not spef.is_file():
                raise Failure(f"no SPEF at {args.spef}")
        elif not (pathlib.Path(settings["PLATFORM_DIR"][0]) / "rcx_patterns.rules").is_file():
            raise Failure(f"no extraction rules in {settings['PLATFORM_DIR'][0]}")

        found = read_data(measure(settings, def_file, spef, out, args.threads, args.timeout))
        print(f"clock report of {args.def_file}, wires {'from ' + args.spef if spef else 'extracted'} "
              f"({time.time() - start:.0f} s)\n")
        failures = [f"clock net driver {pin} has no wires" for pin in found["unannotated"]]
        unclocked = [pin for pin, times in found["register"].items() if None in times.values()]
        failures += [f"{len(unclocked)} registers without a clock arrival, such as {unclocked[0]}"] if unclocked else []
        means = arrivals_table(found)
        failures += lead_table(found, means, args.lead_min, args.lead_max, float(settings["SRAM_CLOCK_LEAD"][0]))
        failures += port_table(found, means, args.port_window)
    except (Failure, OSError, ValueError) as error:
        print(f"CLOCK REPORT FAIL: {error}")
        return 1

    elapsed = time.time() - start
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"CLOCK REPORT FAIL: {len(failures)} checks missed ({elapsed:.0f} s)")
        return 1
    print(f"CLOCK REPORT PASS: {len(found['register'])} registers, {len(found['macro'])} SRAMs ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
