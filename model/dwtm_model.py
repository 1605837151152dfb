#!/usr/bin/env python3
# ===========================================================================
# dwtm_model.py : bit-exact reference model of dwtm
# ===========================================================================

import math
from dataclasses import dataclass, field, replace

import numpy as np

# ===========================================================================
# Constants
# ===========================================================================

# Q2.14, rounded half up from the standard's values
ALPHA = -25987
BETA  = -868
GAMMA = 14466
DELTA = 7266
K     = 20155
INV_K = 13318

LEVELS       = 5
BAND_CODE    = {"LL": 0, "HL": 1, "LH": 2, "HH": 3}
DETAIL_BANDS = ("HL", "LH", "HH")
CODEBLOCK    = 32

# Output subbands in weight register order, (level, band)
OUTPUT_BANDS = tuple((level, band) for level in range(1, LEVELS + 1) for band in DETAIL_BANDS) \
    + ((LEVELS, "LL"),)

# Register addresses
REG_BEATS     = 0x00
REG_HEIGHT    = 0x01
REG_FORMAT    = 0x02
REG_EPSILON   = 0x03
REG_MAG_SHIFT = 0x04
REG_LOGW      = {key: 0x08 + i for i, key in enumerate(OUTPUT_BANDS)}
REG_PWL       = 0x20

# log2 fraction table, T[i] = round(2048 * log2(1 + i/64)) half up
T = [math.floor(2048 * math.log2(1 + i / 64) + 0.5) for i in range(64)]


def default_pwl():
    return [(2048, 2048 * k) for k in range(32)]


def to_signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


def band_index(level, band):
    return OUTPUT_BANDS.index((level, band))


def logw_tuple(logw):
    # A dict keyed by (level, band) or a 16-tuple in register order
    if isinstance(logw, dict):
        unknown = set(logw) - set(OUTPUT_BANDS)
        if unknown:
            raise ValueError(f"no weight register for {sorted(unknown)}")
        return tuple(logw.get(key, 0) for key in OUTPUT_BANDS)
    logw = tuple(logw)
    if len(logw) != len(OUTPUT_BANDS):
        raise ValueError(f"logw needs {len(OUTPUT_BANDS)} weights, got {len(logw)}")
    return logw


# ===========================================================================
# Configuration
# ===========================================================================

@dataclass
class Config:
    beats: int = 128
    height: int = 128
    signed: bool = False
    epsilon: int = 256
    mag_shift: int = 5
    logw: tuple = (0,) * 16
    pwl: list = field(default_factory=default_pwl)

    def effective(self):
        # Register fields are truncated to their bits first, then clamped
        beats = min(max(self.beats & 0x3FF, 16), 512)
        height = (self.height & 0xFFFFFFFF) or 1
        epsilon = (self.epsilon & 0xFFFF) or 1
        return replace(
            self,
            beats=beats,
            height=height,
            signed=bool(int(self.signed) & 1),
            epsilon=epsilon,
            mag_shift=self.mag_shift & 0xF,
            logw=tuple(to_signed16(w) for w in logw_tuple(self.logw)),
            pwl=[(slope & 0xFFFF, base & 0xFFFF) for slope, base in self.pwl],
        )

    @property
    def width(self):
        return 4 * self.effective().beats

    def writes(self):
        writes = [
            (REG_BEATS, self.beats & 0xFFFFFFFF),
            (REG_HEIGHT, self.height & 0xFFFFFFFF),
            (REG_FORMAT, int(self.signed) & 1),
            (REG_EPSILON, self.epsilon & 0xFFFFFFFF),
            (REG_MAG_SHIFT, self.mag_shift & 0xFFFFFFFF),
        ]
        for key, weight in zip(OUTPUT_BANDS, logw_tuple(self.logw)):
            writes.append((REG_LOGW[key], weight & 0xFFFF))
        for k, (slope, base) in enumerate(self.pwl):
            writes.append((REG_PWL + k, ((slope & 0xFFFF) << 16) | (base & 0xFFFF)))
        return writes


# ===========================================================================
# Arithmetic primitives
# ===========================================================================

def R(product):
    return (product + 8192) >> 14


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def half_step(a, b, k):
    return sat16(a + R(k * b))


def scale(b, k):
    return sat16(R(k * b))


# ===========================================================================
# 9/7 lifting
# ===========================================================================

def _mirror(index, n):
    index = np.abs(index)
    return np.where(index > n - 1, 2 * (n - 1) - index, index)


