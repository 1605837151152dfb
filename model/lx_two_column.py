#!/usr/bin/env python3
# ===========================================================================
# lx_two_column.py : cycle model of the two-column levels 2 to 5 engine
# ===========================================================================

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dwtm_model as model  # noqa: E402
from lx_schedule import ll1_arrivals, ll1_gapped  # noqa: E402

# ===========================================================================
# Pass kinds
# ===========================================================================

LOAD, PASS_P, PASS_PD1, EVEN, COPY, FLUSH_Q, FLUSH_D, FLUSH_S, FLUSH_M, FLUSH_T, FLUSH_L = range(11)
KIND_NAME = ("load", "P", "P+d1", "even", "copy", "Fq", "Fd", "Fs", "Fm", "Ft", "Fl")

LOW_KINDS = (LOAD, EVEN, FLUSH_D, FLUSH_M, FLUSH_L)
HIGH_KINDS = (PASS_P, PASS_PD1, FLUSH_Q, FLUSH_S, FLUSH_T)

# Operand selects of every kind. alpha: "E" h(A, x), "O" h(x, A), "Z" h(A, 0).
# beta1, gamma: "E" or "O" operands, "Z" zero tap. beta2: tap of the second
# beta half-step. f0, f1: write-back of fields 0 and 1 in the low-row shape.
SELECTS = {
    LOAD:     dict(alpha="Z", alpha2=False, beta1="Z", beta2=None, gamma="Z", f0="x", f1="d1"),
    EVEN:     dict(alpha="E", alpha2=False, beta1="E", beta2="top", gamma="E", f0="x", f1="d1"),
    FLUSH_D:  dict(alpha="Z", alpha2=False, beta1="E", beta2="top", gamma="E", f0="s1", f1="d1"),
    FLUSH_M:  dict(alpha="Z", alpha2=False, beta1="Z", beta2=None, gamma="E", f0="s1", f1="d2"),
    FLUSH_L:  dict(alpha="Z", alpha2=False, beta1="Z", beta2=None, gamma="Z", f0="s1", f1="d2"),
    PASS_P:   dict(alpha="O", alpha2=False, beta1="O", beta2=None, gamma="O"),
    PASS_PD1: dict(alpha="O", alpha2=True, beta1="O", beta2=None, gamma="O"),
    FLUSH_Q:  dict(alpha="Z", alpha2=False, beta1="O", beta2="R1", gamma="O"),
    FLUSH_S:  dict(alpha="Z", alpha2=False, beta1="Z", beta2=None, gamma="O"),
    FLUSH_T:  dict(alpha="Z", alpha2=False, beta1="Z", beta2=None, gamma="Z"),
}


class ScheduleError(Exception):
    pass


def column_passes(rows):
    # (kind, m, input row) of every pass over a column. m is the vertical
    # row 2m that a low-row pass stands for, and a high-row pass carries the
    # m of the low-row pass before it.
    if rows == 1:
        return [(COPY, 0, 0)]
    passes = []
    m = 0
    for r in range(rows):
        if r == 0:
            passes.append((LOAD, 0, r))
        elif r % 2:
            passes.append((PASS_PD1 if r == rows - 1 else PASS_P, m, r))
        else:
            m = r // 2
            passes.append((EVEN, m, r))
    if rows % 2 == 0:
        m = rows // 2
        passes += [(FLUSH_D, m, None), (FLUSH_S, m, None), (FLUSH_M, m + 1, None),
                   (FLUSH_T, m + 1, None)]
    else:
        passes += [(FLUSH_Q, m, None), (FLUSH_M, m + 1, None), (FLUSH_T, m + 1, None),
                   (FLUSH_L, m + 2, None)]
    return passes


def pass_row(kind, m):
    # ("low" or "high", row) that a pass emits, or None
    if kind == COPY:
        return ("low", 0)
    if m < 2:
        return None
    return ("low" if kind in LOW_KINDS else "high", m - 2)


def flags(kind, m):
    # top2: second beta at m = 1, or U kept as s1 after it; top4: second delta
    top2 = m == 1
    top4 = m == 2 and kind in LOW_KINDS
    return top2, top4


# ===========================================================================
# Lane arithmetic, one column, stage by stage
# ===========================================================================

def h(a, b, k):
    return model.half_step(a, b, k)


def lane(kind, m, x, fields):
    # Returns (write-back fields, emitted value or None). Stage 1 alpha,
    # stage 2 beta and the second alpha, 3 beta, 4 gamma, 5 delta, 6 delta,
    # 7 scaling. Every half-step is bare, and a bypassed one has a zero tap.
    if kind == COPY:
        return None, x
    top2, top4 = flags(kind, m)
    select = SELECTS[kind]
    r0, r1, r2, r3 = (0, 0, 0, 0) if kind == LOAD else fields
    low_shape = kind in LOW_KINDS

    # Stage 1
    if select["alpha"] == "E":
        a1 = h(r0, x, model.ALPHA)
    elif select["alpha"] == "O":
        a1 = h(x, r0, model.ALPHA)
    else:
        a1 = h(r0, 0, model.ALPHA)

    # Stage 2
    a2 = h(a1, r0 if select["alpha2"] else 0, model.ALPHA)
    if select["beta1"] == "E":
        b1 = h(r1, a1, model.BETA)
    elif select["beta1"] == "O":
        b1 = h(r0, r1, model.BETA)
    else:
        b1 = h(r1 if low_shape else r0, 0, model.BETA)

    # Stage 3
    tap = 0
    if select["beta2"] == "top" and top2:
        tap = a1
    elif select["beta2"] == "R1":
        tap = r1
    b2 = h(b1, tap, model.BETA)

    # Stage 4
    if select["gamma"] == "E":
        g = h(r2, b2, model.GAMMA)
    elif select["gamma"] == "O":
        g = h(r1, r2, model.GAMMA)
    else:
        g = h(r2 if low_shape else r1, 0, model.GAMMA)

    # Stage 5
    if low_shape:
        e1 = h(r3, g, model.DELTA)
    else:
        e1 = h(r2, 0 if top2 else r3, model.DELTA)

    # Stage 6
    e2 = h(e1, g if top4 else 0, model.DELTA)

    # Stage 7 and write-back
    if low_shape:
        out = model.scale(e2, model.INV_K)
        new = (x if select["f0"] == "x" else b2, a1 if select["f1"] == "d1" else g, b2, g)
    else:
        out = model.scale(r3, model.K)
        new = (a2, b2, g, e1)
    return new, out


def column_by_lane(values):
    passes = column_passes(len(values))
    fields = (0, 0, 0, 0)
    low = []
    high = []
    for kind, m, r in passes:
        x = values[r] if r is not None else 0
        new, out = lane(kind, m, x, fields)
        emitted = pass_row(kind, m)
        if emitted is not None:
            band, row = emitted
            target = low if band == "low" else high
            if row != len(target):
                raise ScheduleError(f"{band} row {row} out of order at N={len(values)}")
            target.append(out)
        if new is not None:
            fields = new
    return low, high


def check_passes(seed=11, extra=(128, 4095)):
    # Every height 1 to 70 on random and saturating columns, plus the extra
    # heights, against the reference lifting
    rng = random.Random(seed)
    columns = 0
    for n in list(range(1, 71)) + list(extra):
        sequence = column_passes(n)
        if sum(1 for kind, _, r in sequence if r is not None) != n:
            raise ScheduleError(f"N={n}: not one pass per row")
        if [r for _, _, r in sequence if r is not None] != list(range(n)):
            raise ScheduleError(f"N={n}: row passes out of order")
        if any(r is not None for _, _, r in sequence[n:]):
            raise ScheduleError(f"N={n}: a row pass after a flush")
        trials = 60 if n <= 70 else 6
        for trial in range(trials):
            mode = trial % 6
            if mode == 0:
                values = [rng.choice((-32768, 32767)) for _ in range(n)]
            elif mode == 1:
                values = [rng.choice((-32768, 32767, -32767, 32766, 0)) for _ in range(n)]
            elif mode == 2:
                values = [(-32768, 32767)[i % 2] for i in range(n)]
            else:
                span = (8, 2048, 32767)[mode - 3]
                values = [rng.randint(-span, span) for _ in range(n)]
            if column_by_lane(values) != model.lift_1d(values):
                raise ScheduleError(f"lane passes differ from the reference at N={n}")
            columns += 1
    return columns


# ===========================================================================
# Latencies, in cycles of the gated clock, counted from the issue cycle I
# ===========================================================================

