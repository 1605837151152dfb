#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-tests of the dwtm reference model
# ===========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dwtm_model as m

# ITU-T T.800 Annex F, table F.4
STANDARD = {
    "ALPHA": -1.586134342059924,
    "BETA": -0.052980118572961,
    "GAMMA": 0.882911075530934,
    "DELTA": 0.443506852043971,
    "K": 1.230174104914001,
    "INV_K": 1.0 / 1.230174104914001,
}


def test_constants():
    for name, value in STANDARD.items():
        assert getattr(m, name) == math.floor(value * 16384 + 0.5), name

    for i, entry in enumerate(m.T):
        exact = 2048 * math.log2(1 + i / 64)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, i
        assert entry == math.floor(exact + 0.5), i
    assert len(m.T) == 64


def test_rounding():
    assert m.R(-8192) == 0
    assert m.R(-8193) == -1
    assert m.R(8191) == 0
    assert m.R(8192) == 1
    assert m.R(-3 * 8192) == -1
    assert m.half_step(10, -2, 8192) == 9
    assert m.half_step(10, -1, 8192) == 10
    assert m.half_step(32767, 16, 16384) == 32767
    assert m.half_step(-32768, -16, 16384) == -32768
    assert m.scale(32767, m.K) == 32767
    assert m.scale(-32768, m.K) == -32768


def test_one_sample():
    assert m.lift_1d([-2048]) == ([-2048], [])
    assert m.lift_1d([2044]) == ([2044], [])

    cfg = m.Config(beats=16, height=1)
    row = [random.randrange(1024) for _ in range(64)]
    result = m.transform([row], cfg)
    low, high = m.lift_1d([4 * (v - 512) for v in row])
    assert result.subbands[(1, "LL")] == [low]
    assert result.subbands[(1, "HL")] == [high]
    assert result.subbands[(1, "LH")] == []
    assert result.subbands[(1, "HH")] == []
    for level in range(2, 6):
        assert len(result.subbands[(level, "LL")]) == 1
        assert result.subbands[(level, "LH")] == []

    streams = m.l1_beats(result, cfg)
    assert len(streams["HL"]) == 8
    assert streams["LH"] == [] and streams["HH"] == []
    cbs = m.cbs_beats(result, cfg)
    assert all(cbs[(level, band)] == [] for level in range(1, 6) for band in ("LH", "HH"))
    assert all(len(cbs[(level, band)]) == 1 for level in range(1, 6) for band in ("HL",))
    assert len(cbs[(5, "LL")]) == 1


def test_constant_tile():
    # Constants whose lifting rounds away exactly
    for raw in (1, 512, 549, 612, 1023):
        cfg = m.Config(beats=16, height=9)
        result = m.transform([[raw] * 64 for _ in range(9)], cfg)
        for band in m.DETAIL_BANDS:
            assert all(v == 0 for row in result.subbands[(1, band)] for v in row), (raw, band)
        assert result.subbands[(1, "LL")][0][0] == 4 * (raw - 512), raw


def test_hand_example():
    # x = 4, 8, 12: d1 = 8-6-19 = -17, s1 = 6 and 14, d2 = -17+5+12 = 0,
    # s2 = s1, low = R(6 INV_K), R(14 INV_K) = 5, 11
    assert m.lift_1d([4, 8, 12]) == ([5, 11], [0])

    # x = -4, 4: d1 = 4+6+6 = 16, s1 = -4-1-1 = -6, d2 = 16-5-5 = 6,
    # s2 = -6+3+3 = 0, high = R(6 K) = 7
    assert m.lift_1d([-4, 4]) == ([0], [7])


def test_float_agreement():
    rng = random.Random(7)
    for n in (2, 3, 8, 33):
        x = [4 * rng.randrange(-512, 512) for _ in range(n)]
        low, high = m.lift_1d(x)
        y = [float(v) for v in x]
        mirror = lambda i: abs(i) if i < n else 2 * (n - 1) - i
        for parity, k in ((1, "ALPHA"), (0, "BETA"), (1, "GAMMA"), (0, "DELTA")):
            for i in range(parity, n, 2):
                y[i] += STANDARD[k] * (y[mirror(i - 1)] + y[mirror(i + 1)])
        assert all(abs(a - y[2 * i] / STANDARD["K"]) < 6 for i, a in enumerate(low))
        assert all(abs(a - y[2 * i + 1] * STANDARD["K"]) < 6 for i, a in enumerate(high))