# Names of the first and second half-step results of each step
STEPS = (
    (1, ALPHA, "P", "d1"),
    (0, BETA,  "Q", "s1"),
    (1, GAMMA, "T", "d2"),
    (0, DELTA, "U", "s2"),
)


def lift_axis0(x, trace=None):
    # Lifts every column of x at once, x[n] being sample n of each column
    x = np.asarray(x, dtype=np.int64)
    n = x.shape[0]
    if n == 0:
        return x.copy(), x.copy()
    if n == 1:
        return x.copy(), x[0:0].copy()

    y = x.copy()
    for parity, k, first, second in STEPS:
        index = np.arange(parity, n, 2)
        lower = _mirror(index - 1, n)
        upper = _mirror(index + 1, n)
        partial = half_step(y[index], y[lower], k)
        y[index] = half_step(partial, y[upper], k)
        if trace:
            trace(first, partial)
            trace(second, y[index])

    low = scale(y[0::2], INV_K)
    high = scale(y[1::2], K)
    if trace:
        trace("low", low)
        trace("high", high)
    return low, high


def lift_1d(values):
    low, high = lift_axis0(np.asarray(values, dtype=np.int64))
    return [int(v) for v in low], [int(v) for v in high]


def _tagged(trace, tag):
    if trace is None:
        return None
    return lambda name, values: trace(tag, name, values)


def dwt_level(ll, trace=None):
    # Vertical on every column, then horizontal on every row
    ll = np.asarray(ll, dtype=np.int64)
    v_low, v_high = lift_axis0(ll, _tagged(trace, "vertical"))
    ll_out, hl = (a.T for a in lift_axis0(v_low.T, _tagged(trace, "row low")))
    if v_high.shape[0]:
        lh, hh = (a.T for a in lift_axis0(v_high.T, _tagged(trace, "row high")))
    else:
        lh = np.zeros((0, ll_out.shape[1]), dtype=np.int64)
        hh = np.zeros((0, hl.shape[1]), dtype=np.int64)
    return ll_out, hl, lh, hh


def dc_shift(raw, signed):
    raw = np.asarray(raw, dtype=np.int64) & 0x3FF
    if signed:
        return np.where(raw >= 512, raw - 1024, raw)
    return raw - 512


# ===========================================================================
# Masking
# ===========================================================================

def contrast(c, cfg):
    cfg = cfg.effective()
    magnitude = min(abs(int(c)), 32767)
    x = min(magnitude >> cfg.mag_shift, 1023)
    k = x >> 5
    f = x & 31
    slope, base = cfg.pwl[k]
    return min(65535, base + ((slope * f) >> 5)) >> 8


def contrast_array(coefficients, cfg):
    cfg = cfg.effective()
    slopes = np.array([s for s, _ in cfg.pwl], dtype=np.int64)
    bases = np.array([b for _, b in cfg.pwl], dtype=np.int64)
    magnitude = np.minimum(np.abs(np.asarray(coefficients, dtype=np.int64)), 32767)
    x = np.minimum(magnitude >> cfg.mag_shift, 1023)
    k = x >> 5
    f = x & 31
    return np.minimum(65535, bases[k] + ((slopes[k] * f) >> 5)) >> 8


def neighbourhood_sum(v):
    # 3x3 sum with the whole-sample mirror, a one-sample axis mirrors onto itself
    v = np.asarray(v, dtype=np.int64)
    rows, cols = v.shape
    row_index = np.arange(rows)
    col_index = np.arange(cols)
    total = np.zeros_like(v)
    for dr in (-1, 0, 1):
        r = _mirror(row_index + dr, rows) if rows > 1 else row_index
        for dc in (-1, 0, 1):
            c = _mirror(col_index + dc, cols) if cols > 1 else col_index
            total += v[np.ix_(r, c)]
    return total


def log2q(v):
    v = int(v)
    if v < 1:
        raise ValueError("log2q needs v >= 1")
    p = v.bit_length() - 1
    i = ((v << 6) >> p) & 63
    return 2048 * p + T[i]


def codeblock_scale(total, count, logw, epsilon):
    value = logw + log2q(epsilon * count) - log2q(total + epsilon * count)
    return max(-32768, min(32767, value))


