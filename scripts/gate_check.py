#!/usr/bin/env python3
# ===========================================================================
# gate_check.py : testbench runs with the gate and LL1 checkers bound in
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys


def listed_runs():
    # Runs that the sign-off's open-item list names under bench, by their
    # sign-off names (plusargs joined by commas, without the plus signs)
    if not os.path.exists("signoff/pending"):
        return set()
    found = (re.match(r"dwtm:bench:run/(\S+)\s", line) for line in open("signoff/pending"))
    return {match.group(1) for match in found if match}


def main():
    parser = argparse.ArgumentParser(description="Clock gate check over the testbench's runs")
    parser.add_argument("--out", default="build/gate")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", type=float, default=None)
    options = parser.parse_args()

    design = json.load(open("design.json"))
    bench = design["bench"]
    period = options.period_ns or design["clocks"][0]["period_ns"]
    os.makedirs(options.out, exist_ok=True)

    # Build: the design, the kit models, the testbench and the checker
    models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models"))
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(options.threads),
             "--top-module", bench["top"], "-Mdir", os.path.join(options.out, "obj"), "-o", bench["top"]]
    build += design["files"] + models + bench["files"] + ["tb/dwtm_gate_check.sv", "tb/dwtm_ll1_check.sv"]
    log = os.path.join(options.out, "build.log")
    with open(log, "w") as stream:
        status = subprocess.run(build, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(open(log).read()[-3000:])
        print(f"GATE CHECK FAIL: the testbench did not build (exit {status}, {log})")
        return 1

    # Runs
    # A listed run still runs: its failure is printed as a listed miss, and
    # its pass fails, because the row must then go.
    binary = os.path.join(options.out, "obj", bench["top"])
    listed = listed_runs()
    failed = 0
    missed = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        command = [binary] + plusargs.split() + [f"+period_ns={period}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines() + result.stderr.splitlines()
        reports = [line for line in lines if "gate check:" in line]
        errors = [line for line in lines if "%Error" in line or "$error" in line or "Assertion failed" in line]
        last = lines[-1] if lines else ""
        summary = [line for line in reports if "closed edges checked" in line]
        source = [line for line in lines if line.startswith("ll1 check:")]
        source_summary = [line for line in source if "rows checked" in line]
        reports += source
        ok = result.returncode == 0 and not errors and "BENCH PASS" in lines and len(summary) == 1
        ok = ok and len(source_summary) == 1
        ok = ok and not any("enabled" in line or "never" in line for line in reports)
        open(os.path.join(options.out, f"run{index}.log"), "w").write(result.stdout + result.stderr)
        if name in listed:
            print(f"{'FAIL' if ok else 'MISS'}  {plusargs}  (listed in signoff/pending"
                  f"{', but passes' if ok else ''})")
            failed += ok
            missed += not ok
            continue
        print(f"{'pass' if ok else 'FAIL'}  {plusargs}")
        for line in reports + errors[:3]:
            print(f"      {line.strip()}")
        if not ok:
            failed += 1
            if not summary:
                print("      no gate report in this run")
            if len(source_summary) != 1:
                print("      no LL1 source report in this run")
            print(f"      last line: {last.strip()}")

    runs = len(bench["plusargs"])
    if failed:
        print(f"GATE CHECK FAIL: {failed} of {runs} runs")
        return 1
    print(f"GATE CHECK PASS: {runs} runs, {missed} of them listed misses, every gate checked in the others")
    return 0


if __name__ == "__main__":
    sys.exit(main())
