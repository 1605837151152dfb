#!/usr/bin/env python3
# ===========================================================================
# model_trace.py : pass trace of a tile from the cycle model
# ===========================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import lx_two_column as cycle_model  # noqa: E402


def read_timing(path, lanes=4):
    # LL1 arrival cycles of a case file, one list per row (two lanes: the
    # cycle of every value)
    with open(path) as source:
        source.readline()
        beats, height, rows, _ = source.readline().split()
        beats, rows = int(beats), int(rows)
        cycles = [int(line.split()[0]) for line in source]
    inputs = beats * 4 // lanes
    return int(beats), int(height), [cycles[r * inputs:(r + 1) * inputs] for r in range(rows)]


def set_pipe_latency(cycles):
    # Row pipe latency of the model, for a pipe that differs from its default
    cycle_model.PIPE_LATENCY = cycles
    cycle_model.STREAM_DELAY = cycle_model.LANE_OUT + cycles + cycle_model.MERGE_OUT


def model_passes(beats, height, arrivals, lanes=4):
    # (start, level, kind, row, pairs, pattern) of every pass, by start.
    # Cycle 0 is the first engine cycle after tile_start, and the level-2
    # row passes start one cycle after their first LL1 pair. At two lanes
    # arrivals are value cycles and the starts are steps of two cycles.
    if lanes == 2:
        engine = cycle_model.run_two_lane(beats, height, arrivals,
                                          options=cycle_model.Options(values=False, lanes=2))
        return sorted(engine.jobs, key=lambda job: (job[0], job[1]))
    engine = cycle_model.Engine(beats, height, cycle_model.Options(values=False))
    engine.run(arrivals, None, 0)
    engine.check_end()
    return sorted(engine.jobs, key=lambda job: (job[0], job[1]))


def main():
    parser = argparse.ArgumentParser(
        description="Print the start cycle, level, kind code, input row, pair count and issue "
                    "pattern of every pass of a tile, one line each, from model/lx_two_column.py.")
    parser.add_argument("case", nargs="?", help="case file (.in) whose LL1 arrival cycles to use")
    parser.add_argument("--tile", help="WIDTHxHEIGHT at the strict LL1 timing instead of a case")
    parser.add_argument("--gaps", type=int, default=0, help="gap percentage of the model's own rows")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pipe-latency", type=int, default=cycle_model.PIPE_LATENCY)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    args = parser.parse_args()
    set_pipe_latency(args.pipe_latency)

    if args.case:
        beats, height, arrivals = read_timing(args.case, args.lanes)
    elif args.tile:
        width, height = (int(v) for v in args.tile.split("x"))
        beats = width // 4
        rng = random.Random(args.seed)
        if args.lanes == 2:
            arrivals = cycle_model.two_lane_values(beats, height, args.gaps / 100, rng)
        else:
            arrivals = cycle_model.arrivals_of(beats, height, args.gaps / 100, rng)
    else:
        parser.error("give a case file or --tile")

    try:
        passes = model_passes(beats, height, arrivals, args.lanes)
    except cycle_model.ScheduleError as error:
        print(f"model error: {error}")
        return 1
    print("# start level kind row pairs pattern")
    for start, level, kind, row, pairs, pattern in passes:
        print(f"{start} {level} {kind} {'-' if row is None else row} {pairs} {pattern}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