def codeblock_scales(coefficients, key, cfg):
    # key is the output subband, (level, band)
    cfg = cfg.effective()
    coefficients = np.asarray(coefficients, dtype=np.int64)
    if coefficients.size == 0:
        return []
    sums = neighbourhood_sum(contrast_array(coefficients, cfg))
    logw = cfg.logw[band_index(*key)]
    rows, cols = sums.shape
    scales = []
    for r0 in range(0, rows, CODEBLOCK):
        line = []
        for c0 in range(0, cols, CODEBLOCK):
            block = sums[r0:r0 + CODEBLOCK, c0:c0 + CODEBLOCK]
            line.append(codeblock_scale(int(block.sum()), block.size, logw, cfg.epsilon))
        scales.append(line)
    return scales


# ===========================================================================
# Tile transform
# ===========================================================================

@dataclass
class Result:
    width: int
    height: int
    subbands: dict
    scales: dict


def transform(tile, cfg, trace=None):
    # trace(tag, name, values) sees every level-1 intermediate
    cfg = cfg.effective()
    samples = np.asarray(tile, dtype=np.int64)
    if samples.ndim != 2:
        raise ValueError("tile must be a list of rows")
    height, width = samples.shape

    ll = 4 * dc_shift(samples, cfg.signed)
    subbands = {}
    scales = {}
    for level in range(1, LEVELS + 1):
        ll, hl, lh, hh = dwt_level(ll, trace if level == 1 else None)
        for band, data in (("LL", ll), ("HL", hl), ("LH", lh), ("HH", hh)):
            subbands[(level, band)] = data.tolist()
            if (level, band) in OUTPUT_BANDS:
                scales[(level, band)] = codeblock_scales(data, (level, band), cfg)
    return Result(width=width, height=height, subbands=subbands, scales=scales)


def subband_size(width, height, level, band):
    for _ in range(level - 1):
        width, height = (width + 1) // 2, (height + 1) // 2
    columns = (width + 1) // 2 if band in ("LL", "LH") else width // 2
    rows = (height + 1) // 2 if band in ("LL", "HL") else height // 2
    return columns, rows


# ===========================================================================
# Stream builders
# ===========================================================================

def _pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * i)
    return word


def _row_beats(row, per_beat):
    beats = []
    count = (len(row) + per_beat - 1) // per_beat
    for b in range(count):
        chunk = list(row[per_beat * b:per_beat * (b + 1)])
        chunk += [0] * (per_beat - len(chunk))
        beats.append((b, _pack(chunk, 16), b == count - 1))
    return beats


def l1_beats(result, cfg=None):
    streams = {}
    for band in DETAIL_BANDS:
        beats = []
        for r, row in enumerate(result.subbands[(1, band)]):
            for b, tdata, tlast in _row_beats(row, 4):
                tuser = (BAND_CODE[band] << 14) | ((r & 63) << 8) | (b & 0xFF)
                beats.append((tdata, tuser, int(tlast)))
        streams[band] = beats
    return streams


def lx_beats(result, cfg=None):
    streams = {}
    for level in range(2, LEVELS + 1):
        bands = DETAIL_BANDS + (("LL",) if level == LEVELS else ())
        for band in bands:
            beats = []
            for r, row in enumerate(result.subbands[(level, band)]):
                for b, tdata, tlast in _row_beats(row, 2):
                    tuser = (level << 13) | (BAND_CODE[band] << 11) | ((r & 7) << 8) | (b & 0xFF)
                    beats.append((tdata, tuser, int(tlast)))
            streams[(level, band)] = beats
    return streams


def cbs_word(level, band, cb_row, cb_col, value):
    return ((level << 29) | (BAND_CODE[band] << 27) | ((cb_row & 63) << 21) | ((cb_col & 31) << 16)
            | (value & 0xFFFF))


def cbs_beats(result, cfg=None):
    streams = {}
    for level, band in OUTPUT_BANDS:
        words = []
        for r, line in enumerate(result.scales[(level, band)]):
            for c, value in enumerate(line):
                words.append(cbs_word(level, band, r, c, value))
        streams[(level, band)] = words
    return streams


def input_beats(tile, cfg):
    cfg = cfg.effective()
    width = 4 * cfg.beats
    if len(tile) != cfg.height or any(len(row) != width for row in tile):
        raise ValueError(f"tile must be {cfg.height} rows of {width} samples")
    beats = []
    for row in tile:
        for b in range(cfg.beats):
            tdata = _pack([v & 0x3FF for v in row[4 * b:4 * b + 4]], 16)
            beats.append((0, tdata, int(b == cfg.beats - 1)))
    return beats


def config_beats(cfg):
    return [(1, ((address & 0xFF) << 32) | (data & 0xFFFFFFFF), 0) for address, data in cfg.writes()]
