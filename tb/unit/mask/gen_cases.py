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
import mask_schedule  # noqa: E402
import two_lane  # noqa: E402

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
    bands = {}
    for key in model.OUTPUT_BANDS:
        cols, rows = model.subband_size(width, height, *key)
        values = [[rng.choice((-32768, 32767, -1, 0, rng.randrange(-32768, 32768)))
                   for _ in range(cols)] for _ in range(rows)]
        bands[key] = np.array(values, dtype=np.int64).reshape(rows, cols)
    return bands


def tile_subbands(cfg, tile, width, height):
    result = model.transform(tile.tolist(), cfg)
    bands = {key: np.array(result.subbands[key], dtype=np.int64).reshape(
        model.subband_size(width, height, *key)[::-1]) for key in model.OUTPUT_BANDS}
    for key in model.OUTPUT_BANDS:
        assert model.codeblock_scales(bands[key], key, cfg) == result.scales[key]
    return bands


def l1_stream(bands, beats):
    # (index, row, beat, last, tdata) per level-1 subband, raster order
    streams = {}
    for index, band in enumerate(model.DETAIL_BANDS):
        data = bands[(1, band)]
        entries = []
        for r in range(data.shape[0]):
            for b, tdata, tlast in model._row_beats(list(data[r]), 4):
                entries.append((index, r, b, tlast, tdata))
        streams[index] = entries
    return streams


def lx_stream(bands):
    # (tuser, tlast, tdata) per subband of levels 2 to 5, raster order
    streams = {}
    for key in model.OUTPUT_BANDS[3:]:
        level, band = key
        data = bands[key]
        entries = []
        for r in range(data.shape[0]):
            for b, tdata, tlast in model._row_beats(list(data[r]), 2):
                tuser = (level << 13) | (model.BAND_CODE[band] << 11) | ((r & 7) << 8) | b
                entries.append((tuser, tlast, tdata))
        streams[model.band_index(*key)] = entries
    return streams


def two_lane_l1_beats(beats, height):
    # d1 beats of the two-lane level-1 model, HH1 one cycle ahead of LH1
    tile = two_lane.run_tile(4 * beats, height, 0, two_lane.Settings(), two_lane.Source(),
                             two_lane.Lines())
    out = sorted((cycle, mask_schedule.L1_INDEX[band], row, beat, last)
                 for cycle, band, row, beat, last, _ in tile.placed)
    for (cycle, index, *_), (later, later_index, *_) in zip(out, out[1:]):
        assert later > cycle and (later > cycle + 1 or later_index != index), (cycle, later)
    return out


def scheduled(beats, height, l1, lx, lanes):
    # Beats at the cycles of the level-1 and levels 2 to 5 cycle models. The
    # two-lane levels 2 to 5 engine is the four-lane one at half the rate.
    if lanes == 2:
        l1_timing = two_lane_l1_beats(beats, height)
        lx_timing = [(2 * entry[0],) + entry[1:] for entry in mask_schedule.lx_beats(beats, height)]
    else:
        l1_timing = mask_schedule.l1_beats(beats, height)
        lx_timing = mask_schedule.lx_beats(beats, height)
    l1_out = []
    taken = {}
    for cycle, index, row, beat, last in l1_timing:
        entry = l1[index][taken.get(index, 0)]
        taken[index] = taken.get(index, 0) + 1
        assert entry[1:4] == (row, beat, last)
        l1_out.append((cycle,) + entry)
    lx_out = []
    taken = {}
    for cycle, index, row, beat, last in lx_timing:
        entry = lx[index][taken.get(index, 0)]
        taken[index] = taken.get(index, 0) + 1
        assert (entry[0] & 0xFF, entry[1]) == (beat, last)
        lx_out.append((cycle,) + entry)
    assert sum(len(v) for v in l1.values()) == len(l1_out)
    assert sum(len(v) for v in lx.values()) == len(lx_out)
    return l1_out, lx_out


