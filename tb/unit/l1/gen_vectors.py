#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : level-1 path vectors from the reference model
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

# Tile sets, as (width, height) lists
SETS = {
    "sweep": [(w, h) for w in (64, 68, 512, 2048) for h in list(range(1, 10)) + [17, 32]],
    "short": [(w, h) for w in (64, 68) for h in (1, 2, 3, 4, 5, 6, 9, 17)] + [(2044, 7), (2048, 2)],
    "workload": [(512, 128)],
    "wide_odd": [(2044, h) for h in (1, 5, 8)],
}


# ===========================================================================
# Tiles
# ===========================================================================

def make_tile(rng, width, height, pattern, signed):
    if pattern == "random":
        tile = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
    elif pattern == "extreme":
        tile = [[rng.choice((0, 1023)) for _ in range(width)] for _ in range(height)]
    else:
        tile = [[1023 if (r + c) % 2 else 0 for c in range(width)] for r in range(height)]
    if signed and pattern != "random":
        # Most negative and most positive two's complement samples
        tile = [[512 if v == 0 else 511 for v in row] for row in tile]
    return tile


def beats_register(rng, width):
    beats = width // 4
    # A short write on the narrowest tiles checks the clamp
    if beats == 16 and rng.random() < 0.5:
        return rng.choice((0, 5, 15))
    return beats


def config_writes(cfg, rng):
    writes = [
        (model.REG_BEATS, cfg.beats),
        (model.REG_HEIGHT, cfg.height),
        (model.REG_FORMAT, int(cfg.signed)),
    ]
    if rng.random() < 0.3:
        writes.append((0x1F, rng.getrandbits(32)))
    rng.shuffle(writes)
    return [(1, ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)) for address, data in writes]


# ===========================================================================
# Expected streams
# ===========================================================================

def ll1_words(result, lanes):
    # LANES/2 values a word: pairs at four lanes, single values at two
    per_word = lanes // 2
    words = []
    for row in result.subbands[(1, "LL")]:
        for b in range(0, len(row), per_word):
            word = 0
            for k in range(per_word):
                word |= (row[b + k] & 0xFFFF) << (16 * k)
            words.append((word, int(b + per_word == len(row))))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build(directory, tiles, seed, lanes):
    rng = random.Random(seed)
    directory.mkdir(parents=True, exist_ok=True)

    inputs = []
    shapes = []
    expected = {band: [] for band in BANDS}
    pairs = []
    pending = None

    for index, (width, height) in enumerate(tiles):
        signed = rng.random() < 0.4
        pattern = rng.choices(("random", "extreme", "checker"), (6, 2, 1))[0]
        cfg = model.Config(beats=beats_register(rng, width), height=height, signed=signed)
        tile = make_tile(rng, width, height, pattern, signed)
        result = model.transform(tile, cfg)

        # The first tile's registers go ahead of it, every later tile's
        # registers go in the middle of the tile before it
        if pending is None:
            inputs.extend(config_writes(cfg, rng))
        else:
            inputs[pending:pending] = config_writes(cfg, rng)

        data = [(user, tdata) for user, tdata, _ in model.input_beats(tile, cfg)]
        split = len(inputs) + min(len(data), width // 4 + 3)
        inputs.extend(data)
        pending = split

        shapes.append((width // 4, height))
        for band, beats in model.l1_beats(result).items():
            for tdata, tuser, tlast in beats:
                expected[band].append((tuser << 68) | (tlast << 64) | tdata)
        pairs.extend(ll1_words(result, lanes))

    write_hex(directory / "input.hex", [(user << 64) | tdata for user, tdata in inputs], 17)
    write_hex(directory / "tiles.hex", [(b << 12) | h for b, h in shapes], 6)
    for band in BANDS:
        write_hex(directory / f"{band.lower()}.hex", expected[band], 21)
    write_hex(directory / "ll.hex", [(last << 32) | word for word, last in pairs], 9)
    with open(directory / "counts.txt", "w") as handle:
        counts = [len(inputs), len(shapes)] + [len(expected[b]) for b in BANDS]
        counts += [len(pairs), lanes]
        handle.write(" ".join(str(c) for c in counts) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Level-1 path vectors")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--set", choices=sorted(SETS), default="sweep")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    options = parser.parse_args()
    build(options.directory, SETS[options.set], options.seed, options.lanes)


if __name__ == "__main__":
    main()