ROW_ISSUE     = 1     # level-2 pair issued after its ll1_valid cycle
READ_ACCESS   = 1     # state read at the macro
WRITE_REQUEST = 9     # write-back word at the lane output
WRITE_ACCESS  = 10    # state write at the macro
LANE_OUT      = 10    # pair into the row pipe
PIPE_LATENCY  = 14    # input register and row pipe, pair in to LL value and beats
PIPE_REACH    = 2     # the pipe finishes pair j when pair j + 2 is in
MERGE_OUT     = 1     # merge queue head to the egress FIFO
LL_WORD_READY = 2     # LL word at the macro after its last value
SLOT_LEAD     = 0     # x word read at the macro by the issue of its first pair
STREAM_DELAY  = LANE_OUT + PIPE_LATENCY + MERGE_OUT   # issue to egress FIFO
LEVEL_GAP     = 11    # same-level rule: first issue 11 - n after the last pair

# At two lanes every figure above counts steps of two cycles. The one-column
# lane takes the even column of a pair in the second cycle of step I + 1 and
# the odd column in the first cycle of step I + 2, and the macros are
# accessed in the first cycle of a step only. Step k holds cycles 2k and
# 2k + 1, and a beat is pushed in the first cycle of its step.
TWO_LANE = dict(write_request=5, write_access=6, lane_out=6)
FOUR_LANE = dict(write_request=WRITE_REQUEST, write_access=WRITE_ACCESS, lane_out=LANE_OUT)

# ===========================================================================
# Schedule parameters
# ===========================================================================

PERIOD        = 10    # free-job period
PERIOD_PAIRS  = 8     # pairs issued in a period
MARGIN        = 1     # last free issue before the next LL1 pair issue
DECIDE        = 4     # start decision, cycles before the start
READ_GAP      = 3     # reader job after the last issue of a job on lines 2 and 3

WORD_VALUES   = 8
STATE_BASE    = {3: 0, 4: 128, 5: 192}
SLOT_BASE     = 224
SLOT_WORDS    = 64
MAX_BUFFERS   = 4
XBUF_WORDS    = 1     # x words held per line
LL_FIFO       = 4
MERGE_DEPTH   = 8
EGRESS_DEPTH  = 8
EGRESS_MARGIN = 4
NEVER         = 1 << 60


def words_of(values):
    return (values + WORD_VALUES - 1) // WORD_VALUES