def separable_reference(tile, signed):
    # Plain list form of the five levels, one row or column at a time
    def shifted(v):
        v &= 1023
        if signed:
            return v - 1024 if v >= 512 else v
        return v - 512

    ll = [[4 * shifted(v) for v in row] for row in tile]
    bands = {}
    for level in range(1, 6):
        rows, cols = len(ll), len(ll[0])
        columns = [m.lift_1d([ll[r][c] for r in range(rows)]) for c in range(cols)]
        low = [[columns[c][0][r] for c in range(cols)] for r in range((rows + 1) // 2)]
        high = [[columns[c][1][r] for c in range(cols)] for r in range(rows // 2)]
        split_low = [m.lift_1d(row) for row in low]
        split_high = [m.lift_1d(row) for row in high]
        bands[(level, "HL")] = [h for _, h in split_low]
        bands[(level, "LH")] = [l for l, _ in split_high]
        bands[(level, "HH")] = [h for _, h in split_high]
        ll = [l for l, _ in split_low]
        bands[(level, "LL")] = ll
    return bands


def test_odd_widths():
    rng = random.Random(3)
    cfg = m.Config(beats=17, height=37, signed=True)
    tile = [[rng.randrange(1024) for _ in range(68)] for _ in range(37)]
    result = m.transform(tile, cfg)
    assert m.subband_size(68, 37, 3, "LL") == (9, 5)
    assert len(result.subbands[(2, "LL")][0]) == 17
    assert len(result.subbands[(3, "HL")][0]) == 8
    assert len(result.subbands[(3, "LL")][0]) == 9
    assert len(result.subbands[(5, "LL")][0]) == 3
    assert len(result.subbands[(5, "HL")][0]) == 2
    for key, rows in separable_reference(tile, True).items():
        assert result.subbands[key] == rows, key
        columns, height = m.subband_size(68, 37, *key)
        assert len(rows) == height and all(len(row) == columns for row in rows), key


def test_streams():
    rng = random.Random(5)
    cfg = m.Config(beats=17, height=7, logw={(1, "HL"): 100, (1, "LH"): -200, (1, "HH"): 300,
                                            (3, "HH"): 7, (5, "LL"): -1})
    tile = [[rng.randrange(1024) for _ in range(68)] for _ in range(7)]
    result = m.transform(tile, cfg)

    l1 = m.l1_beats(result, cfg)
    for band, code in (("HL", 1), ("LH", 2), ("HH", 3)):
        rows = result.subbands[(1, band)]
        assert len(l1[band]) == len(rows) * 9, band
        tdata, tuser, tlast = l1[band][9 * 2 + 8]
        assert tuser == (code << 14) | (2 << 8) | 8
        assert tlast == 1
        assert l1[band][9 * 2 + 7][2] == 0
        assert tdata >> 32 == 0
        assert (tdata & 0xFFFF) == rows[2][32] & 0xFFFF
        assert ((tdata >> 16) & 0xFFFF) == rows[2][33] & 0xFFFF

    lx = m.lx_beats(result, cfg)
    assert sorted(lx) == sorted([(lv, b) for lv in range(2, 6) for b in m.DETAIL_BANDS] + [(5, "LL")])
    for (level, band), beats in lx.items():
        rows = result.subbands[(level, band)]
        per_row = [(len(row) + 1) // 2 for row in rows]
        assert len(beats) == sum(per_row), (level, band)
        assert sum(t for _, _, t in beats) == len(rows)
        for tdata, tuser, _ in beats:
            assert tuser >> 13 == level and (tuser >> 11) & 3 == m.BAND_CODE[band]
    tdata, tuser, tlast = lx[(5, "LL")][-1]
    assert len(result.subbands[(5, "LL")][-1]) == 3
    assert tuser == (5 << 13) | 1 and tlast == 1
    assert tdata >> 16 == 0

    inputs = m.input_beats(tile, cfg)
    assert len(inputs) == 7 * 17
    assert all(tuser == 0 for tuser, _, _ in inputs)
    assert [i for i, (_, _, tlast) in enumerate(inputs) if tlast] == [17 * r + 16 for r in range(7)]
    assert inputs[1][1] == (tile[0][4] | tile[0][5] << 16 | tile[0][6] << 32 | tile[0][7] << 48)

    writes = dict((tdata >> 32, tdata & 0xFFFFFFFF) for _, tdata, _ in m.config_beats(cfg))
    assert writes[0x00] == 17 and writes[0x01] == 7 and writes[0x0A] == 300
    assert writes[0x09] == 0xFF38 and writes[0x3F] == (2048 << 16) | (2048 * 31)
    assert writes[0x08 + 3 * 2 + 2] == 7 and writes[0x17] == 0xFFFF and writes[0x16] == 0
    assert sorted(a for a in writes if 0x08 <= a < 0x20) == list(range(0x08, 0x18))
    assert m.Config(logw=tuple(range(16))).writes() == m.Config(
        logw={key: i for i, key in enumerate(m.OUTPUT_BANDS)}).writes()

    cbs = m.cbs_beats(result, cfg)
    assert sorted(cbs) == sorted(m.OUTPUT_BANDS)
    assert len(cbs[(1, "HL")]) == 2 and len(cbs[(1, "HH")]) == 2
    assert (cbs[(1, "HH")][1] >> 16) == (1 << 13) | (3 << 11) | 1
    assert m.to_signed16(cbs[(1, "HH")][1]) == result.scales[(1, "HH")][0][1]
    # Level 3 input is 17 x 2: HH3 is 8 x 1, one codeblock
    assert cbs[(3, "HH")] == [m.cbs_word(3, "HH", 0, 0, result.scales[(3, "HH")][0][0])]
    assert cbs[(3, "HH")][0] >> 16 == (3 << 13) | (3 << 11)
    assert (cbs[(5, "LL")][0] >> 27) == 5 << 2
    for (level, band), words in cbs.items():
        columns, rows = m.subband_size(68, 7, level, band)
        assert len(words) == ((rows + 31) // 32) * ((columns + 31) // 32), (level, band)


def test_scales_all_levels():
    # Every output subband is masked with its own weight and the same formula
    rng = random.Random(11)
    weights = tuple(rng.randrange(-3000, 3000) for _ in range(16))
    cfg = m.Config(beats=20, height=70, epsilon=37, mag_shift=2, logw=weights,
                   pwl=[(rng.randrange(65536), rng.randrange(65536)) for _ in range(32)])
    tile = [[rng.randrange(1024) for _ in range(80)] for _ in range(70)]
    result = m.transform(tile, cfg)
    for i, key in enumerate(m.OUTPUT_BANDS):
        data = result.subbands[key]
        rows, columns = len(data), len(data[0]) if data else 0
        assert m.subband_size(80, 70, *key) == (columns, rows), key
        v = [[m.contrast(c, cfg) for c in row] for row in data]
        assert all(0 <= x <= 255 for row in v for x in row)

        def at(r, c):
            r = abs(r) if r < rows else 2 * (rows - 1) - r
            c = abs(c) if c < columns else 2 * (columns - 1) - c
            return v[min(r, rows - 1)][min(c, columns - 1)]

        expected = []
        for r0 in range(0, rows, 32):
            line = []
            for c0 in range(0, columns, 32):
                total = 0
                count = 0
                for r in range(r0, min(r0 + 32, rows)):
                    for c in range(c0, min(c0 + 32, columns)):
                        count += 1
                        total += sum(at(r + dr, c + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1))
                line.append(m.codeblock_scale(total, count, weights[i], 37))
            expected.append(line)
        assert result.scales[key] == expected, key
    assert (2, "LL") not in result.scales and (5, "LL") in result.scales


def test_register_clamps():
    cfg = m.Config(beats=5, height=0, epsilon=0, logw=(0xFFFF,) + (0,) * 15).effective()
    assert (cfg.beats, cfg.height, cfg.epsilon, cfg.logw[0]) == (16, 1, 1, -1)
    assert m.Config(beats=600, height=4095).effective().beats == 512
    assert m.Config(beats=600, height=4095).effective().height == 4095
    assert m.Config(height=4320).effective().height == 4320
    assert m.Config(height=0xFFFFFFFF).effective().height == 0xFFFFFFFF
    assert m.Config(height=1 << 32).effective().height == 1


def test_scale_range():
    # Largest contrast everywhere: SUM = 9 * 255 * n
    saturated = m.Config(beats=16, height=64, epsilon=1, pwl=[(0, 65535)] * 32)
    result = m.transform([[512] * 64 for _ in range(64)], saturated)
    lowest = m.log2q(1024) - m.log2q(2296 * 1024)
    assert result.scales[(1, "HL")][0][0] == lowest
    assert -23000 < lowest < -22500
    assert m.transform([[512] * 64] * 64, m.Config(beats=16, height=64, epsilon=0,
                                                   pwl=[(0, 65535)] * 32)).scales == result.scales

    widest = m.Config(beats=16, height=64, epsilon=65535, pwl=[(0, 65535)] * 32)
    result = m.transform([[512] * 64 for _ in range(64)], widest)
    assert result.scales[(1, "HL")][0][0] == m.log2q(65535 * 1024) - m.log2q(67830 * 1024)
    assert -200 < result.scales[(1, "HL")][0][0] < 0

    # With LOGW >= 0 no epsilon and no codeblock size saturates
    for n in range(1, 1025):
        assert m.log2q(n) - m.log2q(2296 * n) > -24000
    assert m.codeblock_scale(9 * 255 * 1024, 1024, -32768, 1) == -32768

    assert m.codeblock_scale(0, 1024, 32767, 1) == 32767
    assert m.codeblock_scale(1, 1, -32768, 1) == -32768


def test_masking():
    cfg = m.Config(mag_shift=0, pwl=[(1000 * k, 100 * k) for k in range(32)])
    assert m.contrast(0, cfg) == 0
    assert m.contrast(-40, cfg) == (100 + (1000 * 8 >> 5)) >> 8
    assert m.contrast(-32768, cfg) == (3100 + (31000 * 31 >> 5)) >> 8
    assert m.contrast(5000, m.Config(pwl=[(65535, 65535)] * 32)) == 255
    assert m.contrast(-32768, m.Config(mag_shift=15, pwl=[(2048, 0)] * 32)) == 0
    assert m.contrast(-32767, m.Config(mag_shift=14, pwl=[(2048, 0)] * 32)) == 0
    assert m.contrast(-32767, m.Config(mag_shift=0)) == 255
    assert m.contrast(300, m.Config(mag_shift=0, pwl=[(0, 511)] * 32)) == 1
    assert m.contrast(300, m.Config(mag_shift=0, pwl=[(0, 512)] * 32)) == 2
    coefficients = list(range(-33000, 33000, 37))
    cfg = m.Config(mag_shift=3, pwl=[(1000 * k + 77, 2000 * k) for k in range(32)])
    assert m.contrast_array(coefficients, cfg).tolist() == [m.contrast(c, cfg) for c in coefficients]
    assert m.log2q(1) == 0
    assert m.log2q(3) == 2048 + m.T[32]
    assert m.log2q(2 ** 20 + 2 ** 14) == 2048 * 20 + m.T[1]
    sums = m.neighbourhood_sum([[1, 2, 3]])
    assert sums.tolist() == [[3 * (2 + 1 + 2), 3 * (1 + 2 + 3), 3 * (2 + 3 + 2)]]


TESTS = [
    test_constants,
    test_rounding,
    test_one_sample,
    test_constant_tile,
    test_hand_example,
    test_float_agreement,
    test_odd_widths,
    test_streams,
    test_scales_all_levels,
    test_register_clamps,
    test_scale_range,
    test_masking,
]


def main():
    random.seed(1)
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
