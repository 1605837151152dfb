#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : shift a pattern through every scan chain of a layout
# ===========================================================================

import argparse
import hashlib
import os
import pathlib
import random
import re
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Flow variables, read from the layout settings so that both agree
SETTINGS = """
show:
\t@echo TECH_LEF $(TECH_LEF)
\t@echo SC_LEF $(SC_LEF)
\t@echo ADDITIONAL_LEFS $(ADDITIONAL_LEFS)
\t@echo CELL_LIBS $(call corner_libs,TT)
\t@echo SCAN_CHAINS $(SCAN_CHAINS)
"""

CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"


class Failure(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))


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
    return settings


# ===========================================================================
# Netlist and cell models
# ===========================================================================

def write_netlist(settings, def_file, netlist, out):
    env = dict(os.environ,
               TECH_LEF=" ".join(settings["TECH_LEF"]),
               SC_LEF=" ".join(settings["SC_LEF"]),
               ADDITIONAL_LEFS=" ".join(settings["ADDITIONAL_LEFS"]),
               SCAN_DEF=str(def_file),
               SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/scan_netlist.tcl")],
        out / "netlist.log", env=env, cwd=out)


def masters_of(netlist):
    # Instances as "MASTER name (" at the start of a line; empty ones as "MASTER name ();"
    used = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((\)?)")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                master, empty = match.group(1), bool(match.group(3))
                used[master] = used.get(master, True) and empty
    return used


def write_models(settings, netlist, out):
    libraries = settings["CELL_LIBS"]
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {out / 'cells.v'}"
    run(["yosys", "-q", "-p", script], out / "cells.log")

    defined = set(re.findall(r"^module (\S+)\(", (out / "cells.v").read_text(), re.MULTILINE))
    models = set()
    for path in (ROOT / "tb/models").iterdir():
        models.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE))

    # Clock gates of every size share the gate model; cells without pins are empty
    lines = []
    missing = []
    for master, empty in sorted(masters_of(netlist).items()):
        if master in defined or master in models or master == "dwtm":
            continue
        if master.startswith("ICG"):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      f"  {CLOCK_GATE_MODEL} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule"]
        elif empty:
            lines += [f"module {master} ();", "endmodule"]
        else:
            missing.append(master)
    if missing:
        raise Failure("no model for " + ", ".join(missing))
    (out / "stand_ins.v").write_text("\n".join(lines) + "\n")


# ===========================================================================
# Chains and pattern
# ===========================================================================

def chain_lengths(report, chains):
    lengths = {}
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        raise Failure(f"{report} lists chains {sorted(lengths)}, not 0 to {chains - 1}")
    return lengths


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    bits = [np.array([generator.getrandbits(1) for _ in range(cycles)], dtype=np.uint8) for _ in range(chains)]
    words = [sum(int(bits[i][t]) << i for i in range(chains)) for t in range(cycles)]
    path.write_text("".join(f"{word:04x}\n" for word in words))
    return bits


# ===========================================================================
# Simulation and comparison
# ===========================================================================

def build(netlist, out, threads):
    sources = [str(netlist), str(out / "cells.v"), str(out / "stand_ins.v")]
    sources += sorted(str(path) for path in (ROOT / "tb/models").iterdir() if path.suffix in (".v", ".sv"))
    sources.append(str(ROOT / "tb/dwtm_scan_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "--x-initial", "unique",
               "-j", str(threads), "--top-module", "dwtm_scan_tb",
               "-Mdir", str(out / "obj"), "-o", "dwtm_scan_tb"] + sources
    binary = out / "obj" / "dwtm_scan_tb"

    # The build takes minutes, so an unchanged one is kept
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = out / "obj" / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    stamp.unlink(missing_ok=True)
    run(command, out / "build.log")
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, pattern, cycles, out, seed):
    log = out / "shift.log"
    run([str(binary), f"+pattern={pattern}", f"+cycles={cycles}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log)
    words = {}
    for line in log.read_text().splitlines():
        match = re.match(r"SHIFT (\d+) ([0-9a-fA-F]+)$", line)
        if match:
            words[int(match.group(1))] = int(match.group(2), 16)
    if "SHIFT DONE" not in log.read_text() or len(words) != cycles:
        raise Failure(f"the shift ended early, see {log}")
    return words


def returned(sent, seen, delay):
    # Polarity taken from the first bit; every later bit must agree with it
    inverted = int(seen[delay] ^ sent[0])
    mismatches = int(np.count_nonzero((seen[delay:] ^ sent[:len(seen) - delay]) != inverted))
    return inverted, mismatches


def compare(bits, words, lengths, chains, cycles):
    failures = 0
    print(f"{'chain':>5} {'length':>7} {'bits':>6} {'polarity':>10}  result")
    for i in range(chains):
        seen = np.array([(words[t] >> i) & 1 for t in range(cycles)], dtype=np.uint8)
        delay = lengths[i] - 1
        inverted, mismatches = returned(bits[i], seen, delay)
        compared = cycles - delay
        if mismatches == 0:
            print(f"{i:5d} {lengths[i]:7d} {compared:6d} {'inverted' if inverted else 'direct':>10}  ok")
            continue
        failures += 1

        # Name what came back instead, if it is another chain's pattern or another length
        found = "no pattern"
        for j in range(chains):
            for other in range(max(0, delay - 64), min(cycles - 64, delay + 2048)):
                if returned(bits[j], seen, other)[1] == 0:
                    found = f"chain {j}'s pattern after {other + 1} flops"
                    break
            if found != "no pattern":
                break
        print(f"{i:5d} {lengths[i]:7d} {compared:6d} {'':>10}  FAIL: {mismatches} bits differ; {found}")
    return failures


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift of a routed layout in Verilator.")
    parser.add_argument("--def", dest="def_file", default="build/flow/9_eco.def",
                        help="routed DEF (default: the flow's last stage)")
    parser.add_argument("--netlist", help="Verilog netlist to use instead of one written from the DEF")
    parser.add_argument("--chains", default="build/flow/5_global_chains.txt", help="chain report of the flow")
    parser.add_argument("--out", default="build/verif/scan")
    parser.add_argument("--extra", type=int, default=512, help="compared bits per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.chdir(ROOT)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        settings = flow_settings()
        chains = int(settings["SCAN_CHAINS"][0])
        lengths = chain_lengths(args.chains, chains)

        if args.netlist:
            netlist = pathlib.Path(args.netlist).resolve()
        else:
            if not pathlib.Path(args.def_file).is_file():
                raise Failure(f"no routed DEF at {args.def_file}")
            netlist = out / "netlist.v"
            write_netlist(settings, pathlib.Path(args.def_file).resolve(), netlist, out)
            print(f"netlist {netlist} from {args.def_file} ({time.time() - start:.0f} s)")
        if not netlist.is_file():
            raise Failure(f"no netlist at {netlist}")

        write_models(settings, netlist, out)
        binary = build(netlist, out, args.threads)
        print(f"built {binary} ({time.time() - start:.0f} s)")

        cycles = max(lengths.values()) + args.extra
        bits = write_pattern(out / "pattern.hex", chains, cycles, args.seed)
        words = simulate(binary, out / "pattern.hex", cycles, out, args.seed)
        failures = compare(bits, words, lengths, chains, cycles)
    except (Failure, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    elapsed = time.time() - start
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {chains} chains do not return their pattern ({elapsed:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS: {chains} chains return their pattern ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