def row_by_pairs(values):
    # Two-sample row pipe, checked against the reference in check_rows
    n = len(values)
    seq = list(values)
    for parity, k in ((1, model.ALPHA), (0, model.BETA), (1, model.GAMMA), (0, model.DELTA)):
        out = list(seq)
        for pair in range((n + 1) // 2):
            i = 2 * pair + parity
            if i >= n or n == 1:
                continue
            left = seq[i - 1] if i else seq[1]
            right = seq[i + 1] if i + 1 < n else seq[i - 1]
            out[i] = h(h(seq[i], left, k), right, k)
        seq = out
    if n == 1:
        return [seq[0]], []
    return ([model.scale(v, model.INV_K) for v in seq[0::2]],
            [model.scale(v, model.K) for v in seq[1::2]])


def check_rows(rows=400, seed=5):
    rng = random.Random(seed)
    for trial in range(rows):
        n = 1 + trial % 80
        span = rng.choice((8, 2048, 32767))
        values = [rng.randint(-span, span) for _ in range(n)]
        if row_by_pairs(values) != model.lift_1d(values):
            raise ScheduleError(f"row pipe differs from the reference at N={n}")
    return rows


# ===========================================================================
# Tile geometry
# ===========================================================================

class Geometry:
    def __init__(self, beats, height):
        self.beats = beats
        self.height = height
        self.columns = {2: 2 * beats, 3: beats}
        self.columns[4] = (self.columns[3] + 1) // 2
        self.columns[5] = (self.columns[4] + 1) // 2
        self.pairs = {level: (self.columns[level] + 1) // 2 for level in range(2, 6)}
        self.rows = {2: (height + 1) // 2}
        for level in (3, 4, 5):
            self.rows[level] = (self.rows[level - 1] + 1) // 2
        self.passes = {level: column_passes(self.rows[level]) for level in range(2, 6)}
        self.base = STATE_BASE
        self.buffer_words = words_of(self.columns[3])

    def state_location(self, level, pair):
        if level == 2:
            return pair % 2, pair // 2
        return 2 + pair % 2, self.base[level] + pair // 2

    def bands(self, level):
        bands = ("LL", "HL", "LH", "HH") if level == 5 else ("HL", "LH", "HH")
        counts = {}
        for band in bands:
            columns = (self.columns[level] + 1) // 2 if band in ("LL", "LH") else self.columns[level] // 2
            rows = (self.rows[level] + 1) // 2 if band in ("LL", "HL") else self.rows[level] // 2
            counts[band] = rows * ((columns + 1) // 2) if columns else 0
        return counts


# ===========================================================================
# Engine model
# ===========================================================================

class Options:
    def __init__(self, **settings):
        self.write_buffer = True
        self.join_idle = True
        self.short_wait = True
        self.interlock = True
        self.period = True
        self.short_levels = (2, 3, 4, 5)
        self.buffers = None
        self.margin = MARGIN
        self.values = True
        self.verbose = False
        self.lanes = 4
        self.write_back = None
        self.level_gap = LEVEL_GAP
        self.word_hold = True
        self.beat_phase = True
        self.source_slack = 0
        self.__dict__.update(settings)

    def latencies(self):
        figures = dict(TWO_LANE if self.lanes == 2 else FOUR_LANE)
        if self.write_back is not None:
            figures["write_request"] = self.write_back
            figures["write_access"] = self.write_back + 1
        return figures


class LLRow:
    # An LL row in the slot; level is the LL level (2 for LL2)
    def __init__(self, level, row, count, buffer, first):
        self.level = level
        self.row = row
        self.count = count
        self.words = words_of(count)
        self.buffer = buffer
        self.first = first
        self.written = 0
        self.complete = NEVER
        self.read = 0
        self.values = None
        self.pending = {}


class VRow:
    # A vertical row on its way through the row pipe
    def __init__(self, level, band, row, columns, output):
        self.level = level
        self.band = band
        self.row = row
        self.columns = columns
        self.pairs = (columns + 1) // 2
        self.output = output
        self.times = []
        self.samples = []
        self.next_out = 0


class Job:
    pass


class Engine:
    def __init__(self, beats, height, options, tile=0, memory=None, origin=0):
        self.g = Geometry(beats, height)
        self.options = options
        figures = options.latencies()
        self.request_latency = figures["write_request"]
        self.write_latency = figures["write_access"]
        self.lane_out = figures["lane_out"]
        self.stream_delay = self.lane_out + PIPE_LATENCY + MERGE_OUT
        self.tile = tile
        self.origin = origin
        self.beats = beats
        g = self.g
        self.next_pass = {level: 0 for level in range(2, 6)}
        self.level_last = {level: (-NEVER, 1) for level in range(2, 6)}

        # Memory: state and slot contents carry over between tiles
        if memory is None:
            memory = {"tag": {}, "value": {}, "slot": {}}
        self.memory = memory
        self.ports = {}
        self.events = {}
        self.buffers = options.buffers or min(MAX_BUFFERS, SLOT_WORDS // g.buffer_words)
        self.owner = [None] * self.buffers
        self.ll_rows = {}
        self.fifo = {2: [], 3: []}
        self.fifo_peak = 0
        self.xbuf = {2: [], 3: []}
        self.held = 0
        self.held_peak = 0

        # Lane
        self.job = None
        self.next_job = None
        self.row_job = None
        self.row_issues = {}
        self.last_row_issue = -NEVER
        self.last_free_issue = -NEVER
        self.last_upper = -NEVER
        self.xreads = {}
        self.free_since_row = False
        self.margins = []
        self.jobs = []

        # LL1
        self.row_start = None
        self.row_pairs = 0
        self.row_last = None
        self.rows_seen = 0

        # Outputs
        self.beat_times = []
        self.band_beats = {}
        self.band_rows = {}
        self.last_access = 0

    # -----------------------------------------------------------------------
    # Events and ports
    # -----------------------------------------------------------------------

    def at(self, cycle, *event):
        self.events.setdefault(cycle, []).append(event)

    def reserve(self, line, cycle, tag):
        ports = self.ports.get(cycle)
        if ports is None:
            self.ports[cycle] = {line: tag}
        elif line in ports:
            raise ScheduleError(f"cycle {cycle}: line {line} used twice ({ports[line]} and {tag})")
        else:
            ports[line] = tag
        if cycle > self.last_access:
            self.last_access = cycle

    def port_free(self, line, cycle):
        ports = self.ports.get(cycle)
        return ports is None or line not in ports

    # -----------------------------------------------------------------------
    # Passes
    # -----------------------------------------------------------------------

    def make_job(self, level, index):
        g = self.g
        kind, m, r = g.passes[level][index]
        job = Job()
        job.level = level
        job.index = index
        job.kind = kind
        job.m = m
        job.r = r
        job.columns = g.columns[level]
        job.n = g.pairs[level]
        job.emits = pass_row(kind, m)
        job.reader = level >= 3 and r is not None
        job.source = self.ll_rows.get((level - 1, r)) if job.reader else None
        job.output = None
        job.vrow = None
        job.issues = []
        if level == 2:
            job.pattern = "row" if r is not None else "full"
        elif job.reader or (job.emits and job.emits[0] == "low" and level < 5):
            job.pattern = "grid" if self.options.period else "full"
        else:
            job.pattern = "full"
        return job

    def open_output(self, job, buffer):
        # Vertical row of the pass and, for a low row below level 5, its LL row
        if job.emits is None:
            return
        band, row = job.emits
        if band == "low" and job.level < 5:
            first = buffer * self.g.buffer_words
            output = LLRow(job.level, row, self.g.pairs[job.level], buffer, first)
            self.ll_rows[(job.level, row)] = output
            self.owner[buffer] = output
            job.output = output
        job.vrow = VRow(job.level, band, row, job.columns, job.output)

    def free_buffer(self):
        for buffer, owner in enumerate(self.owner):
            if owner is None:
                return buffer
        return None

    def needs_buffer(self, job):
        return job.emits is not None and job.emits[0] == "low" and job.level < 5 and not job.reader

    # -----------------------------------------------------------------------
    # Pair issue
    # -----------------------------------------------------------------------

    def issue(self, t, job, q):
        level = job.level
        x = (0, 0)
        if job.level == 2 and job.r is not None:
            values = self.ll1_values
            if values is not None:
                x = (values[job.r][2 * q], values[job.r][2 * q + 1])
        elif job.reader:
            word = q // 4
            line = 2 + (job.source.first + word) % 2
            entry = None
            for item in self.xbuf[line]:
                if item[0] is job and item[1] == word:
                    entry = item
            if entry is None or entry[2] > t + SLOT_LEAD:
                raise ScheduleError(f"cycle {t}: L{level} {KIND_NAME[job.kind]} row {job.r} "
                                    f"pair {q}: x word {word} not read in time")
            if entry[3] is not None:
                data = entry[3]
                offset = (2 * q) % WORD_VALUES
                x = (data[offset], data[offset + 1] if offset + 1 < len(data) else 0)
            if q == min(4 * word + 3, job.n - 1):
                self.xbuf[line].remove(entry)
        job.issues.append(t)

        if job.kind == COPY:
            self.at(t + self.lane_out, "vertical", job, q, x, None)
            return
        line, address = self.g.state_location(level, q)
        self.reserve(line, t + READ_ACCESS, ("read", level, job.index, q))
        self.at(t + READ_ACCESS, "read", job, q, line, address, x)

    def state_read(self, t, job, q, line, address, x):
        key = (line, address)
        tag = self.memory["tag"].get(key)
        if job.kind != LOAD:
            expect = (self.tile, job.level, job.index - 1)
            if tag != expect:
                raise ScheduleError(f"cycle {t}: line {line}[{address}] holds {tag}, "
                                    f"L{job.level} {KIND_NAME[job.kind]} pair {q} expects {expect}")
        new = None
        samples = None
        if self.options.values:
            word = self.memory["value"].get(key, (0,) * 8)
            even, low_even = lane(job.kind, job.m, x[0], word[:4])
            odd, low_odd = lane(job.kind, job.m, x[1], word[4:])
            new = even + odd
            samples = (low_even, low_odd)
        issue = t - READ_ACCESS
        if self.options.lanes == 2 and not self.options.word_hold:
            # The macro's read data lasts the cycle after the access (cycle
            # 2t + 1); the odd column enters the lane in cycle 2t + 2
            raise ScheduleError(f"cycle {2 * t + 2}: the odd column of L{job.level} pair {q} reads line "
                                f"{line} a cycle after its read data has gone")
        self.at(issue + self.request_latency, "write request", job, q, line, address, new)
        if job.vrow is not None:
            self.at(issue + self.lane_out, "vertical", job, q, None, samples)

    def write_request(self, t, job, q, line, address, new):
        cycle = t + self.write_latency - self.request_latency
        if not self.port_free(line, cycle):
            if job.pattern == "row" and self.options.write_buffer:
                cycle += 1
                if not self.port_free(line, cycle):
                    raise ScheduleError(f"cycle {cycle}: write buffer of line {line} blocked twice")
            else:
                raise ScheduleError(f"cycle {cycle}: line {line} used twice "
                                    f"({self.ports[cycle][line]} and L{job.level} write of pair {q})")
        self.reserve(line, cycle, ("write", job.level, job.index, q))
        self.at(cycle, "write", line, address, (self.tile, job.level, job.index), new)

    # -----------------------------------------------------------------------
    # Row pipe
    # -----------------------------------------------------------------------

    def vertical(self, t, job, q, x, samples):
        row = job.vrow
        if job.kind == COPY:
            samples = x
        row.times.append(t)
        row.samples.append(samples)
        last = row.pairs - 1
        while row.next_out <= last:
            j = row.next_out
            reach = min(j + PIPE_REACH, last)
            if len(row.times) <= reach:
                break
            out = max(row.times[j], row.times[reach] - (reach - j)) + PIPE_LATENCY
            self.pipe_out(row, j, out)
            row.next_out += 1
        if len(row.times) == row.pairs:
            self.row_values(row)

    def pipe_out(self, row, j, out):
        level = row.level
        half = row.columns // 2
        if row.band == "low":
            bands = (("LL", j, row.pairs),) if level == 5 else ()
            bands += (("HL", j, half),)
            if level < 5:
                output = row.output
                if j % WORD_VALUES == WORD_VALUES - 1 or j == row.pairs - 1:
                    # Queued one cycle before its earliest write at the macro
                    self.at(out + LL_WORD_READY - 1, "ll word", output, j // WORD_VALUES)
        else:
            bands = (("LH", j, row.pairs), ("HH", j, half))
        for band, index, count in bands:
            if index < count and (index % 2 or index == count - 1):
                self.beat_times.append(out)
                key = (level, band)
                self.band_beats[key] = self.band_beats.get(key, 0) + 1

    def row_values(self, row):
        if not self.options.values:
            return
        samples = []
        for pair in row.samples:
            samples.extend(pair)
        samples = samples[:row.columns]
        if row.columns == 1 and row.band == "low":
            low, high = list(samples), []
        else:
            low, high = row_by_pairs(samples)
        if row.band == "low":
            bands = (("LL", low), ("HL", high))
        else:
            bands = (("LH", low), ("HH", high))
        for band, values in bands:
            self.band_rows.setdefault((row.level, band), []).append(values)
        if row.output is not None:
            row.output.values = low

    # -----------------------------------------------------------------------
    # LL slot
    # -----------------------------------------------------------------------

    def slot_location(self, row, word):
        index = row.first + word
        if index >= SLOT_WORDS:
            raise ScheduleError(f"LL{row.level} row {row.row} word {word} beyond the slot's "
                                f"{SLOT_WORDS} words")
        return 2 + index % 2, SLOT_BASE + index // 2

    def ll_word(self, t, row, word):
        line, _ = self.slot_location(row, word)
        fifo = self.fifo[line]
        fifo.append((t, row, word))
        if len(fifo) > LL_FIFO:
            raise ScheduleError(f"cycle {t}: LL write queue of line {line} over {LL_FIFO} words")
        self.fifo_peak = max(self.fifo_peak, len(fifo))

    def ll_write(self, t, line, row, word):
        _, address = self.slot_location(row, word)
        slot = self.memory["slot"]
        held = slot.get((line, address))
        if held is not None and not held[1]:
            raise ScheduleError(f"cycle {t}: LL{row.level} row {row.row} word {word} written over "
                                f"unread {held[0]}")
        slot[(line, address)] = ((self.tile, row.level, row.row, word), False, row)
        values = min(WORD_VALUES, row.count - WORD_VALUES * word)
        self.held += values
        self.held_peak = max(self.held_peak, self.held)
        if self.held > WORD_VALUES * SLOT_WORDS:
            raise ScheduleError(f"cycle {t}: slot holds {self.held} values")
        row.written += 1
        if row.written == row.words:
            row.complete = t

    def slot_read(self, t, line, job, word):
        row = job.source
        _, address = self.slot_location(row, word)
        slot = self.memory["slot"]
        held = slot.get((line, address))
        expect = (self.tile, row.level, row.row, word)
        if held is None or held[0] != expect or held[1]:
            found = None if held is None else (held[0], "read" if held[1] else "unread")
            raise ScheduleError(f"cycle {t}: slot {line}[{address}] holds {found}, "
                                f"L{job.level} expects {expect}")
        slot[(line, address)] = (held[0], True, row)
        self.held -= min(WORD_VALUES, row.count - WORD_VALUES * word)
        data = None
        if self.options.values:
            if row.values is None:
                raise ScheduleError(f"cycle {t}: LL{row.level} row {row.row} read before its values")
            data = row.values[WORD_VALUES * word:WORD_VALUES * (word + 1)]
        for item in self.xbuf[line]:
            if item[0] is job and item[1] == word:
                item[3] = data
        row.read += 1
        if row.read == row.words:
            self.ll_rows.pop((row.level, row.row), None)
            if self.owner[row.buffer] is row:
                self.owner[row.buffer] = None

    def plan_reads(self, job):
        # x words of period k: the one in line 2 in the cycle before the
        # period, the one in line 3 in its first cycle
        source = job.source
        for word in range(source.words):
            line = 2 + (source.first + word) % 2
            cycle = job.start + PERIOD * (word // 2) - (1 if line == 2 else 0)
            self.xreads.setdefault(cycle, []).append((line, job, word))

    def free_cycles(self, t):
        cycle = t + 1
        used = ()
        reads = self.xreads.pop(cycle, None)
        if reads:
            used = []
            for line, job, word in reads:
                if len(self.xbuf[line]) >= XBUF_WORDS:
                    raise ScheduleError(f"cycle {cycle}: x buffer of line {line} full")
                if not self.port_free(line, cycle):
                    raise ScheduleError(f"cycle {cycle}: x read of line {line} meets "
                                        f"{self.ports[cycle][line]}")
                self.reserve(line, cycle, ("x read", job.level, job.r, word))
                self.xbuf[line].append([job, word, cycle, None])
                self.at(cycle, "slot read", line, job, word)
                used.append(line)
        for line in (2, 3):
            fifo = self.fifo[line]
            if fifo and line not in used and fifo[0][0] <= cycle and self.port_free(line, cycle):
                _, row, word = fifo.pop(0)
                self.reserve(line, cycle, ("ll write", row.level, row.row, word))
                self.at(cycle, "ll write", line, row, word)

    # -----------------------------------------------------------------------
    # LL1 input and level-2 row passes
    # -----------------------------------------------------------------------

    def ll1_pair(self, t, row, pair):
        g = self.g
        if pair == 0:
            index = self.next_pass[2]
            if g.passes[2][index][2] != row:
                raise ScheduleError(f"cycle {t}: LL1 row {row} meets level-2 pass {index}")
            self.next_pass[2] += 1
            job = self.make_job(2, index)
            buffer = None
            if self.needs_buffer(job):
                buffer = self.free_buffer()
                if buffer is None:
                    raise ScheduleError(f"cycle {t}: no free slot buffer for LL1 row {row}")
            self.open_output(job, buffer)
            self.row_job = job
            self.row_start = t
            self.row_pairs = 0
            self.rows_seen += 1
            if self.free_since_row:
                self.margins.append(t + ROW_ISSUE - self.last_free_issue)
                self.free_since_row = False
            self.jobs.append((t + ROW_ISSUE, 2, job.kind, row, g.beats, "row"))
        self.row_pairs += 1
        self.row_last = t
        self.row_issues[t + ROW_ISSUE] = (self.row_job, pair)
        if self.row_pairs == g.beats:
            self.last_row_issue = t + ROW_ISSUE
            self.level_last[2] = (t + ROW_ISSUE, g.beats)

    def next_row_issue(self):
        # Earliest issue of the next LL1 row's pair 0 (dwtm Levels 2 to 5
        # Engine, section 5), or NEVER when the tile has no more rows
        g = self.g
        if self.rows_seen == 0 or self.rows_seen >= g.rows[2]:
            return NEVER
        beats = g.beats
        start = self.row_start
        if self.row_pairs == beats:
            stretched = self.row_last - start != beats - 1
            after = self.row_last + beats + 1 + (1 if beats % 2 and stretched else 0)
        else:
            after = self.row_last + (beats - self.row_pairs) + beats + 1
        return max(start + 2 * beats, after) + ROW_ISSUE

    # -----------------------------------------------------------------------
    # Free jobs
    # -----------------------------------------------------------------------

    def lane_free(self, cycle):
        if self.row_start is not None and self.row_pairs < self.g.beats:
            return False
        if self.last_row_issue >= cycle:
            return False
        job = self.next_job or self.job
        return job is None or job.plan[-1] < cycle

    def aligned(self, cycle, pattern):
        return (cycle - self.origin) % 2 == 0 or not self.options.join_idle

    def plan(self, start, job):
        n = job.n
        if job.pattern == "grid":
            return [start + PERIOD * (q // PERIOD_PAIRS) + q % PERIOD_PAIRS for q in range(n)]
        return [start + q for q in range(n)]

    def waits(self, job, cycle):
        # The same level's previous pass has written back every pair that
        # this one reads, and the x reads find their lines free
        level = job.level
        last, count = self.level_last[level]
        if self.options.short_wait and level in self.options.short_levels:
            if cycle < last + self.options.level_gap - count:
                return False
        if job.reader and cycle < self.last_upper + READ_GAP:
            return False
        return True

    def ready(self, level, t):
        g = self.g
        index = self.next_pass[level]
        if index >= len(g.passes[level]):
            return None
        kind, m, r = g.passes[level][index]
        if level == 2 and r is not None:
            return None
        if level >= 3 and r is not None:
            source = self.ll_rows.get((level - 1, r))
            if source is None or source.complete > t:
                return None
        job = self.make_job(level, index)
        if self.needs_buffer(job) and self.free_buffer() is None:
            return None
        return job

    def schedule(self, t):
        # The start of a job at s is decided in cycle s - DECIDE, with the
        # state of that cycle, and is not taken back
        start = t + DECIDE
        if self.next_job is not None or not self.lane_free(start):
            return
        for level in (5, 4, 3, 2):
            job = self.ready(level, t)
            if job is None:
                continue
            if not self.aligned(start, job.pattern) or not self.waits(job, start):
                return
            plan = self.plan(start, job)
            if self.options.interlock and plan[-1] > self.next_row_issue() - self.options.margin:
                continue
            self.commit(job, start, plan)
            return

    def commit(self, job, start, plan):
        buffer = None
        if self.needs_buffer(job):
            buffer = self.free_buffer()
        elif job.reader and job.emits and job.emits[0] == "low" and job.level < 5:
            buffer = job.source.buffer
        self.open_output(job, buffer)
        job.start = start
        job.plan = plan
        job.count = 0
        self.next_job = job
        self.next_pass[job.level] += 1
        self.level_last[job.level] = (plan[-1], job.n)
        if job.level >= 3:
            self.last_upper = plan[-1]
        if job.reader:
            self.plan_reads(job)
        self.jobs.append((start, job.level, job.kind, job.r, job.n, job.pattern))
        if self.options.verbose:
            print(f"{start:9d} L{job.level} {KIND_NAME[job.kind]:5s} row {job.r} n {job.n} "
                  f"{job.pattern} last {plan[-1]} next row {self.next_row_issue()}")

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def issue_cycle(self, t):
        row = self.row_issues.pop(t, None)
        if self.job is None and self.next_job is not None and self.next_job.start == t:
            self.job = self.next_job
            self.next_job = None
        job = self.job
        free = job is not None and job.plan[job.count] == t
        if row is not None and free:
            raise ScheduleError(f"cycle {t}: LL1 row {row[0].r} pair {row[1]} finds the lane "
                                f"issuing L{job.level} {KIND_NAME[job.kind]}")
        if row is not None:
            self.issue(t, row[0], row[1])
        elif free:
            self.issue(t, job, job.count)
            job.count += 1
            self.last_free_issue = t
            self.free_since_row = True
            if job.count == job.n:
                self.job = None

    def dispatch(self, t, event):
        kind = event[0]
        if kind == "read":
            self.state_read(t, *event[1:])
        elif kind == "write":
            _, line, address, tag, new = event
            self.memory["tag"][(line, address)] = tag
            if new is not None:
                self.memory["value"][(line, address)] = new
        elif kind == "vertical":
            self.vertical(t, *event[1:])
        elif kind == "ll word":
            self.ll_word(t, *event[1:])
        elif kind == "ll write":
            self.ll_write(t, *event[1:])
        elif kind == "slot read":
            self.slot_read(t, *event[1:])

    def finished(self):
        g = self.g
        if any(self.next_pass[level] < len(g.passes[level]) for level in range(2, 6)):
            return False
        return (self.job is None and self.next_job is None and not self.events and not self.xreads and not self.requests
                and not self.fifo[2] and not self.fifo[3] and not self.row_issues)

    def run(self, arrivals, values=None, first=0):
        self.ll1_values = values
        self.requests = {}
        pairs = {}
        for row, times in enumerate(arrivals):
            for pair, cycle in enumerate(times):
                pairs[cycle] = (row, pair)
        last_pair = arrivals[-1][-1]
        limit = last_pair + 200 * self.g.beats + 20000
        t = first
        while t < limit:
            for event in self.events.pop(t, ()):
                if event[0] == "write request":
                    self.requests.setdefault(t, []).append(event)
                else:
                    self.dispatch(t, event)
            arrival = pairs.pop(t, None)
            if arrival is not None:
                self.ll1_pair(t, *arrival)
            self.issue_cycle(t)
            for event in self.requests.pop(t, ()):
                self.write_request(t, *event[1:])
            self.schedule(t)
            self.free_cycles(t)
            self.ports.pop(t, None)
            if not pairs and self.finished():
                self.last_pair = last_pair
                return t
            t += 1
        raise ScheduleError(f"no progress by cycle {t}: passes {self.next_pass} of "
                            f"{ {level: len(p) for level, p in self.g.passes.items()} }")

    # -----------------------------------------------------------------------
    # End of tile
    # -----------------------------------------------------------------------

    def egress(self):
        # Merge queue: beats enter at their cycle, one leaves a cycle for the
        # egress FIFO. Returns the push cycle of every beat.
        arrivals = sorted(self.beat_times)
        pushes = []
        ready = -NEVER
        for cycle in arrivals:
            ready = max(cycle + MERGE_OUT, ready + 1)
            pushes.append(ready)
        depth = 0
        head = 0
        for i, cycle in enumerate(arrivals):
            while pushes[head] <= cycle:
                head += 1
            depth = max(depth, i + 1 - head)
        if depth > MERGE_DEPTH:
            raise ScheduleError(f"merge queue reaches {depth} beats")
        self.merge_peak = depth
        self.pushes = pushes
        return pushes

    def check_end(self):
        g = self.g
        for level in range(2, 6):
            for band, want in g.bands(level).items():
                got = self.band_beats.get((level, band), 0)
                if got != want:
                    raise ScheduleError(f"level {level} {band}: {got} beats, expected {want}")
        if self.ll_rows:
            raise ScheduleError(f"LL rows never read: {sorted(self.ll_rows)}")
        if self.held:
            raise ScheduleError(f"{self.held} LL values left in the slot")
        pushes = self.egress()
        self.last_push = pushes[-1] if pushes else self.last_access
        self.done = max(self.last_push, self.last_access) + 4


def reference_levels(ll1):
    out = {}
    ll = ll1
    for level in range(2, 6):
        ll, hl, lh, hh = model.dwt_level(ll)
        for band, data in (("LL", ll), ("HL", hl), ("LH", lh), ("HH", hh)):
            out[(level, band)] = data.tolist()
    return out


def check_values(engine, ll1):
    want = reference_levels(ll1)
    for level in range(2, 6):
        for band in ("HL", "LH", "HH") + (("LL",) if level == 5 else ()):
            got = engine.band_rows.get((level, band), [])
            if [list(row) for row in got] != want[(level, band)]:
                raise ScheduleError(f"level {level} {band} differs from the reference")


def ll1_tile(beats, height, rng, extreme=False):
    rows = (height + 1) // 2
    if extreme:
        return [[rng.choice((-32768, 32767, 0)) for _ in range(2 * beats)] for _ in range(rows)]
    return [[rng.randint(-4096, 4095) for _ in range(2 * beats)] for _ in range(rows)]


def arrivals_of(beats, height, gaps, rng):
    if gaps:
        return ll1_gapped(beats, height, rng, gaps)
    return [[start + p for p in range(beats)] for start in ll1_arrivals(beats, height)]


# ===========================================================================
# Two lanes: LL1 values and pairs
# ===========================================================================

def two_lane_values(beats, height, gaps, rng, slack=0):
    # Cycle of every LL1 value at two lanes, one value a cycle. Pair p of the
    # four-lane timing in cycle A becomes values in cycles 2A and 2A + 1.
    # With gaps, the odd value of a pair inside a row may come one cycle
    # later when the next pair leaves room, and the even value any cycle
    # after the pair before. slack moves every row that many cycles closer
    # to the row before, against the source rules.
    rows = []
    previous = -NEVER
    for r, times in enumerate(arrivals_of(beats, height, gaps, rng)):
        values = []
        for p, cycle in enumerate(times):
            odd = 2 * cycle + 1 - slack * r
            if gaps and 0 < p < beats - 1 and times[p + 1] > cycle + 1 and rng.random() < 0.5:
                odd += 1
            even = odd - 1
            if gaps and rng.random() < gaps:
                even = rng.randint(max(previous + 1, odd - 8), odd - 1)
            values += [even, odd]
            previous = odd
        rows.append(values)
    return rows


def pair_steps(value_rows):
    # Step in which the engine sees each LL1 pair: the pairing register is
    # set in the cycle after the odd value and read at the end of a step,
    # so an odd value in cycle c gives step (c + 1) // 2
    previous = -NEVER
    rows = []
    for r, values in enumerate(value_rows):
        if len(values) % 2:
            raise ScheduleError(f"LL1 row {r} has an odd number of values")
        for cycle in values:
            if cycle <= previous:
                raise ScheduleError(f"cycle {cycle}: two LL1 values in one cycle or out of order")
            previous = cycle
        rows.append([(values[2 * p + 1] + 1) // 2 for p in range(len(values) // 2)])
    return rows


def two_lane_stream(engine):
    # Beats pushed into the egress FIFO, in cycles: a beat leaves the merge
    # queue into the port register in step P and is offered in the first
    # cycle of that step only
    pushes = []
    for step in engine.pushes:
        pushes.append(2 * step)
        if not engine.options.beat_phase:
            pushes.append(2 * step + 1)
    if len(pushes) != len(engine.pushes):
        raise ScheduleError(f"{len(pushes)} pushes into the egress FIFO for {len(engine.pushes)} beats")
    return pushes


def finish_two_lane(engine, value_rows):
    engine.value_rows = value_rows
    engine.last_value = value_rows[-1][-1]
    engine.cycle_pushes = two_lane_stream(engine)
    engine.cycle_last_push = engine.cycle_pushes[-1] if engine.cycle_pushes else 2 * engine.last_access
    engine.cycle_done = 2 * engine.done


def run_two_lane(beats, height, value_rows, ll1=None, options=None, tile=0, memory=None, origin=0):
    """Levels 2 to 5 engine at two lanes on given LL1 value cycles.

    value_rows: one list per LL1 row of the cycle of each of its 4 x beats
    values (two per pair), in the engine's gated cycles, with step k the
    cycles 2k and 2k + 1. ll1: the LL1 values themselves (rows of 2 x beats
    ints) for the bit-exact check, or None. Returns the Engine after every
    per-cycle check; its figures in cycles are cycle_pushes (egress pushes),
    cycle_last_push, cycle_done (lx_done) and last_value; jobs holds
    (start step, level, kind, row, pairs, pattern) of every pass. Raises
    ScheduleError on the first failed check.
    """
    options = options or Options(lanes=2, values=ll1 is not None)
    if options.lanes != 2:
        raise ScheduleError("run_two_lane needs options with lanes=2")
    if len(value_rows) != (height + 1) // 2 or any(len(row) != 2 * beats for row in value_rows):
        raise ScheduleError(f"LL1 of {4 * beats} x {height} needs {(height + 1) // 2} rows of {2 * beats} values")
    arrivals = pair_steps(value_rows)
    engine = Engine(beats, height, options, tile=tile, memory=memory, origin=origin)
    engine.end = engine.run(arrivals, ll1, min(arrivals[0][0], origin))
    engine.check_end()
    if ll1 is not None:
        check_values(engine, ll1)
    engine.arrivals = arrivals
    finish_two_lane(engine, value_rows)
    return engine


def simulate(beats, height, options, gaps=0.0, seed=1, extreme=False):
    rng = random.Random(seed)
    if options.lanes == 2:
        value_rows = two_lane_values(beats, height, gaps, rng, options.source_slack)
        values = ll1_tile(beats, height, rng, extreme) if options.values else None
        return run_two_lane(beats, height, value_rows, values, options)
    arrivals = arrivals_of(beats, height, gaps, rng)
    values = ll1_tile(beats, height, rng, extreme) if options.values else None
    engine = Engine(beats, height, options)
    engine.end = engine.run(arrivals, values, 0)
    engine.check_end()
    if values is not None:
        check_values(engine, values)
    engine.arrivals = arrivals
    return engine


def stream_of(engine):
    # Egress pushes and the first and last input of every LL1 row, in cycles
    if engine.options.lanes == 2:
        return engine.cycle_pushes, [[row[0], row[-1]] for row in engine.value_rows]
    return engine.pushes, [[row[0], row[-1]] for row in engine.arrivals]


# ===========================================================================
# Stream and egress FIFO
# ===========================================================================

def egress_fifo(pushes, low=None, begin=None, end=None, state=(0, False)):
    # Egress FIFO of 8 beats with its port register, in real cycles. A
    # cycle with run low freezes the gated clock, so the next beat waits.
    # Returns (cycles with run low, peak count, state at the end).
    push_set = set(pushes)
    gated = begin if begin is not None else pushes[0]
    last = end if end is not None else pushes[-1]
    count, out_valid = state
    run = True
    stalls = 0
    peak = count
    real = gated
    while gated <= last or (end is None and (count or out_valid)):
        ready = low is None or not low(real)
        push = run and gated in push_set
        load_out = not out_valid or ready
        pop = load_out and count > 0
        space = EGRESS_DEPTH - count >= EGRESS_MARGIN
        count += push - pop
        if load_out:
            out_valid = pop
        peak = max(peak, count)
        if count > EGRESS_DEPTH:
            raise ScheduleError(f"egress FIFO over {EGRESS_DEPTH} beats")
        if run:
            gated += 1
        else:
            stalls += 1
        run = space
        real += 1
        if end is None and gated > last + 64:
            break
    return stalls, peak, (count, out_valid)


def windows(engine, delay=0):
    # (start, end, kind) of the lines of every LL1 row pair in cycles: the
    # even row's pass, the free line after it, the odd row's pass, the free
    # line after, shifted by delay (in steps at two lanes)
    rows = engine.arrivals
    scale = 2 if engine.options.lanes == 2 else 1
    out = []
    shift = ROW_ISSUE + delay
    for r in range(0, len(rows) - 2, 2):
        even, odd, after = rows[r], rows[r + 1], rows[r + 2]
        out.append((scale * (even[0] + shift), scale * (even[-1] + shift + 1) - 1, "even"))
        out.append((scale * (even[-1] + shift + 1), scale * (odd[0] + shift) - 1, "free A"))
        out.append((scale * (odd[0] + shift), scale * (odd[-1] + shift + 1) - 1, "odd"))
        out.append((scale * (odd[-1] + shift + 1), scale * (after[0] + shift) - 1, "free B"))
    return out


def stream_busy(engine):
    # Most and mean share of cycles with a beat pushed, per LL1 row pair
    pushes, rows = stream_of(engine)
    shares = []
    index = 0
    for r in range(0, len(rows) - 2, 2):
        start, end = rows[r][0], rows[r + 2][0]
        while index < len(pushes) and pushes[index] < start:
            index += 1
        first = index
        while index < len(pushes) and pushes[index] < end:
            index += 1
        shares.append((index - first) / (end - start))
    longest = run = 0
    for i, cycle in enumerate(pushes):
        run = run + 1 if i and pushes[i - 1] == cycle - 1 else 1
        longest = max(longest, run)
    if not shares:
        return None, None, longest
    return max(shares), sum(shares) / len(shares), longest


def absorbed(pushes, begin, end, lows):
    stalls, _, _ = egress_fifo(pushes, lambda r: r in lows, begin, end)
    return stalls == 0


def tready_study(engine, shares=(0.002, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2), seed=3):
    # Longest burst of lx_tready low that the egress FIFO absorbs without
    # stopping the block, by phase of the line, the single low cycles that
    # one odd-row pass absorbs, and the stalls with lx_tready low in a share
    # of the cycles at random
    pushes, _ = stream_of(engine)
    lanes = engine.options.lanes
    segments = windows(engine, engine.stream_delay)
    middle = len(segments) // 2
    middle -= middle % 4
    span = 16 * engine.beats // lanes
    bursts = {}
    for start, end, kind in segments[middle:middle + 8]:
        for fraction in (0.0, 0.25, 0.5, 0.75, 0.98):
            cycle = start + int(fraction * (end - start))
            begin, stop = cycle - 64, cycle + span + 600
            low, high = 0, 2000
            while low < high:
                k = (low + high + 1) // 2
                if absorbed(pushes, begin, stop, set(range(cycle, cycle + k))):
                    low = k
                else:
                    high = k - 1
            bursts.setdefault(kind, []).append(low)

    # Single low cycles spread over an odd-row pass, 37 cycles apart, and
    # the closest even spacing at which every cycle of the pass may carry one
    start, end, kind = segments[middle + 2]
    spread = 0
    for count in range(1, (end - start) // 37):
        lows = {start + 37 * i for i in range(count)}
        if not absorbed(pushes, start - 64, end + 600, lows):
            break
        spread = count
    closest = None
    for gap in range(1, 38):
        lows = set(range(start, end + 1, gap))
        if absorbed(pushes, start - 64, end + 600, lows):
            closest = (gap, len(lows))
            break

    rng = random.Random(seed)
    span = pushes[-1] + 4 * len(pushes) + 1000
    random_runs = []
    for share in shares:
        lows = {r for r in range(span) if rng.random() < share}
        stalls, peak, _ = egress_fifo(pushes, lambda r: r in lows)
        random_runs.append((share, stalls, peak))
    return bursts, (spread, closest, end - start + 1), random_runs


# ===========================================================================
# Tiles back to back
# ===========================================================================

def run_tiles(tiles, options, seed=1):
    # The next tile's first LL1 pair comes in the cycle after lx_done of the
    # one before, which is as early as the block allows. SRAM contents and
    # their tags carry over. At two lanes the figures are in cycles.
    memory = {"tag": {}, "value": {}, "slot": {}}
    done = None
    results = []
    rng = random.Random(seed)
    for number, (width, height) in enumerate(tiles):
        beats = width // 4
        starts = ll1_arrivals(beats, height)
        first = starts[0] if done is None else done + 1
        arrivals = [[first + start - starts[0] + p for p in range(beats)] for start in starts]
        origin = 0 if done is None else done + 1
        values = ll1_tile(beats, height, rng) if options.values else None
        if options.lanes == 2:
            value_rows = [[2 * cycle + v for cycle in times for v in (0, 1)] for times in arrivals]
            engine = run_two_lane(beats, height, value_rows, values, options, number, memory, origin)
            last, push, finish = engine.last_value, engine.cycle_last_push, engine.cycle_done
        else:
            engine = Engine(beats, height, options, tile=number, memory=memory, origin=origin)
            engine.end = engine.run(arrivals, values, first)
            engine.check_end()
            if values is not None:
                check_values(engine, values)
            engine.arrivals = arrivals
            last, push, finish = engine.last_pair, engine.last_push, engine.done
        idle = "-" if done is None else (2 if options.lanes == 2 else 1) * first - previous_last - 1
        results.append((width, height, idle, push - last, finish))
        done = engine.done
        previous_last = last
    return results


# ===========================================================================
# Runs
# ===========================================================================

RELEASE_DRAIN = {}


def release_drain(beats, height):
    # Drain of release 1.0.1 at the strict LL1 timing, from its cycle model
    key = (beats, height)
    if key not in RELEASE_DRAIN:
        import lx_schedule
        RELEASE_DRAIN[key] = lx_schedule.simulate(beats, height)["drain"]
    return RELEASE_DRAIN[key]


def tile_run(task):
    width, height, gaps, run, settings, compare = task
    options = Options(**settings)
    seed = 1000 * run + 7 * height + width
    try:
        engine = simulate(width // 4, height, options, gaps / 100, seed, extreme=run % 2 == 1)
        pushes, _ = stream_of(engine)
        stalls, fifo_peak, _ = egress_fifo(pushes)
        if stalls:
            raise ScheduleError(f"egress FIFO stops the block {stalls} times with lx_tready high")
    except ScheduleError as error:
        return {"width": width, "height": height, "gaps": gaps, "run": run, "error": str(error)}
    busy, mean, longest = stream_busy(engine)
    if options.lanes == 2:
        drain, done = engine.cycle_last_push - engine.last_value, engine.cycle_done
    else:
        drain, done = engine.last_push - engine.last_pair, engine.done
    result = {
        "width": width, "height": height, "gaps": gaps, "run": run,
        "drain": drain,
        "done": done,
        "slot": engine.held_peak,
        "margin": min(engine.margins, default=None),
        "busy": busy, "mean": mean, "longest": longest,
        "merge": engine.merge_peak, "fifo": fifo_peak, "ll_fifo": engine.fifo_peak,
        "buffers": engine.buffers, "values": options.values,
    }
    if compare and not gaps:
        if options.lanes == 2:
            four = simulate(width // 4, height, Options(**dict(settings, lanes=4, values=False)))
            result["release"] = four.last_push - four.last_pair
        else:
            result["release"] = release_drain(width // 4, height)
    return result


def fmt(value, spec="d"):
    return "-" if value is None else format(value, spec)


def result_line(result):
    if "error" in result:
        return (f"{result['width']:6d} {result['height']:6d} {result['gaps']:4d} FAIL "
                f"{'run ' + str(result['run']) + ': ' if result['gaps'] else ''}{result['error']}")
    busy = "-" if result["busy"] is None else f"{100 * result['busy']:.0f}%"
    return (f"{result['width']:6d} {result['height']:6d} {result['gaps']:4d} {result['drain']:7d} "
            f"{fmt(result.get('release')):>7} {result['slot']:4d}/{WORD_VALUES * SLOT_WORDS} "
            f"{result['buffers']:3d} {fmt(result['margin']):>6} {busy:>5} {result['merge']:5d} "
            f"{result['fifo']:4d} {result['ll_fifo']:3d} {'yes' if result['values'] else 'no':>6}")


HEADER = (f"{'width':>6} {'height':>6} {'gaps':>4} {'drain':>7} {'1.0.1':>7} {'slot':>8} {'buf':>3} "
          f"{'margin':>6} {'busy':>5} {'merge':>5} {'fifo':>4} {'llq':>3} {'values':>6}")


def width_line(width, results):
    good = [r for r in results if "error" not in r]
    strict = [r for r in good if not r["gaps"]]
    drain = max(strict, key=lambda r: r["drain"]) if strict else None
    releases = [r["release"] for r in strict if "release" in r]
    excess = max((r["drain"] - r["release"] for r in strict if "release" in r), default=None)
    margins = [r["margin"] for r in good if r["margin"] is not None]
    busy = [r["busy"] for r in good if r["busy"] is not None]
    tall = {r["height"]: r["drain"] for r in strict if r["height"] in (128, 4095)}
    return (f"{width:6d} {fmt(drain and drain['drain']):>7} {fmt(drain and drain['height']):>4} "
            f"{fmt(max(releases) if releases else None):>7} {fmt(excess, '+d'):>6} {fmt(tall.get(128)):>7} "
            f"{fmt(tall.get(4095)):>7} {max(r['slot'] for r in good):4d}/{WORD_VALUES * SLOT_WORDS} "
            f"{good[0]['buffers']:3d} {fmt(min(margins) if margins else None):>6} "
            f"{(f'{100 * max(busy):.0f}%' if busy else '-'):>5} {max(r['merge'] for r in good):5d} "
            f"{max(r['fifo'] for r in good):4d} {max(r['ll_fifo'] for r in good):3d} "
            f"{len(results) - len(good):4d}")


WIDTH_HEADER = (f"{'width':>6} {'drain':>7} {'at':>4} {'1.0.1':>7} {'worse':>6} {'H=128':>7} {'H=4095':>7} "
                f"{'slot':>8} {'buf':>3} {'margin':>6} {'busy':>5} {'merge':>5} {'fifo':>4} "
                f"{'llq':>3} {'fail':>4}")


# ===========================================================================
# Command line
# ===========================================================================

WIDTHS = (64, 68, 128, 512, 1024, 2044, 2048)
HEIGHTS = tuple(range(1, 18)) + (128,)
QUICK_TILES = [(64, h) for h in range(1, 18)] + [(68, h) for h in (1, 2, 4, 5, 17, 40)] \
    + [(516, 9), (676, 33), (1028, 17), (2044, 5), (2044, 17), (2048, 1), (2048, 2), (2048, 4),
       (2048, 17), (2048, 40)]
QUICK_GAPS = [(64, 40), (68, 40), (2048, 9)]
QUICK_CHAIN = [(2048, 17), (64, 17), (2044, 5), (68, 40), (2048, 4)]

# Rule turned off, tile, gaps and the failure it must give
BROKEN = (
    ("--no-join-idle", dict(join_idle=False), 2044, 4, 0, "line 0 used twice"),
    ("--no-short-wait 5", dict(short_levels=(2, 3, 4)), 64, 17, 0, "L5 Fd pair 0 expects"),
    ("--no-write-buffer", dict(write_buffer=False), 64, 17, 20, "used twice"),
    ("--no-interlock", dict(interlock=False), 2048, 40, 0, "finds the lane issuing"),
    ("--no-period", dict(period=False), 68, 1, 0, "not read in time"),
    ("--slot-buffers 2", dict(buffers=2), 2044, 9, 0, "beyond the slot"),
)

# At two lanes the same rules, with the same-level rule at its two-lane
# bound, and the rules of the one-column lane and the half-rate stream
BROKEN_TWO = (
    ("--no-join-idle", dict(join_idle=False), 2044, 4, 0, "line 0 used twice"),
    ("--level-gap 5", dict(level_gap=5), 64, 17, 0, "expects"),
    ("--no-write-buffer", dict(write_buffer=False), 64, 17, 20, "used twice"),
    ("--no-interlock", dict(interlock=False), 2048, 40, 0, "finds the lane issuing"),
    ("--no-period", dict(period=False), 68, 1, 0, "not read in time"),
    ("--slot-buffers 2", dict(buffers=2), 2044, 9, 0, "beyond the slot"),
    ("--write-back 6", dict(write_back=6), 512, 9, 0, "used twice"),
    ("--no-word-hold", dict(word_hold=False), 64, 17, 0, "read data has gone"),
    ("--no-beat-phase", dict(beat_phase=False), 64, 1, 0, "pushes into the egress FIFO"),
    ("--source-slack 6", dict(source_slack=6), 64, 128, 0, "finds the lane issuing"),
)


def tile_list(text):
    tiles = []
    for item in text.split(","):
        parts = item.split("x")
        if len(parts) != 2 or not all(part.isdigit() for part in parts):
            raise argparse.ArgumentTypeError(f"{text!r} is not a list such as 2048x128,64x17")
        width, height = map(int, parts)
        if width % 4 or not 64 <= width <= 2048 or not 1 <= height <= 0xFFFFFFFF:
            raise argparse.ArgumentTypeError(f"tile {item} out of range")
        tiles.append((width, height))
    return tiles


def run_pool(tasks, workers):
    if workers <= 1:
        return [tile_run(task) for task in tasks]
    import multiprocessing
    with multiprocessing.Pool(workers) as pool:
        return pool.map(tile_run, tasks, chunksize=1)


def broken_rules(workers, lanes=4):
    # Each rule, turned off alone, must fail the model at its tile
    rules = BROKEN_TWO if lanes == 2 else BROKEN
    tasks = [(w, h, g, 0, dict(settings, values=False, lanes=lanes), False) for _, settings, w, h, g, _ in rules]
    failures = 0
    for (option, _, width, height, gaps, expect), result in zip(rules, run_pool(tasks, workers)):
        error = result.get("error")
        caught = error is not None and expect in error
        failures += not caught
        print(f"  {option:20s} {width}x{height}{f' gaps {gaps}%' if gaps else '':10s} "
              f"{'fails as it must' if caught else 'NOT CAUGHT'}: {error}")
    return failures


def print_tready(engine):
    bursts, (spread, closest, length), random_runs = tready_study(engine)
    print(f"lx_tready at {4 * engine.beats} x {engine.g.height}, {engine.options.lanes} lanes: longest low "
          f"burst absorbed without stopping the block, by the line whose beats reach the egress FIFO "
          f"(bursts starting at 0 to 98% of it)")
    for kind in ("even", "free A", "odd", "free B"):
        values = bursts.get(kind, [])
        print(f"  {kind:7s} {min(values)} to {max(values)} cycles")
    print(f"  single low cycles 37 apart in one odd-row pass: {spread} absorbed")
    if closest:
        print(f"  low every {closest[0]} cycles of an odd-row pass ({closest[1]} of its {length} cycles): "
              f"absorbed")
    for share, stalls, peak in random_runs:
        print(f"  low in {100 * share:4.1f}% of cycles at random: block stopped in {stalls} cycles, "
              f"FIFO peak {peak}")


def main():
    global PIPE_LATENCY, STREAM_DELAY, EGRESS_MARGIN
    parser = argparse.ArgumentParser(
        description="Cycle model of the two-column levels 2 to 5 engine: one lane for every pass, "
                    "the LL slot in lines 2 and 3, no LL1 queue. Drain is counted from the last "
                    "LL1 pair to the last beat pushed into the egress FIFO, 1.0.1 is the same for "
                    "release 1.0.1 (lx_schedule.py), slot is the peak of LL values held against "
                    "the slot's space, buf the slot buffers, margin the fewest cycles from the "
                    "last free-job issue to the next LL1 pair's issue, busy the largest share of "
                    "cycles with a beat pushed in one LL1 row pair, merge and fifo the peaks of "
                    "the merge queue and the egress FIFO, llq the peak of an LL write queue. "
                    "Exits non-zero on any failure.")
    parser.add_argument("--widths", type=int, nargs="*", default=list(WIDTHS))
    parser.add_argument("--heights", type=int, nargs="*", default=list(HEIGHTS))
    parser.add_argument("--sweep", action="store_true",
                        help="every width from 64 to 2048 in steps of 4, one line per width")
    parser.add_argument("--gaps", type=int, nargs="*", default=[], help="input gap percentages")
    parser.add_argument("--runs", type=int, default=2, help="random runs per tile and gap percentage")
    parser.add_argument("--tiles", type=tile_list, help="tiles back to back, such as 2048x128,64x17")
    parser.add_argument("--quick", action="store_true", help="short run for the regression")
    parser.add_argument("--tready", action="store_true", help="lx_tready study at 2048 x 128")
    parser.add_argument("--values", choices=("all", "some", "none"), default=None,
                        help="bit-exact values through the schedule (default all, some in a sweep)")
    parser.add_argument("--compare", action="store_true", help="release 1.0.1 drain of every tile")
    parser.add_argument("--jobs", action="store_true", help="print every free job")
    parser.add_argument("--workers", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--no-write-buffer", action="store_true")
    parser.add_argument("--no-join-idle", action="store_true")
    parser.add_argument("--no-short-wait", type=int, nargs="*", metavar="LEVEL",
                        help="drop the same-level wait at the given levels (all if none given)")
    parser.add_argument("--no-interlock", action="store_true")
    parser.add_argument("--no-period", action="store_true")
    parser.add_argument("--slot-buffers", type=int, help="force the number of slot buffers")
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--step", type=int, default=4, help="width step of --sweep")
    parser.add_argument("--pipe-latency", type=int, default=PIPE_LATENCY)
    parser.add_argument("--egress-margin", type=int, default=EGRESS_MARGIN,
                        help="free beats below which the egress FIFO stops the block")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4,
                        help="2: one column a cycle; the table's figures count cycles, the schedule and "
                             "the cycle numbers of its error messages count steps of two cycles")
    parser.add_argument("--write-back", type=int, help="write-back request, steps after issue (two lanes)")
    parser.add_argument("--level-gap", type=int, default=LEVEL_GAP,
                        help="same-level rule: first issue at least N - n after the last pair")
    parser.add_argument("--no-word-hold", action="store_true",
                        help="two lanes: the odd column reads the macro output a cycle late")
    parser.add_argument("--no-beat-phase", action="store_true",
                        help="two lanes: a beat is offered in both cycles of its step")
    parser.add_argument("--source-slack", type=int, default=0,
                        help="two lanes: every LL1 row N cycles closer than the source rules")
    args = parser.parse_args()
    PIPE_LATENCY = args.pipe_latency
    STREAM_DELAY = LANE_OUT + PIPE_LATENCY + MERGE_OUT
    EGRESS_MARGIN = args.egress_margin

    started = time.time()
    columns = check_passes()
    rows = check_rows()
    print(f"arithmetic: {columns} columns through the pass kinds and {rows} rows through the row "
          f"pipe match the reference model")

    short_levels = (2, 3, 4, 5)
    if args.no_short_wait is not None:
        short_levels = tuple(level for level in short_levels
                             if args.no_short_wait and level not in args.no_short_wait)
    settings = dict(write_buffer=not args.no_write_buffer, join_idle=not args.no_join_idle,
                    short_levels=short_levels, interlock=not args.no_interlock,
                    period=not args.no_period, buffers=args.slot_buffers, margin=args.margin,
                    verbose=args.jobs, lanes=args.lanes, write_back=args.write_back,
                    level_gap=args.level_gap, word_hold=not args.no_word_hold,
                    beat_phase=not args.no_beat_phase, source_slack=args.source_slack)
    values = args.values or ("some" if args.sweep else "all")

    if args.tiles:
        return chain(args.tiles, dict(settings, values=values != "none"), started)

    if args.quick:
        tiles = QUICK_TILES
        gap_runs = []
        tasks = [(w, h, 0, 0, dict(settings, values=True), True) for w, h in tiles]
        tasks += [(w, h, g, run, dict(settings, values=True), False)
                  for w, h in QUICK_GAPS for g in (5, 20, 40) for run in (0, 1)]
    else:
        widths = list(range(64, 2049, args.step)) if args.sweep else args.widths
        gap_runs = [(0, 0)] + [(g, run) for g in args.gaps for run in range(args.runs)]
        tasks = []
        for width in widths:
            for height in args.heights:
                for gaps, run in gap_runs:
                    checked = values == "all" or (values == "some" and width % 256 == 0 and height <= 128)
                    tasks.append((width, height, gaps, run, dict(settings, values=checked),
                                  args.compare or (args.sweep and height <= 128) or args.quick))
    results = run_pool(tasks, args.workers)

    failures = sum("error" in r for r in results)
    if args.sweep:
        print(WIDTH_HEADER)
        by_width = {}
        for result in results:
            by_width.setdefault(result["width"], []).append(result)
        for width, group in by_width.items():
            print(width_line(width, group))
            for result in group:
                if "error" in result:
                    print(result_line(result))
    else:
        print(HEADER)
        for result in results:
            print(result_line(result))

    if args.quick:
        print("tiles back to back:")
        failures += chain(QUICK_CHAIN, dict(settings, values=True), None)
        print("rules turned off:")
        failures += broken_rules(args.workers, args.lanes)

    if args.tready:
        options = Options(**dict(settings, values=False))
        print_tready(simulate(512, 128, options))
        if args.lanes == 2:
            print_tready(simulate(512, 128, Options(**dict(settings, values=False, lanes=4))))

    if not results:
        print("no tile was run")
        failures += 1
    print(f"{len(results)} tiles, {failures} failed, {time.time() - started:.0f} s")
    return 1 if failures else 0


def chain(tiles, settings, started):
    options = Options(**settings)
    print(f"{'width':>6} {'height':>6} {'idle':>6} {'drain':>7} {'lx_done':>9}")
    try:
        results = run_tiles(tiles, options)
    except ScheduleError as error:
        print(f"FAIL {error}")
        return 1
    for width, height, idle, drain, done in results:
        print(f"{width:6d} {height:6d} {idle:>6} {drain:7d} {done:9d}")
    if started is not None:
        print(f"{len(results)} tiles back to back, 0 failed, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
