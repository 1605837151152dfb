#!/usr/bin/env python3
# ===========================================================================
# compare_jobs.py : main-lane job starts of the RTL against the cycle model
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lx_schedule as schedule  # noqa: E402

CASES = ("w64_h32", "w68_h17", "w128_h17", "w512_h9", "w1024_h9", "w2044_h17", "w2048_h32")
KIND = {name: code for code, name in enumerate(schedule.KIND_NAME)}


def rtl_jobs(binary, folder, case):
    listing = os.path.join(folder, case + ".lst")
    with open(os.path.join(folder, "cases.lst")) as source, open(listing, "w") as out:
        out.writelines(line for line in source if line.split()[0].endswith("/" + case))
    text = subprocess.run([binary, "+cases=" + listing, "+trace"], capture_output=True,
                          text=True, check=False).stdout
    jobs = []
    for match in re.finditer(r"^job (\d+) L(\d) kind (\d+)", text, re.MULTILINE):
        jobs.append(tuple(int(v) for v in match.groups()))
    if "1 passed, 0 failed" not in text:
        raise SystemExit(f"{case}: the testbench did not pass")
    return jobs


def model_jobs(case, pair_delay):
    width, height = (int(v) for v in case[1:].split("_h"))
    result = schedule.simulate(width // 4, height, pair_delay=pair_delay)
    return [(start, level, KIND[kind]) for start, level, kind, _, _ in result["jobs"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("folder", help="cases made with gen_cases.py --strict")
    parser.add_argument("--pair-delay", type=int, default=schedule.PAIR_DELAY)
    args = parser.parse_args()

    failed = 0
    for case in CASES:
        rtl = rtl_jobs(args.binary, args.folder, case)
        want = model_jobs(case, args.pair_delay)
        same = rtl == want
        failed += not same
        print(f"{'PASS' if same else 'FAIL'} {case}: {len(rtl)} RTL jobs, {len(want)} model jobs")
        if not same:
            for got, expect in zip(rtl + [None] * len(want), want + [None] * len(rtl)):
                if got != expect:
                    print(f"  first difference: RTL {got}, model {expect}")
                    break
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