def write_case(path, cfg, bands, timing, lanes):
    effective = cfg.effective()
    scales = {key: model.codeblock_scales(bands[key], key, cfg) for key in model.OUTPUT_BANDS}
    words = model.cbs_beats(model.Result(0, 0, {}, scales))
    l1 = l1_stream(bands, effective.beats)
    lx = lx_stream(bands)
    # Random timing keeps the engines' order of beats and drops their cycles,
    # because the unit counts the rows of a level's subbands together
    l1_entries, lx_entries = scheduled(effective.beats, effective.height, l1, lx, lanes)
    if not timing["realistic"]:
        l1_entries = [(-1,) + e[1:] for e in l1_entries]
        lx_entries = [(-1,) + e[1:] for e in lx_entries]
    with open(path, "w") as out:
        out.write("%d %d %d %d %d %d %d %d %d %d\n" % (
            effective.beats, effective.height, cfg.epsilon, effective.mag_shift,
            timing["idle"], timing["stall"], timing["ready"], timing["reset_after"],
            int(timing["realistic"]), timing["lx_rate"]))
        out.write(" ".join("%04x" % (w & 0xFFFF) for w in effective.logw) + "\n")
        for slope, base in effective.pwl:
            out.write("%08x\n" % ((slope << 16) | base))
        out.write("%d\n" % len(l1_entries))
        for cycle, index, row, beat, last, tdata in l1_entries:
            out.write("%d %d %d %d %d %016x\n" % (cycle, index + 1, row, beat, last, tdata))
        out.write("%d\n" % len(lx_entries))
        for cycle, tuser, tlast, tdata in lx_entries:
            out.write("%d %04x %d %08x\n" % (cycle, tuser, tlast, tdata))
        for key in model.OUTPUT_BANDS:
            out.write("%d\n" % len(words[key]))
            for word in words[key]:
                out.write("%08x\n" % word)
    return sum(len(w) for w in words.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.outdir, exist_ok=True)

    # Realistic timing follows the engines' cycle models in gated cycles.
    # Random timing sends the level-1 beats in order with random gaps and
    # levels 2 to 5 beats of random levels at lx_rate percent of the cycles.
    timings = (
        {"idle": 0, "stall": 0, "ready": 100, "reset_after": 0, "realistic": 1, "lx_rate": 0},
        {"idle": 30, "stall": 5, "ready": 70, "reset_after": 0, "realistic": 0, "lx_rate": 30},
        {"idle": 0, "stall": 15, "ready": 40, "reset_after": 0, "realistic": 1, "lx_rate": 0},
        {"idle": 5, "stall": 3, "ready": 90, "reset_after": 0, "realistic": 0, "lx_rate": 60},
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
            cfg.logw = tuple(rng.randrange(-20000, 20000) for _ in range(16))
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
                bands = tile_subbands(cfg, tile, width, height)
            timing = dict(timings[(index + index // 4) % len(timings)])
            name = os.path.join(args.outdir, "case%02d_w%d_h%d.txt" % (index, width, height))
            count = write_case(name, cfg, bands, timing, args.lanes)
            cases.append(name)
            print("%s eps %d shift %d scales %d" % (os.path.basename(name), cfg.epsilon,
                                                     cfg.mag_shift, count))
            index += 1

    # The tallest tiles reach 12-bit row numbers and codeblock row 63
    if not args.quick:
        for width, realistic in ((64, 1), (68, 1), (68, 0)):
            cfg = model.Config(beats=width // 4, height=4095, epsilon=EPSILONS[index % 3],
                               mag_shift=5, logw=tuple(rng.randrange(-20000, 20000)
                                                       for _ in range(16)))
            cfg.pwl = knee_pwl(rng)
            bands = tile_subbands(cfg, busy_tile(rng, width, 4095), width, 4095)
            timing = {"idle": 5, "stall": 5, "ready": 80, "reset_after": 0,
                      "realistic": realistic, "lx_rate": 50}
            name = os.path.join(args.outdir, "case%02d_w%d_h4095.txt" % (index, width))
            count = write_case(name, cfg, bands, timing, args.lanes)
            cases.append(name)
            print("%s eps %d shift %d scales %d" % (os.path.basename(name), cfg.epsilon,
                                                     cfg.mag_shift, count))
            index += 1

    # A tile abandoned by a reset, then a full tile with the same geometry
    cfg = model.Config(beats=128, height=64, epsilon=256, logw=tuple(range(-800, 800, 100)))
    cfg.pwl = knee_pwl(rng)
    bands = extreme_subbands(rng, 512, 64)
    timing = {"idle": 10, "stall": 5, "ready": 80, "reset_after": 3000, "realistic": 0,
              "lx_rate": 40}
    middle = len(cases) // 2
    name = os.path.join(args.outdir, "case%02d_reset.txt" % index)
    write_case(name, cfg, bands, timing, args.lanes)
    cases.insert(middle, name)
    index += 1
    timing = {"idle": 10, "stall": 5, "ready": 80, "reset_after": 0, "realistic": 0,
              "lx_rate": 40}
    name = os.path.join(args.outdir, "case%02d_after_reset.txt" % index)
    write_case(name, cfg, extreme_subbands(rng, 512, 64), timing, args.lanes)
    cases.insert(middle + 1, name)

    with open(os.path.join(args.outdir, "cases.lst"), "w") as out:
        for name in cases:
            out.write(name + "\n")


if __name__ == "__main__":
    main()
