#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : horizontal engine vectors from the reference model
# ===========================================================================

import argparse
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import dwtm_model as model  # noqa: E402

BANDS = model.DETAIL_BANDS
WIDTHS = (64, 68, 512, 2044, 2048)
PATTERNS = ("random", "extreme", "checker", "columns", "ramp")


# ===========================================================================
# Tiles
# ===========================================================================

def make_tile(rng, width, height, pattern):
    if pattern == "random":
        return [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
    if pattern == "extreme":
        return [[rng.choice((0, 1023)) for _ in range(width)] for _ in range(height)]
    if pattern == "checker":
        return [[1023 if (r + c) % 2 else 0 for c in range(width)] for r in range(height)]
    if pattern == "columns":
        # Alternate columns drive the row high band to its largest values
        return [[1023 if c % 2 else 0 for c in range(width)] for r in range(height)]
    return [[(37 * c + 11 * r) % 1024 for c in range(width)] for r in range(height)]


def tile_list(rng, count):
    if count == 0:
        # Every legal width once, two lines each
        return [(width, 2, rng.choice(PATTERNS), rng.random() < 0.4) for width in range(64, 2049, 4)]
    tiles = []
    for width in WIDTHS:
        heights = [1, 2, 3, 4] + [rng.randrange(5, 10) for _ in range(count)]
        if width >= 2044:
            heights = [1, 4, rng.randrange(5, 8)]
        for height in heights:
            tiles.append((width, height, rng.choice(PATTERNS), rng.random() < 0.4))
    rng.shuffle(tiles)
    return tiles


# ===========================================================================
# Rows and expected streams
# ===========================================================================

def vertical_rows(tile, signed):
    # Rows in the order of the vertical engine: low 0, high 0, low 1, ...
    samples = 4 * model.dc_shift(np.asarray(tile, dtype=np.int64), signed)
    low, high = model.lift_axis0(samples)
    rows = []
    for r in range(low.shape[0]):
        rows.append((0, [int(v) for v in low[r]]))
        if r < high.shape[0]:
            rows.append((1, [int(v) for v in high[r]]))
    return rows, samples


def tie_row(rng, width):
    # Products of exactly one half: even samples of +-8192 for alpha, some
    # d1 set to 2048 modulo 4096 for beta and some s1 to 4096 for gamma,
    # by the choice of the odd samples
    pairs = width // 2
    while True:
        kinds = [rng.choices(("alpha", "beta", "gamma", "free"), (15, 30, 25, 30))[0] for _ in range(pairs)]
        even = []
        for kind in kinds:
            if kind == "alpha":
                even.append(rng.choice((8192, -8192)))
            elif kind == "gamma":
                even.append(4096 + rng.randrange(-400, 401))
            else:
                even.append(rng.randrange(-3000, 3001))
        odd = []
        d1 = []
        for p in range(pairs):
            following = even[p + 1] if p + 1 < pairs else even[p]
            base = model.R(model.ALPHA * even[p]) + model.R(model.ALPHA * following)
            if kinds[p] == "beta":
                target = 2048 + 4096 * rng.randrange(-2, 2)
            elif kinds[p] == "gamma" and p > 0:
                wanted = 4096 - even[p] - model.R(model.BETA * d1[p - 1])
                guess = wanted * 16384 // model.BETA
                target = next(d for d in range(guess - 64, guess + 64)
                              if model.R(model.BETA * d) == wanted)
            else:
                target = base + rng.randrange(-3000, 3001)
            odd.append(target - base)
            d1.append(target)
        row = [v for pair in zip(even, odd) for v in pair]
        if all(-32768 <= v <= 32767 for v in row) and not saturates(row):
            return late_ties(rng, row) if width <= 128 else row


def late_ties(rng, row):
    # Delta and the scalings see such products only by chance, so one odd
    # sample at a time is swept over a range, all candidates lifted at once
    # as columns, and a candidate that gives the wanted product is kept
    for kind, k, name in (("delta", model.DELTA, "d2"), ("K", model.K, "d2"), ("1/K", model.INV_K, "s2")) * 2:
        p = rng.randrange(len(row) // 2)
        candidates = np.tile(np.asarray(row, dtype=np.int64).reshape(-1, 1), (1, 16384))
        candidates[2 * p + 1] += np.arange(-8192, 8192)
        named = {}
        peaks = []

        def trace(step, values):
            named[step] = values
            peaks.append(np.abs(values).max(axis=0))

        model.lift_axis0(candidates, trace)
        fits = (((k * named[name]) & 0x3FFF) == 0x2000).any(axis=0)
        fits &= np.max(peaks, axis=0) < 32767
        fits &= np.abs(candidates).max(axis=0) <= 32767
        choices = np.flatnonzero(fits)
        if choices.size:
            row = [int(v) for v in candidates[:, rng.choice(choices.tolist())]]
    return row


def saturates(row):
    limits = []
    model.lift_axis0(np.asarray(row, dtype=np.int64).reshape(-1, 1),
                     lambda name, values: limits.append(int(np.abs(values).max())))
    return max(limits) >= 32767


def count_ties(row, ties):
    # Taps whose product with the step constant ends in exactly one half
    def tie(value, k):
        return (k * value) & 0x3FFF == 0x2000

    named = {}
    model.lift_axis0(np.asarray(row, dtype=np.int64).reshape(-1, 1),
                     lambda name, values: named.setdefault(name, values.ravel().tolist()))
    for name, k, values in (("alpha", model.ALPHA, row[0::2]), ("beta", model.BETA, named["d1"]),
                            ("gamma", model.GAMMA, named["s1"]), ("delta", model.DELTA, named["d2"]),
                            ("K", model.K, named["d2"]), ("1/K", model.INV_K, named["s2"])):
        ties[name] = ties.get(name, 0) + sum(tie(int(v), k) for v in values)


def beat_words(row, band_row):
    words = []
    count = (len(row) + 3) // 4
    for b in range(count):
        chunk = list(row[4 * b:4 * b + 4]) + [0] * (4 - len(row[4 * b:4 * b + 4]))
        data = 0
        for i, value in enumerate(chunk):
            data |= (value & 0xFFFF) << (16 * i)
        last = int(b == count - 1)
        words.append((last << 83) | ((band_row & 0x7FF) << 72) | ((b & 0xFF) << 64) | data)
    return words


def build(directory, lanes, seed, count):
    rng = random.Random(seed)
    directory.mkdir(parents=True, exist_ok=True)

    rows_out = []
    values = []
    expected = {band: [] for band in BANDS}
    ll1 = []

    ties = {}
    groups = tile_list(rng, count)
    if count:
        groups += [(64, 8, "ties", False), (68, 8, "ties", False), (512, 4, "ties", False)]
    for width, height, pattern, signed in groups:
        if pattern == "ties":
            # Synthetic rows, outside the range of a real tile's rows
            rows = [(r % 2, tie_row(rng, width)) for r in range(height)]
            reference = None
        else:
            tile = make_tile(rng, width, height, pattern)
            rows, samples = vertical_rows(tile, signed)
            # The two-dimensional path of the model gives the same subbands
            reference = model.dwt_level(samples)

        band_rows = {"LL": [], "HL": [], "LH": [], "HH": []}
        for index, (high, row) in enumerate(rows):
            rows_out.append((int(index == 0), high, len(row) // 2))
            values.extend(row)
            low_out, high_out = model.lift_1d(row)
            count_ties(row, ties)
            if high:
                band_rows["LH"].append(low_out)
                band_rows["HH"].append(high_out)
            else:
                band_rows["LL"].append(low_out)
                band_rows["HL"].append(high_out)

        if reference is not None:
            for name, subband in zip(("LL", "HL", "LH", "HH"), reference):
                if band_rows[name] != subband.tolist():
                    sys.exit(f"gen_vectors: row lifting differs from the model's level for {name}")

        for band in BANDS:
            for r, row in enumerate(band_rows[band]):
                expected[band].extend(beat_words(row, r))
        per_word = lanes // 2
        for row in band_rows["LL"]:
            for b in range(0, len(row), per_word):
                word = 0
                for i in range(per_word):
                    word |= (row[b + i] & 0xFFFF) << (16 * i)
                last = int(b + per_word == len(row))
                ll1.append((last << (16 * per_word)) | word)

    with open(directory / "rows.txt", "w") as handle:
        handle.write(f"{len(rows_out)} {len(values)} {len(ll1)} "
                     + " ".join(str(len(expected[b])) for b in BANDS) + "\n")
        for tile_first, high, pairs in rows_out:
            handle.write(f"{tile_first} {high} {pairs}\n")
    with open(directory / "values.hex", "w") as handle:
        for value in values:
            handle.write(f"{value & 0xFFFF:04x}\n")
    with open(directory / "ll1.hex", "w") as handle:
        digits = (16 * (lanes // 2) + 1 + 3) // 4
        for word in ll1:
            handle.write(f"{word:0{digits}x}\n")
    for band in BANDS:
        with open(directory / f"{band.lower()}.hex", "w") as handle:
            for word in expected[band]:
                handle.write(f"{word:021x}\n")
    print(f"vectors: {len(rows_out)} rows, {len(values)} values, {len(ll1)} LL1 words, "
          + ", ".join(f"{len(expected[b])} {b}1 beats" for b in BANDS))
    print("ties: " + ", ".join(f"{name} {number}" for name, number in ties.items()))


def main():
    parser = argparse.ArgumentParser(description="Horizontal engine vectors")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3,
                        help="random heights a width; 0 gives every width from 64 to 2048 once")
    options = parser.parse_args()
    build(options.directory, options.lanes, options.seed, options.count)


if __name__ == "__main__":
    main()
