#!/usr/bin/env python3
# ===========================================================================
# compare_passes.py : pass starts of the RTL against the cycle model
# ===========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model_trace import cycle_model, model_passes, read_timing, set_pipe_latency  # noqa: E402


def rtl_passes(log):
    # (start, level, kind) of every pass by case, from the bench's trace lines
    runs = {}
    with open(log) as source:
        for line in source:
            if line.startswith("trace "):
                _, case, start, level, kind = line.split()
                runs.setdefault(case, []).append((int(start), int(level), int(kind)))
    return runs


def main():
    parser = argparse.ArgumentParser(
        description="Compare the start cycle, level and kind of every pass that the testbench "
                    "traced (+trace) with model/lx_two_column.py on the same LL1 arrival cycles.")
    parser.add_argument("log", help="testbench log with trace lines")
    parser.add_argument("cases", help="case list of the run")
    parser.add_argument("--need", type=int, default=1,
                        help="fewest equal tiles at the strict LL1 timing")
    parser.add_argument("--pipe-latency", type=int, default=cycle_model.PIPE_LATENCY,
                        help="row pipe latency of the model (default: the model's own)")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4,
                        help="2: value cycles in the cases, pass starts in steps")
    args = parser.parse_args()
    set_pipe_latency(args.pipe_latency)

    runs = rtl_passes(args.log)
    compared = {}
    failed = 0
    with open(args.cases) as listing:
        entries = [line.split() for line in listing if line.strip()]
    for path, _, label in entries:
        case = os.path.basename(path)
        beats, height, arrivals = read_timing(path + ".in", args.lanes)
        got = sorted(runs.get(case, []))
        try:
            want = [(start, level, kind) for start, level, kind, *_ in
                    model_passes(beats, height, arrivals, args.lanes)]
        except cycle_model.ScheduleError as error:
            print(f"FAIL {case}: the model stops: {error}")
            failed += 1
            continue
        same = got == want
        compared.setdefault(label, [0, 0])[0 if same else 1] += 1
        if not same:
            failed += 1
            print(f"FAIL {case} ({label}): {len(got)} RTL passes, {len(want)} model passes")
            for index in range(max(len(got), len(want))):
                rtl = got[index] if index < len(got) else None
                model = want[index] if index < len(want) else None
                if rtl != model:
                    print(f"  pass {index}: RTL {rtl}, model {model}")
                    break

    for label, (equal, different) in sorted(compared.items()):
        print(f"{label:8s} {equal:3d} tiles equal, {different} differ")
    strict = compared.get("strict", [0, 0])[0]
    if strict < args.need:
        print(f"only {strict} equal tiles at the strict timing, {args.need} needed")
        failed += 1
    print(f"pass compare: {sum(v[0] for v in compared.values())} tiles equal, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
