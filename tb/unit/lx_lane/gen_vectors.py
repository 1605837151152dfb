#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : vectors of the lx_lane and lx_horz testbenches
# ===========================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dwtm_model as model  # noqa: E402
import lx_two_column as passes  # noqa: E402

LOW_KINDS = passes.LOW_KINDS
HIGH_KINDS = passes.HIGH_KINDS
KINDS = tuple(range(len(passes.KIND_NAME)))
SPANS = (8, 2048, 4000, 32767)
EXTREMES = (-32768, -32767, 32767, 32766, -20000, 20000, 0)


SATURATED = [0, 0]


def h(a, b, k):
    # Counts the half-steps that clamp, against all of them
    total = int(a) + int(model.R(k * int(b)))
    SATURATED[0] += not -32768 <= total <= 32767
    SATURATED[1] += 1
    return int(model.half_step(int(a), int(b), k))


def draw(rng, span):
    if rng.random() < 0.05:
        return rng.choice(EXTREMES)
    return rng.randint(-span, span) if span < 32767 else rng.randint(-32768, 32767)


# ===========================================================================
# Lane, stage by stage as the RTL routes its operands
# ===========================================================================

def lane(kind, top2, top4, x, fields):
    # (write-back fields or None, low-or-high sample) of one column
    if kind == passes.COPY:
        return None, x
    r0, r1, r2, r3 = (0, 0, 0, 0) if kind == passes.LOAD else fields
    high = kind in HIGH_KINDS

    base = {passes.EVEN: r0, passes.LOAD: r0, passes.FLUSH_D: r0, passes.PASS_P: x,
            passes.PASS_PD1: x, passes.FLUSH_Q: r1}.get(kind, 0)
    tap = {passes.EVEN: x, passes.PASS_P: r0, passes.PASS_PD1: r0}.get(kind, 0)
    a1 = h(base, tap, model.ALPHA)
    a2 = h(a1, r0, model.ALPHA)
    b1 = h(r0 if kind == passes.FLUSH_Q else r1, a1, model.BETA)

    if not high:
        b2 = h(b1, a1 if top2 else 0, model.BETA)
    elif kind == passes.FLUSH_Q:
        b2 = h(b1, a1, model.BETA)
    else:
        b2 = h(r0, r1 if kind in (passes.PASS_P, passes.PASS_PD1) else 0, model.BETA)

    if high:
        g = h(r1, 0 if kind == passes.FLUSH_T else r2, model.GAMMA)
    else:
        g = h(r2, 0 if kind == passes.FLUSH_L else b1, model.GAMMA)
    e1 = h(r3, g, model.DELTA)
    if high:
        last_tap = 0 if top2 else r3
        e2 = h(r2, last_tap, model.DELTA)
    else:
        e2 = h(e1, g if top4 else 0, model.DELTA)

    if high:
        f0 = {passes.PASS_P: a1, passes.PASS_PD1: a2}.get(kind, r0)
        return (f0, b2, g, e2), int(model.scale(last_tap, model.K))
    f0 = x if kind in (passes.LOAD, passes.EVEN) else b2
    f1 = a1 if kind in (passes.LOAD, passes.EVEN, passes.FLUSH_D) else g
    return (f0, f1, b2, g), int(model.scale(e2, model.INV_K))


def checked_lane(kind, m, x, fields):
    # The RTL's routing against the schedule model's lane. They differ only
    # in d2 of a low-row pass at m = 1, which no later pass reads.
    top2, top4 = passes.flags(kind, m)
    new, out = lane(kind, top2, top4, x, fields)
    want_new, want_out = passes.lane(kind, m, x, fields)
    dead = kind in LOW_KINDS and top2
    if new is None or want_new is None:
        same = new == want_new
    else:
        same = new[:3] == tuple(want_new[:3]) and (dead or new[3] == want_new[3])
    if not same or (passes.pass_row(kind, m) is not None and out != want_out):
        raise SystemExit(f"lane routing differs from the schedule model: kind "
                         f"{passes.KIND_NAME[kind]} m {m} x {x} fields {fields}")
    return new, out


# ===========================================================================
# Lane vectors
# ===========================================================================

def pair_line(rng, kind, m, xs, states, full, gap):
    top2, top4 = passes.flags(kind, m)
    emit = passes.pass_row(kind, m) is not None
    results = [checked_lane(kind, m, x, state) for x, state in zip(xs, states)]
    write = results[0][0] is not None
    wb = [v for new, _ in results for v in (new if write else (0, 0, 0, 0))]
    fields = [v for state in states for v in state]
    line = (gap, kind, int(top2), int(top4), int(emit), int(full), *xs, *fields, int(write), *wb,
            int(kind in HIGH_KINDS), results[0][1], results[1][1])
    return " ".join(str(v) for v in line), results


def column_vectors(rng, lines, height, span, odd_width):
    # Two columns of one height through their whole pass sequence
    values = [[draw(rng, span) for _ in range(height)] for _ in range(2)]
    states = [(draw(rng, 32767),) * 4 for _ in range(2)]
    low = [[], []]
    high = [[], []]
    for kind, m, r in passes.column_passes(height):
        xs = [values[c][r] if r is not None else 0 for c in range(2)]
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
        line, results = pair_line(rng, kind, m, xs, states, not odd_width, gap)
        lines.append(line)
        emitted = passes.pass_row(kind, m)
        for c, (new, out) in enumerate(results):
            if new is not None:
                states[c] = new
            if emitted is not None:
                (low if emitted[0] == "low" else high)[c].append(out)
    for c in range(2):
        if (low[c], high[c]) != model.lift_1d(values[c]):
            raise SystemExit(f"lane passes differ from the reference lifting at N={height}")


