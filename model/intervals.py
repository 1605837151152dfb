#!/usr/bin/env python3
# ===========================================================================
# intervals.py : level-1 field bounds by affine arithmetic
# ===========================================================================

import argparse
import itertools
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import dwtm_model as m

SAMPLE_MIN = -512
SAMPLE_MAX = 511

# Every coefficient is held as a numerator over 2^FRACTION_BITS, which stays
# exact for up to twelve constant multiplies in a chain
FRACTION_BITS = 14 * 12
ONE = 1 << FRACTION_BITS

# Columns of 1 to 13 rows and rows of 64 columns contain every edge case,
# because no level-1 value depends on a sample more than four places away
HEIGHTS = range(1, 14)
WIDTH = 64

noise_ids = itertools.count()


# ===========================================================================
# Affine forms
# ===========================================================================

class Affine:
    # Sum of numerator/ONE times each symbol, where ("s", row, col) is a
    # sample in [SAMPLE_MIN, SAMPLE_MAX] and ("e", id) a rounding error in
    # [-1/2, 1/2]
    __slots__ = ("terms",)

    def __init__(self, terms):
        self.terms = terms

    @staticmethod
    def sample(row, col):
        return Affine({("s", row, col): 4 * ONE})

    def bounds(self):
        low2 = 0
        high2 = 0
        for key, value in self.terms.items():
            if key[0] == "s":
                low2 += 2 * min(value * SAMPLE_MAX, value * SAMPLE_MIN)
                high2 += 2 * max(value * SAMPLE_MAX, value * SAMPLE_MIN)
            else:
                low2 -= abs(value)
                high2 += abs(value)
        return Fraction(low2, 2 * ONE), Fraction(high2, 2 * ONE)

    def integer_bounds(self):
        low, high = self.bounds()
        return -((-low.numerator) // low.denominator), high.numerator // high.denominator


class Saturation(Exception):
    pass


def rounded_product(b, k):
    # R(k b) = k b / 2^14 + e, with e in [-1/2, 1/2]
    terms = {}
    for key, value in b.terms.items():
        product = k * value
        if product % (1 << 14):
            raise ArithmeticError("fraction bits exhausted")
        terms[key] = product >> 14
    terms[("e", next(noise_ids))] = ONE
    return terms


def checked(form, where):
    low, high = form.integer_bounds()
    if low < -32768 or high > 32767:
        raise Saturation(f"{where} reaches {low}..{high}")
    return form


def half_step(a, b, k, where):
    terms = dict(a.terms)
    for key, value in rounded_product(b, k).items():
        terms[key] = terms.get(key, 0) + value
    return checked(Affine(terms), where)


def scale(b, k, where):
    return checked(Affine(rounded_product(b, k)), where)


def lift(values, record, where):
    # Same steps, order and mirror as dwtm_model.lift_axis0
    n = len(values)
    if n == 1:
        return list(values), []

    y = list(values)
    for parity, k, first, second in m.STEPS:
        for i in range(parity, n, 2):
            lower = y[int(m._mirror(np.array(i - 1), n))]
            upper = y[int(m._mirror(np.array(i + 1), n))]
            partial = half_step(y[i], lower, k, f"{where} {first}[{i}]")
            y[i] = half_step(partial, upper, k, f"{where} {second}[{i}]")
            record(first, i, n, partial)
            record(second, i, n, y[i])

    low = [scale(y[i], m.INV_K, f"{where} low[{i}]") for i in range(0, n, 2)]
    high = [scale(y[i], m.K, f"{where} high[{i}]") for i in range(1, n, 2)]
    for j, form in enumerate(low):
        record("low", 2 * j, n, form)
    for j, form in enumerate(high):
        record("high", 2 * j + 1, n, form)
    return low, high


# ===========================================================================
# Bound collection
# ===========================================================================

class Field:
    def __init__(self):
        self.low = None
        self.high = None
        self.spans = {}
        self.worst = {}

    def add(self, form, height, places):
        low, high = form.integer_bounds()
        if self.low is None or low < self.low:
            self.low = low
            self.worst["min"] = (form, height)
        if self.high is None or high > self.high:
            self.high = high
            self.worst["max"] = (form, height)
        span = max(-low, high)
        for place in places:
            self.spans[place] = max(self.spans.get(place, 0), span)


def analyse():
    fields = {}

    def recorder(tag, height, places_of):
        def record(name, index, length, form):
            fields.setdefault((tag, name), Field()).add(form, height, places_of(index))
        return record

    def ignore(*args):
        pass

    for height in HEIGHTS:
        def places(row, col=WIDTH // 2, h=height):
            found = []
            if row < 4:
                found.append("top")
            if row > h - 5:
                found.append("bottom")
            if col < 4 or col > WIDTH - 5:
                found.append("side")
            return found or ["interior"]

        columns = []
        for col in range(WIDTH):
            column = [Affine.sample(row, col) for row in range(height)]
            if height == 1:
                columns.append(([column[0]], []))
                continue
            record = recorder("vertical", height, places) if col == 0 else ignore
            columns.append(lift(column, record, f"H={height} column"))

        for row in range(0, height if height > 1 else 0, 2):
            fields.setdefault(("vertical", "x_even"), Field()).add(
                Affine.sample(row, 0), height, places(row))

        for tag, part in (("row low", 0), ("row high", 1)):
            for j in range(len(columns[0][part])):
                row = 2 * j + part
                values = [columns[col][part][j] for col in range(WIDTH)]
                place = lambda col, r=row: places(r, col)
                lift(values, recorder(tag, height, place), f"H={height} {tag} {j}")
    return fields


# ===========================================================================
# Report
# ===========================================================================

def width_of(low, high):
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


def planned_widths(options):
    return {
        ("vertical", "P"): ("F1", options.width_f1),
        ("vertical", "d2"): ("F1", options.width_f1),
        ("vertical", "x_even"): ("F2", options.width_f2),
        ("vertical", "Q"): ("Q", options.width_q),
        ("vertical", "T"): ("T", options.width_t),
        ("vertical", "U"): ("U", options.width_u),
    }


ORDER = ["x_even", "P", "d1", "Q", "s1", "T", "d2", "U", "s2", "low", "high"]


def report(fields, options):
    planned = planned_widths(options)
    failures = []
    print("Largest magnitude by place and overall range, Q.2 units unless noted")
    print(f"{'pass':9} {'value':7} {'field':6} {'interior':>8} {'top':>6} {'bottom':>6} {'side':>6} "
          f"{'min Q.2':>8} {'max Q.2':>8} {'min':>9} {'max':>9} {'bits':>5} {'limit':>6}  result")
    for tag in ("vertical", "row low", "row high"):
        for name in ORDER:
            field = fields.get((tag, name))
            if field is None:
                continue
            low, high = field.low, field.high
            spans = {place: field.spans.get(place) for place in ("interior", "top", "bottom", "side")}
            shown = {place: "-" if span is None else str(span) for place, span in spans.items()}

            # F2 keeps the raw sample, so its width is counted in sample units
            if name == "x_even":
                bits = width_of(low // 4, high // 4)
            else:
                bits = width_of(low, high)
            label, limit = planned.get((tag, name), ("", 16))
            ok = bits <= limit
            if not ok:
                failures.append(f"{tag} {name} needs {bits} bits, {label or 'limit'} is {limit}")
            print(f"{tag:9} {name:7} {label:6} {shown['interior']:>8} {shown['top']:>6} "
                  f"{shown['bottom']:>6} {shown['side']:>6} {low:8} {high:8} "
                  f"{low / 4:9.2f} {high / 4:9.2f} {bits:5} {limit:6}  "
                  f"{'ok' if ok else 'FAIL'}")
    return failures


# ===========================================================================
# Cross-check against the model
# ===========================================================================

def worst_tile(form, height, maximize):
    tile = np.zeros((height, WIDTH), dtype=np.int64)
    for key, value in form.terms.items():
        if key[0] == "s":
            _, row, col = key
            up = (value > 0) == maximize
            tile[row, col] = SAMPLE_MAX if up else SAMPLE_MIN
    return tile


def test_tiles(fields, rng):
    tiles = []
    for height in (1, 2, 3, 4, 5, 8, 9, 17):
        tiles.append(np.full((height, WIDTH), SAMPLE_MIN))
        tiles.append(np.full((height, WIDTH), SAMPLE_MAX))
        rows, cols = np.indices((height, WIDTH))
        for pattern in ((rows + cols) & 1, rows & 1, cols & 1, (rows >> 1) & 1, (cols >> 1) & 1):
            tiles.append(np.where(pattern == 1, SAMPLE_MAX, SAMPLE_MIN))
            tiles.append(np.where(pattern == 0, SAMPLE_MAX, SAMPLE_MIN))
    for shape in ((16, 64), (33, 128), (128, 512), (7, 2048), (300, 64)):
        tiles.append(rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=shape))
        tiles.append(rng.choice([SAMPLE_MIN, SAMPLE_MAX], size=shape))
    for field in fields.values():
        for kind, (form, height) in field.worst.items():
            tiles.append(worst_tile(form, height, kind == "max"))
    return tiles


def cross_check(fields, seed):
    rng = np.random.default_rng(seed)
    observed = {}

    def trace(tag, name, values):
        if values.size:
            low, high = int(values.min()), int(values.max())
            old = observed.get((tag, name), (low, high))
            observed[(tag, name)] = (min(old[0], low), max(old[1], high))

    tiles = test_tiles(fields, rng)
    for tile in tiles:
        height, width = tile.shape
        cfg = m.Config(beats=width // 4, height=height, signed=True)
        m.transform((tile & 0x3FF).tolist(), cfg, trace)
        trace("vertical", "x_even", 4 * tile[0::2] if height > 1 else tile[0:0])

    failures = []
    print(f"\n{len(tiles)} tiles through the model, observed against bound (Q.2):")
    print(f"{'pass':9} {'value':7} {'observed':>15} {'bound':>15}")
    for tag in ("vertical", "row low", "row high"):
        for name in ORDER:
            if (tag, name) not in fields:
                continue
            field = fields[(tag, name)]
            low, high = observed.get((tag, name), (0, 0))
            ok = field.low <= low and high <= field.high
            if not ok:
                failures.append(f"{tag} {name} observed {low}..{high} outside {field.low}..{field.high}")
            print(f"{tag:9} {name:7} {low:7}..{high:<6} {field.low:7}..{field.high:<6} "
                  f"{'ok' if ok else 'FAIL'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Level-1 field bounds of dwtm")
    parser.add_argument("--width-f1", type=int, default=14)
    parser.add_argument("--width-f2", type=int, default=10)
    parser.add_argument("--width-q", type=int, default=13)
    parser.add_argument("--width-t", type=int, default=14)
    parser.add_argument("--width-u", type=int, default=13)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-cross-check", action="store_true")
    options = parser.parse_args()

    try:
        fields = analyse()
    except Saturation as error:
        print(f"FAIL saturation: {error}")
        return 1

    failures = report(fields, options)
    if not options.no_cross_check:
        failures += cross_check(fields, options.seed)

    for failure in failures:
        print(f"FAIL {failure}")
    print("bounds fit" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
