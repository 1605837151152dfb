#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : vectors of the split-step trial benches
# ===========================================================================

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dwtm_model as model  # noqa: E402

KIND_LOAD = 0
KIND_EVEN = 1
KIND_TOP2 = 2
KIND_TOP4 = 3
KIND_COPY = 4

SPANS = (8, 2048, 4000, 32767)


def h(a, b, k):
    return int(model.half_step(int(a), int(b), k))


def draw(rng, span):
    return rng.randint(-span, span) if span < 32767 else rng.randint(-32768, 32767)


def extreme(rng):
    return rng.choice((-32768, -32767, 32767, 32766, -20000, 20000, 0))


# ===========================================================================
# Lane 2
# ===========================================================================

def split_even(kind, x, state):
    # Arithmetic of one even pass, from the model's half-step and scaling
    a, q, t, u = state
    d1 = h(a, x, model.ALPHA)
    s1 = h(q, d1, model.BETA)
    if kind == KIND_TOP2:
        s1 = h(s1, d1, model.BETA)
    d2 = h(t, s1, model.GAMMA)
    s2 = h(u, d2, model.DELTA)
    if kind == KIND_TOP4:
        s2 = h(s2, d2, model.DELTA)
    return (x, d1, s1, d2), int(model.scale(s2, model.INV_K))


def lane2_pass(kind, x, state):
    # (write-back fields or None, low sample or None)
    a, q, t, u = state
    if kind == KIND_LOAD:
        return (x, x, t, u), None
    if kind == KIND_COPY:
        return None, x
    fields, low = split_even(kind, x, state)
    return fields, (None if kind == KIND_TOP2 else low)


def tile_passes(rng, columns, rows, span):
    # Every lane-2 pass of a tile, with the state and the results taken
    # from the reference model's own trace of the vertical lifting
    tile = np.array([[draw(rng, span) if rng.random() > 0.05 else extreme(rng)
                      for _ in range(columns)] for _ in range(rows)], dtype=np.int64)
    trace = {}
    low, _ = model.lift_axis0(tile, lambda name, values: trace.__setitem__(name, values.copy()))
    passes = []
    for r in range(0, rows, 2):
        m = r // 2
        words = []
        for c in range(columns):
            x = int(tile[r, c])
            spare = (draw(rng, 32767), draw(rng, 32767), draw(rng, 32767), draw(rng, 32767))
            if rows == 1:
                kind, state, fields, out = KIND_COPY, spare, None, int(low[0, c])
            elif r == 0:
                kind, state = KIND_LOAD, spare
                fields, out = (x, x, spare[2], spare[3]), None
            else:
                kind = KIND_TOP2 if m == 1 else KIND_TOP4 if m == 2 else KIND_EVEN
                a = trace["P"][m - 1, c]
                q = tile[0, c] if m == 1 else trace["Q"][m - 1, c]
                t = spare[2] if m == 1 else trace["T"][m - 2, c]
                u = spare[3] if m == 1 else trace["s1"][0, c] if m == 2 else trace["U"][m - 2, c]
                state = tuple(int(v) for v in (a, q, t, u))
                d2 = h(t, trace["s1"][m - 1, c], model.GAMMA) if m == 1 else trace["d2"][m - 2, c]
                fields = tuple(int(v) for v in (x, trace["d1"][m - 1, c], trace["s1"][m - 1, c], d2))
                out = int(low[m - 2, c]) if m >= 2 else None
            if lane2_pass(kind, x, state) != (fields, out):
                raise SystemExit(f"lane-2 arithmetic differs from the trace at row {r}, column {c}")
            words.append((kind, x, state, fields, out))
        passes.append(words)
    return passes


def random_passes(rng, count):
    # Unrelated states of full range, which saturate often
    passes = []
    for _ in range(count):
        kind = rng.choice((KIND_LOAD, KIND_EVEN, KIND_TOP2, KIND_TOP4, KIND_COPY))
        words = []
        for _ in range(2):
            x = draw(rng, 32767) if rng.random() > 0.3 else extreme(rng)
            state = tuple(draw(rng, 32767) if rng.random() > 0.3 else extreme(rng) for _ in range(4))
            fields, out = lane2_pass(kind, x, state)
            words.append((kind, x, state, fields, out))
        passes.append([words])
    return passes


def write_lane2(path, rng, tiles, randoms):
    lines = []
    cycles = []
    for _ in range(tiles):
        columns = 2 * rng.randint(1, 6)
        rows = rng.choice((1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 17, rng.randint(10, 40)))
        for words in tile_passes(rng, columns, rows, rng.choice(SPANS)):
            cycles += [words[2 * j:2 * j + 2] for j in range(columns // 2)]
    for words in random_passes(rng, randoms):
        cycles += words
    for pair in cycles:
        kind = pair[0][0]
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
        fields = [value for column in pair for value in (column[1], *column[2])]
        has_wb = pair[0][3] is not None
        has_low = pair[0][4] is not None
        wb = [v for column in pair for v in (column[3] if has_wb else (0, 0, 0, 0))]
        low = [column[4] if has_low else 0 for column in pair]
        lines.append(" ".join(str(v) for v in (gap, kind, *fields, int(has_wb), *wb, int(has_low), *low)))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(lines)


# ===========================================================================
# Row pipe
# ===========================================================================

def write_rows(path, rng, rows):
    lengths = [1, 2, 3, 1, 1, 2, 4, 5, 3, 1]
    lengths += [rng.choice((1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 31, 64, 127, rng.randint(1, 300))) for _ in range(rows)]
    lines = []
    samples = 0
    for n in lengths:
        span = rng.choice(SPANS)
        row = [draw(rng, span) if rng.random() > 0.05 else extreme(rng) for _ in range(n)]
        low, high = model.lift_1d(row)
        # Rows back to back by default, with gaps between and inside rows
        gapped = rng.random() < 0.3
        for j in range(0, n, 2):
            full = j + 1 < n
            gap = rng.randint(1, 3) if gapped and rng.random() < 0.4 else 0
            odd = row[j + 1] if full else draw(rng, 32767)
            lines.append(" ".join(str(v) for v in (
                gap, row[j], odd, int(full), int(j == 0), int(j + 2 >= n),
                low[j // 2], high[j // 2] if full else 0)))
        samples += n
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(lengths), samples


def main():
    parser = argparse.ArgumentParser(description="Vectors of the lane-2 and row pipe benches")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=300)
    parser.add_argument("--random", type=int, default=4000)
    parser.add_argument("--rows", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    words = write_lane2(os.path.join(args.folder, "lane2.txt"), rng, args.tiles, args.random)
    rows, samples = write_rows(os.path.join(args.folder, "rows.txt"), rng, args.rows)
    print(f"vectors: {words} lane-2 words, {rows} rows of {samples} samples")


if __name__ == "__main__":
    main()
