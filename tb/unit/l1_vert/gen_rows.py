#!/usr/bin/env python3
# ===========================================================================
# gen_rows.py : level-1 vertical row vectors from the reference model
# ===========================================================================

import argparse
import pathlib
import random
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE.parent / "l1"))

import dwtm_model as model  # noqa: E402
from gen_vectors import beats_register, config_writes, make_tile, write_hex  # noqa: E402

WIDTHS = (64, 68, 512, 2044, 2048)

# Tile sets, as (width, height) lists
SETS = {
    "sweep": [(w, h) for w in WIDTHS for h in list(range(1, 10)) + [17]],
    "short": [(w, h) for w in (64, 68) for h in (1, 2, 3, 4, 5, 6, 9, 17)]
             + [(2044, 7), (2048, 2), (2044, 1)],
    "workload": [(512, 128)],
    "every": [(w, 2 + (w // 4) % 4) for w in range(64, 2049, 4)],
}


# ===========================================================================
# Expected rows
# ===========================================================================

def row_slots(row, lanes):
    # One entry a slot: {last, second, first, value of lane L-1 .. lane 0}
    slots = []
    count = len(row) // lanes
    for s in range(count):
        word = 0
        for lane in range(lanes):
            word |= (int(row[lanes * s + lane]) & 0xFFFF) << (16 * lane)
        flags = int(s == 0) | (int(s == 1) << 1) | (int(s == count - 1) << 2)
        slots.append((flags << (16 * lanes)) | word)
    return slots


def vertical_rows(tile, cfg):
    cfg = cfg.effective()
    samples = 4 * model.dc_shift(np.asarray(tile, dtype=np.int64), cfg.signed)
    return model.lift_axis0(samples)


def build(directory, tiles, seed, lanes):
    rng = random.Random(seed)
    directory.mkdir(parents=True, exist_ok=True)

    inputs = []
    shapes = []
    low = []
    high = []
    pending = None

    for width, height in tiles:
        signed = rng.random() < 0.4
        pattern = rng.choices(("random", "extreme", "checker"), (6, 2, 1))[0]
        cfg = model.Config(beats=beats_register(rng, width), height=height, signed=signed)
        tile = make_tile(rng, width, height, pattern, signed)
        v_low, v_high = vertical_rows(tile, cfg)

        # Later tiles' registers go in the middle of the tile before
        if pending is None:
            inputs.extend(config_writes(cfg, rng))
        else:
            inputs[pending:pending] = config_writes(cfg, rng)
        data = [(user, tdata) for user, tdata, _ in model.input_beats(tile, cfg)]
        pending = len(inputs) + min(len(data), width // 4 + 3)
        inputs.extend(data)

        low_slots = [s for row in v_low for s in row_slots(row, lanes)]
        high_slots = [s for row in v_high for s in row_slots(row, lanes)]
        shapes.append((width // 4, height, len(low_slots) + len(high_slots)))
        low.extend(low_slots)
        high.extend(high_slots)

    digits = (16 * lanes + 3 + 3) // 4
    write_hex(directory / "input.hex", [(user << 64) | tdata for user, tdata in inputs], 17)
    write_hex(directory / "tiles.hex", [(s << 24) | (b << 12) | h for b, h, s in shapes], 11)
    write_hex(directory / "low.hex", low, digits)
    write_hex(directory / "high.hex", high, digits)
    with open(directory / "counts.txt", "w") as handle:
        handle.write(f"{len(inputs)} {len(shapes)} {len(low)} {len(high)} {lanes}\n")


def main():
    parser = argparse.ArgumentParser(description="Level-1 vertical row vectors")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--set", choices=sorted(SETS), default="sweep")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    options = parser.parse_args()
    build(options.directory, SETS[options.set], options.seed, options.lanes)


if __name__ == "__main__":
    main()