def check_heights(rng, heights):
    # Taller columns through the lane's routing, without vectors
    for height in heights:
        values = [draw(rng, rng.choice(SPANS)) for _ in range(height)]
        state = (0, 0, 0, 0)
        low, high = [], []
        for kind, m, r in passes.column_passes(height):
            new, out = checked_lane(kind, m, values[r] if r is not None else 0, state)
            emitted = passes.pass_row(kind, m)
            if emitted is not None:
                (low if emitted[0] == "low" else high).append(out)
            if new is not None:
                state = new
        if (low, high) != model.lift_1d(values):
            raise SystemExit(f"lane passes differ from the reference lifting at N={height}")
    return len(heights)


def random_vectors(rng, lines, count):
    # Every kind at every m that sets a flag, with unrelated full-range
    # states that saturate often
    for _ in range(count):
        kind = rng.choice(KINDS)
        m = rng.choice((0, 1, 2, 3, 5))
        xs = [draw(rng, 32767) for _ in range(2)]
        states = [tuple(draw(rng, 32767) if rng.random() > 0.3 else rng.choice(EXTREMES)
                        for _ in range(4)) for _ in range(2)]
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
        line, _ = pair_line(rng, kind, m, xs, states, rng.random() < 0.8, gap)
        lines.append(line)


def write_lane(path, rng, heights, rounds, randoms):
    lines = []
    for _ in range(rounds):
        for height in heights:
            column_vectors(rng, lines, height, rng.choice(SPANS), rng.random() < 0.2)
    random_vectors(rng, lines, randoms)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(lines)


# ===========================================================================
# Row vectors
# ===========================================================================

def write_rows(folder, rng, rows):
    # rows.txt has one line a pair: gap, high, level - 2, row, buffer, even,
    # odd, full, first, last, high-last, index, low and high coefficient.
    # beats.txt has the beats of every subband in the stream, from the
    # model's packing: level, band, data, user, last.
    lengths = [1, 2, 3, 1, 4, 5, 3, 1, 2, 300, 299]
    lengths += [rng.choice((1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 31, 64, 127, 255, 256, rng.randint(1, 300)))
                for _ in range(rows)]
    lines = []
    beats = []
    samples = 0
    previous_pairs = 0
    for n in lengths:
        span = rng.choice(SPANS)
        row = [draw(rng, span) for _ in range(n)]
        low, high = model.lift_1d(row)
        vertical_high = rng.random() < 0.5
        level = rng.randint(0, 3)
        row_index = rng.randint(0, 63)
        buffer = rng.randint(0, 3)
        gapped = rng.random() < 0.3
        pairs = (n + 1) // 2
        for j in range(pairs):
            full = 2 * j + 1 < n
            gap = rng.randint(1, 3) if gapped and rng.random() < 0.4 else 0
            if j == 0:
                if rng.random() < 0.2:
                    gap += rng.randint(1, 20)
                # A row of an odd number of pairs pushes one beat more than
                # it has pairs, which the merge queue takes only with a gap
                gap = max(gap, previous_pairs % 2)
            odd = row[2 * j + 1] if full else draw(rng, 32767)
            high_last = (j == pairs - 1 and full) or (j == pairs - 2 and n % 2 == 1)
            lines.append(" ".join(str(v) for v in (
                gap, int(vertical_high), level, row_index & 7, buffer, row[2 * j], odd, int(full),
                int(j == 0), int(j == pairs - 1), int(high_last), j, low[j],
                high[j] if full else 0)))
        previous_pairs = pairs
        bands = (("LH", low), ("HH", high)) if vertical_high else (("LL", low), ("HL", high))
        for band, coefficients in bands:
            if band == "LL" and level != 3:
                continue
            for b, tdata, tlast in model._row_beats(coefficients, 2):
                tuser = ((level + 2) << 13) | (model.BAND_CODE[band] << 11) | ((row_index & 7) << 8) | (b & 0xFF)
                beats.append(f"{level} {model.BAND_CODE[band]} {tdata} {tuser} {int(tlast)}")
        samples += n
    with open(os.path.join(folder, "rows.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "beats.txt"), "w") as out:
        out.write("\n".join(beats) + "\n")
    return len(lengths), samples, len(beats)


def main():
    parser = argparse.ArgumentParser(description="Vectors of the lx_lane and lx_horz testbenches")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=6, help="column pairs per height")
    parser.add_argument("--random", type=int, default=6000, help="pairs of unrelated states")
    parser.add_argument("--rows", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    columns = check_heights(rng, [n for n in range(41, 71) for _ in range(4)] + [128, 4095])
    SATURATED[:] = [0, 0]
    pairs = write_lane(os.path.join(args.folder, "lane.txt"), rng, range(1, 41), args.rounds,
                       args.random)
    print(f"lane: {columns} columns of heights 41 to 70, 128 and 4095 match the reference; "
          f"{SATURATED[0]} of the vectors' {SATURATED[1]} half-steps clamp")
    rows, samples, beats = write_rows(args.folder, rng, args.rows)
    print(f"vectors: {pairs} lane pairs, {rows} rows of {samples} samples, {beats} beats")


if __name__ == "__main__":
    main()
