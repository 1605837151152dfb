#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : masking unit test cases from the reference model
# ===========================================================================

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dwtm_model as model  # noqa: E402

WIDTHS = (64, 68, 512, 2048)
HEIGHTS = (1, 2, 3, 7, 64, 65, 128)
EPSILONS = (1, 256, 65535)


# Contrast tables
def steep_pwl(rng):
    # Large slopes and bases reach the 65535 clamp
    return [(rng.randrange(0, 65536), rng.randrange(0, 65536)) for _ in range(32)]


def knee_pwl(rng):
    table = []
    base = 0
    for k in range(32):
        slope = rng.choice((0, 512, 1024, 4096, 9000, 20000))
        table.append((slope, base & 0xFFFF))
        base += slope
    return table


# Tiles
def smooth_tile(rng, width, height):
    columns = np.arange(width)
    rows = np.arange(height)[:, None]
    ramp = (columns * 3 + rows * 5) % 1024
    noise = np.array([[rng.randrange(-40, 41) for _ in range(width)] for _ in range(height)])
    return np.clip(ramp + noise, 0, 1023)


def busy_tile(rng, width, height):
    tile = np.zeros((height, width), dtype=np.int64)
    for r0 in range(0, height, 16):
        for c0 in range(0, width, 16):
            level = rng.randrange(0, 1024)
            spread = rng.choice((0, 4, 64, 512))
            block = tile[r0:r0 + 16, c0:c0 + 16]
            low = max(0, level - spread)
            high = min(1023, level + spread)
            block[:, :] = [[rng.randrange(low, high + 1) for _ in range(block.shape[1])]
                           for _ in range(block.shape[0])]
    return tile


# Synthetic subbands stress the magnitude clamp, which a 10-bit tile rarely reaches
def extreme_subbands(rng, width, height):
    columns = width // 2
    shapes = {"HL": ((height + 1) // 2, columns), "LH": (height // 2, columns),
              "HH": (height // 2, columns)}
    bands = {}
    for band, (rows, cols) in shapes.items():
        values = [[rng.choice((-32768, 32767, -1, 0, rng.randrange(-32768, 32768)))
                   for _ in range(cols)] for _ in range(rows)]
        bands[band] = np.array(values, dtype=np.int64).reshape(rows, cols)
    return bands


def write_case(path, cfg, bands, timing):
    effective = cfg.effective()
    scales = {band: model.codeblock_scales(bands[band], band, cfg) for band in model.DETAIL_BANDS}
    words = model.cbs_beats(model.Result(0, 0, {}, scales))
    with open(path, "w") as out:
        out.write("%d %d %d %d %d %d %d %d %d %d %d\n" % (
            effective.beats, effective.height, cfg.epsilon, effective.mag_shift,
            cfg.logw[0] & 0xFFFF, cfg.logw[1] & 0xFFFF, cfg.logw[2] & 0xFFFF,
            timing["idle"], timing["stall"], timing["ready"], timing["reset_after"]))
        for slope, base in effective.pwl:
            out.write("%08x\n" % ((slope << 16) | base))
        for band in model.DETAIL_BANDS:
            data = np.asarray(bands[band], dtype=np.int64)
            rows = data.shape[0] if data.size else 0
            per_row = (effective.beats + 1) // 2
            out.write("%d %d\n" % (rows, per_row))
            for r in range(rows):
                for _, tdata, _ in model._row_beats(list(data[r]), 4):
                    out.write("%016x\n" % tdata)
        for band in model.DETAIL_BANDS:
            out.write("%d\n" % len(words[band]))
            for word in words[band]:
                out.write("%08x\n" % word)
    return sum(len(w) for w in words.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.outdir, exist_ok=True)

    timings = (
        {"idle": 0, "stall": 0, "ready": 100, "reset_after": 0},
        {"idle": 30, "stall": 5, "ready": 70, "reset_after": 0},
        {"idle": 5, "stall": 15, "ready": 40, "reset_after": 0},
    )
    cases = []
    index = 0
    widths = WIDTHS[:2] if args.quick else WIDTHS
    heights = HEIGHTS[:4] if args.quick else HEIGHTS
    for width in widths:
        for height in heights:
            cfg = model.Config(beats=width // 4, height=height)
            cfg.epsilon = EPSILONS[index % 3]
            cfg.mag_shift = rng.choice((0, 2, 5, 5, 9, 15))
            cfg.logw = tuple(rng.randrange(-20000, 20000) for _ in range(3))
            table = index % 3
            if table == 1:
                cfg.pwl = steep_pwl(rng)
            elif table == 2:
                cfg.pwl = knee_pwl(rng)
            kind = index % 4
            if kind == 3:
                bands = extreme_subbands(rng, width, height)
            else:
                tile = smooth_tile(rng, width, height) if kind == 0 else busy_tile(rng, width, height)
                result = model.transform(tile.tolist(), cfg)
                bands = {b: np.array(result.subbands[(1, b)], dtype=np.int64).reshape(
                    model.subband_size(width, height, 1, b)[::-1]) for b in model.DETAIL_BANDS}
                expected = model.codeblock_scales(bands["HL"], "HL", cfg)
                assert expected == result.scales["HL"]
            timing = dict(timings[index % len(timings)])
            name = os.path.join(args.outdir, "case%02d_w%d_h%d.txt" % (index, width, height))
            count = write_case(name, cfg, bands, timing)
            cases.append(name)
            print("%s eps %d shift %d scales %d" % (os.path.basename(name), cfg.epsilon,
                                                     cfg.mag_shift, count))
            index += 1

    # A tile abandoned by a reset, then a full tile with the same geometry
    cfg = model.Config(beats=128, height=64, epsilon=256, logw=(100, -200, 300))
    cfg.pwl = knee_pwl(rng)
    bands = extreme_subbands(rng, 512, 64)
    timing = {"idle": 10, "stall": 5, "ready": 80, "reset_after": 3000}
    middle = len(cases) // 2
    name = os.path.join(args.outdir, "case%02d_reset.txt" % index)
    write_case(name, cfg, bands, timing)
    cases.insert(middle, name)
    index += 1
    timing = {"idle": 10, "stall": 5, "ready": 80, "reset_after": 0}
    name = os.path.join(args.outdir, "case%02d_after_reset.txt" % index)
    write_case(name, cfg, extreme_subbands(rng, 512, 64), timing)
    cases.insert(middle + 1, name)

    with open(os.path.join(args.outdir, "cases.lst"), "w") as out:
        for name in cases:
            out.write(name + "\n")


if __name__ == "__main__":
    main()
