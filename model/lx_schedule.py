#!/usr/bin/env python3
# ===========================================================================
# lx_schedule.py : cycle model of the levels 2 to 5 engine
# ===========================================================================

import argparse
import heapq
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dwtm_model as model  # noqa: E402

# ===========================================================================
# Latencies, in cycles of the gated clock
# ===========================================================================

# Main lane, counted from the cycle that issues column c of a job
READ_ACCESS  = 1     # state, LL row buffer and queue reads
WRITE_ACCESS = 9     # state write of a word, counted from its odd column
VERT_OUT     = 11    # vertical low and high samples at the row pipes
HORZ_LATENCY = 13    # row pipe, sample in to coefficient out
HIGH_OFFSET  = 2     # high-row coefficients reach the packers two cycles later
SAME_LEVEL   = 10    # a level's next job reads no column before it is written

# Level-2 input
QUEUE_START  = 5     # main pass issue of column 0 after pair 0 of a queued row
QUEUE_PAUSE  = 2     # a queued pass that finds its queue word missing waits this long
PAIR_DELAY   = 12    # lane-2 delay line, in pairs
LANE2_READ   = 2     # lane-2 read of pair p at T + p + PAIR_DELAY + LANE2_READ
LANE2_WRITE  = 7     # lane-2 write of pair p at T + p + PAIR_DELAY + LANE2_WRITE

# Memory map
QUEUE_BASE   = 192
QUEUE_WORDS  = 64
LEVEL5_BASE  = 128
LL_WORDS     = 256
MAX_SLOTS    = 4
LL_FIFO      = 2
MERGE_DEPTH  = 8
EGRESS_DEPTH = 16

# Shared space in lines 0 to 3, in 16-bit values
LINE_SRAMS    = 4
LINE_WORDS    = 256
WORD_VALUES   = 8
COLUMN_VALUES = 4

# Pass kinds
LOAD, PASS_P, PASS_PD1, EVEN, EVENLAST, COPY, FLUSH_A, FLUSH_B, FLUSH_1, FLUSH_2 = range(10)
KIND_NAME = ("load", "P", "P+d1", "even", "even-last", "copy", "Fa", "Fb", "F1", "F2")
INPUT_KINDS = (LOAD, PASS_P, PASS_PD1, EVEN, EVENLAST, COPY)
WRITE_KINDS = (LOAD, PASS_P, PASS_PD1, EVEN, EVENLAST, FLUSH_A, FLUSH_1)


class ScheduleError(Exception):
    pass


# ===========================================================================
# Column passes
# ===========================================================================

def column_passes(rows):
    # (kind, m, input row) for every pass over a column of the given height
    if rows == 1:
        return [(COPY, 2, 0)]
    passes = []
    for r in range(rows):
        last = r == rows - 1
        if r == 0:
            passes.append((LOAD, 0, r))
        elif r % 2:
            passes.append((PASS_PD1 if last else PASS_P, 0, r))
        else:
            passes.append((EVENLAST if last else EVEN, r // 2, r))
    if rows % 2 == 0:
        passes.append((FLUSH_A, rows // 2, None))
        passes.append((FLUSH_B, rows // 2 + 1, None))
    else:
        passes.append((FLUSH_1, (rows + 1) // 2, None))
        passes.append((FLUSH_2, (rows + 3) // 2, None))
    return passes


def pass_outputs(kind, m):
    # (low, high) rows produced by a pass, as vertical row m - 2
    if kind == COPY:
        return True, False
    if kind in (LOAD, PASS_P, PASS_PD1):
        return False, False
    if kind == FLUSH_2:
        return True, False
    return m >= 2, m >= 2


# ===========================================================================
# Arithmetic of the passes (checked against the reference model)
# ===========================================================================

def h(a, b, k):
    return model.half_step(a, b, k)


def column_pass(kind, m, x, state):
    # One main-lane pass over one column, stage by stage as in the RTL
    a, q, t, u = state
    top2 = m == 1
    top4 = m == 2
    p = h(x, a, model.ALPHA)
    if kind == PASS_PD1:
        d1 = h(p, a, model.ALPHA)
    elif kind == FLUSH_A:
        d1 = a
    else:
        d1 = h(a, x, model.ALPHA)
    qmid = h(q, d1, model.BETA)
    qn = h(x, d1, model.BETA)
    if kind in (FLUSH_B, FLUSH_1):
        s1 = q
    elif top2:
        s1 = h(qmid, d1, model.BETA)
    else:
        s1 = qmid
    qx = h(qn, d1, model.BETA)
    d2 = t if kind == FLUSH_2 else h(t, s1, model.GAMMA)
    tn = h(d1, s1, model.GAMMA)
    umid = h(u, d2, model.DELTA)
    un = h(s1, d2, model.DELTA)
    s2 = h(umid, d2, model.DELTA) if top4 else umid

    new = list(state)
    if kind == LOAD:
        new = [x, x, t, u]
    elif kind == PASS_P:
        new[0] = p
    elif kind == PASS_PD1:
        new[0] = d1
    elif kind in (EVEN, EVENLAST):
        new = [x, qx if kind == EVENLAST else qn, tn, s1 if top2 else un]
    elif kind == FLUSH_A:
        new = [a, s1, tn, s1 if top2 else un]
    elif kind == FLUSH_1:
        new = [a, q, d2, un]

    low = x if kind == COPY else model.scale(s2, model.INV_K)
    high = model.scale(d2, model.K)
    return tuple(new), low, high


def column_by_passes(values):
    rows = len(values)
    state = (0, 0, 0, 0)
    low = []
    high = []
    for kind, m, r in column_passes(rows):
        x = values[r] if r is not None else 0
        state, lo, hi = column_pass(kind, m, x, state)
        out_low, out_high = pass_outputs(kind, m)
        if out_low:
            low.append(lo)
        if out_high:
            high.append(hi)
    return low, high


def row_by_stream(values):
    # Row pipe: four windowed steps, one sample a cycle, mirror at both ends
    n = len(values)
    seq = list(values)
    for parity, k in ((1, model.ALPHA), (0, model.BETA), (1, model.GAMMA), (0, model.DELTA)):
        out = []
        for i in range(n):
            first = i == 0
            last = i == n - 1
            if i % 2 != parity or (first and last):
                out.append(seq[i])
                continue
            left = seq[i + 1] if first else seq[i - 1]
            right = seq[i - 1] if last else seq[i + 1]
            out.append(h(h(seq[i], left, k), right, k))
        seq = out
    if n == 1:
        return [seq[0]], []
    low = [model.scale(v, model.INV_K) for v in seq[0::2]]
    high = [model.scale(v, model.K) for v in seq[1::2]]
    return low, high


def check_arithmetic(trials=300, seed=1):
    rng = random.Random(seed)
    for trial in range(trials):
        n = 1 + trial % 40
        span = rng.choice((8, 2048, 32767))
        values = [rng.randint(-span, span) for _ in range(n)]
        want = model.lift_1d(values)
        got = column_by_passes(values)
        if (list(got[0]), list(got[1])) != want:
            raise ScheduleError(f"column passes differ from the reference at N={n}")
        got = row_by_stream(values)
        if (list(got[0]), list(got[1])) != want:
            raise ScheduleError(f"row pipe differs from the reference at N={n}")
    return trials


# ===========================================================================
# Tile geometry
# ===========================================================================

class Geometry:
    def __init__(self, beats, height):
        self.beats = beats
        self.height = height
        self.width = {2: 2 * beats, 3: beats}
        self.width[4] = (self.width[3] + 1) // 2
        self.width[5] = (self.width[4] + 1) // 2
        self.rows = {2: (height + 1) // 2}
        for level in (3, 4, 5):
            self.rows[level] = (self.rows[level - 1] + 1) // 2
        self.slot_words = (beats + 1) // 2
        self.slots = min(MAX_SLOTS, LL_WORDS // self.slot_words)

    def cycles(self, level):
        width = self.width[level]
        return width + (width & 1)


def ll1_arrivals(beats, height, line_idle=0, level1_latency=20):
    # Start cycle of every LL1 row. Line i takes BEATS cycles, one more for an
    # odd BEATS, plus the line-end idle. Rows left for the drain keep the
    # strict two-row spacing of 2*BEATS cycles.
    line = beats + (beats & 1) + line_idle
    rows = (height + 1) // 2
    starts = []
    for r in range(rows):
        source = 2 * r + 4
        if source <= height - 1:
            start = source * line + level1_latency
        else:
            start = height * line + level1_latency
        if starts:
            start = max(start, starts[-1] + 2 * beats)
        starts.append(start)
    return starts


def ll1_gapped(beats, height, rng, gaps):
    # Cycle of every pair of every LL1 row with gaps, at the closest spacing
    # that dwtm Levels 2 to 5 Engine, section 5, allows, plus a random idle
    # between rows in half of the cases. A pair waits one more cycle with
    # probability gaps, and one pair in a hundred waits up to 40 cycles.
    rows = []
    for _ in range((height + 1) // 2):
        if not rows:
            start = ll1_arrivals(beats, height)[0]
        else:
            previous = rows[-1]
            stretched = previous[-1] - previous[0] != beats - 1
            start = max(previous[0] + 2 * beats,
                        previous[-1] + 1 + beats + (beats & 1 and stretched))
            if rng.random() < 0.5:
                start += rng.randint(1, 16)
        times = [start]
        for _ in range(beats - 1):
            cycle = times[-1] + 1
            if rng.random() < 0.01:
                cycle += rng.randint(1, 40)
            while rng.random() < gaps:
                cycle += 1
            times.append(cycle)
        rows.append(times)
    return rows


# ===========================================================================
# Engine model
# ===========================================================================

class Engine:
    def __init__(self, beats, height, pair_delay=PAIR_DELAY, hold_rule=True, verbose=False,
                 queue_pause=QUEUE_PAUSE, hold_reload=True, occupancy=False):
        self.g = Geometry(beats, height)
        self.pair_delay = pair_delay
        self.hold_rule = hold_rule
        self.queue_pause = queue_pause
        self.hold_reload = hold_reload
        self.verbose = verbose
        self.events = []
        self.sequence = 0
        self.port_use = {}
        self.content = {}

        g = self.g
        self.passes = {level: column_passes(g.rows[level]) for level in range(2, 6)}
        self.next_pass = {level: 0 for level in range(2, 6)}
        self.level_wait = {level: 0 for level in range(2, 6)}

        # LL rows of levels 2 to 4 in the row buffer
        self.rows_done = {level: 0 for level in (2, 3, 4)}
        self.writing = {level: False for level in (2, 3, 4)}
        self.written = {level: 0 for level in (2, 3, 4)}
        self.slot_fifo = {level: [] for level in (2, 3, 4)}
        self.slot_free = [True] * g.slots
        self.ll_fifo = []

        # Main lane and reservation
        self.main_free_at = 0
        self.hold_until = None
        self.jobs = []

        # Egress
        self.merge = []
        self.merge_peak = 0
        self.fifo_count = 0
        self.fifo_peak = 0
        self.beats_out = {}
        self.last_push = 0

        # Queue and row buffer occupancy
        self.occupancy = occupancy
        self.queue_values = 0
        self.buffer_values = 0
        self.queue_leaving = 0
        self.buffer_leaving = 0
        self.queue_peak = 0
        self.buffer_peak = 0
        self.sum_peak = (0, None, 0, 0)
        # An odd column count issues one more column, which fills its word
        columns = sum(g.width[level] + g.width[level] % 2 for level in range(2, 6))
        self.free_values = LINE_SRAMS * LINE_WORDS * WORD_VALUES - COLUMN_VALUES * columns
        self.queued_row = None
        self.first_over = {}

    # -----------------------------------------------------------------------
    # Events
    # -----------------------------------------------------------------------

    def at(self, cycle, kind, *payload):
        heapq.heappush(self.events, (cycle, self.sequence, kind, payload))
        self.sequence += 1

    def access(self, cycle, sram, address, write, tag, expect=None):
        self.at(cycle, "access", sram, address, write, tag, expect)

    def do_access(self, cycle, sram, address, write, tag, expect):
        key = (sram, cycle)
        if key in self.port_use:
            raise ScheduleError(f"cycle {cycle}: {sram} used twice ({self.port_use[key]} and {tag})")
        self.port_use[key] = tag
        if write:
            self.content[(sram, address)] = tag
        elif expect is not None:
            found = self.content.get((sram, address))
            if found != expect:
                raise ScheduleError(
                    f"cycle {cycle}: {sram}[{address}] holds {found}, read expects {expect}")
        if self.occupancy:
            self.count_values(sram, write, tag, expect)

    # -----------------------------------------------------------------------
    # Queue and row buffer occupancy
    # -----------------------------------------------------------------------

    def count_values(self, sram, write, tag, expect):
        # A value counts from the cycle of its write up to and including the
        # cycle of its read, so the reads of a cycle are taken off after it.
        g = self.g
        if sram == "line3" and tag[0] in ("queue", "queue read"):
            values = min(WORD_VALUES, 2 * g.beats - WORD_VALUES * tag[2])
            if write:
                self.queue_values += values
            else:
                self.queue_leaving += values
        elif sram == "llbuf":
            _, level, row, word = tag if write else expect
            values = min(2, g.width[level + 1] - 2 * word)
            if write:
                self.buffer_values += values
            else:
                self.buffer_leaving += values

    def track(self, cycle):
        queue = self.queue_values
        buffer = self.buffer_values
        total = queue + buffer
        self.queue_peak = max(self.queue_peak, queue)
        self.buffer_peak = max(self.buffer_peak, buffer)
        if total > self.sum_peak[0]:
            self.sum_peak = (total, cycle, queue, buffer)
        if total > self.free_values and self.queued_row is not None:
            row, start = self.queued_row
            self.first_over.setdefault(row, cycle - start)
        self.queue_values -= self.queue_leaving
        self.buffer_values -= self.buffer_leaving
        self.queue_leaving = 0
        self.buffer_leaving = 0

    # -----------------------------------------------------------------------
    # Level-2 input
    # -----------------------------------------------------------------------

    def ll1_row(self, row, times):
        g = self.g
        level = 2
        kind, m, r = self.passes[2][self.next_pass[2]]
        assert r == row
        index = self.next_pass[2]
        self.next_pass[2] += 1
        beats = g.beats
        start = times[0]

        # Reservation of the main lane for the next queued row, renewed at the
        # odd row between, which a stretched even row delays
        if self.hold_rule and row % 2 == 0:
            self.hold_until = start + 4 * beats if row + 2 <= g.rows[2] - 1 else None
        elif self.hold_rule and self.hold_reload:
            self.hold_until = start + 2 * beats if row + 1 <= g.rows[2] - 1 else None

        if kind in (LOAD, PASS_P, PASS_PD1):
            reads = set()
            for p in range(beats):
                sram = "line0" if p % 2 == 0 else "line1"
                read = times[p] + self.pair_delay + LANE2_READ
                reads.add((sram, read))
                expect = None if kind == LOAD else ("state", 2, index - 1)
                self.access(read, sram, p // 2, False, ("state", 2, index), expect)
            for p in range(beats):
                sram = "line0" if p % 2 == 0 else "line1"
                write = times[p] + self.pair_delay + LANE2_WRITE
                if (sram, write) in reads:
                    write += 1
                self.access(write, sram, p // 2, True, ("state", 2, index))
            self.level_wait[2] = times[-1] + self.pair_delay + LANE2_WRITE + 2 + 1
            return

        self.queued_row = (row, start)
        job_start = start + QUEUE_START
        if self.main_free_at > job_start:
            raise ScheduleError(
                f"cycle {job_start}: main lane busy until {self.main_free_at} for queued LL1 row {row}")
        issues = self.queued_pass(row, times)
        self.start_job(job_start, level, index, forced=True, issues=issues)

    def queued_pass(self, row, times):
        # Issue cycle of every column of a queued pass, with the queue writes.
        # A word is requested in the cycle after its last pair and waits while
        # the main lane reads line 3. A column that begins a word not yet
        # written pauses the pass for the pause length, then tries again.
        g = self.g
        n = 2 * g.beats
        words = (g.beats + 3) // 4
        ready = [times[min(4 * k + 3, g.beats - 1)] + 1 for k in range(words)]
        pending = []
        arrived = 0
        written = 0
        column = 0
        pause = 0
        issues = []
        cycle = times[0] + 1
        while column < n or pending or arrived < words:
            while arrived < words and ready[arrived] == cycle:
                pending.append(arrived)
                arrived += 1
            queue_read = False
            if column < n and cycle >= times[0] + QUEUE_START:
                if pause:
                    pause -= 1
                elif column % 8 == 0 and written <= column // 8:
                    pause = self.queue_pause - 1
                else:
                    issues.append(cycle)
                    queue_read = column % 8 == 0
                    column += 1
            if pending and not queue_read:
                k = pending.pop(0)
                self.access(cycle + 1, "line3", QUEUE_BASE + k % QUEUE_WORDS, True, ("queue", row, k))
                written += 1
            if len(pending) > 2:
                raise ScheduleError(f"cycle {cycle}: LL1 queue write overflow in row {row}")
            cycle += 1
        return issues

    # -----------------------------------------------------------------------
    # Jobs
    # -----------------------------------------------------------------------

    def job_ready(self, level, t_s):
        # Mirrors the scheduler's candidate test, for a job issuing column 0 at t_s
        g = self.g
        index = self.next_pass[level]
        if index >= len(self.passes[level]):
            return False
        kind, m, r = self.passes[level][index]
        if level == 2:
            if r is not None:
                return False
            if self.next_pass[2] < g.rows[2]:
                return False
        if t_s < self.level_wait[level]:
            return False
        if t_s % 2:
            return False
        n = g.cycles(level)
        if self.hold_rule and self.hold_until is not None:
            left = self.hold_until - t_s
            limit = left - 4 if level in (4, 5) else left + QUEUE_START
            if n > limit:
                return False
        low, _ = pass_outputs(kind, m)
        if kind in INPUT_KINDS and level >= 3:
            source = level - 1
            if self.rows_done[source] <= r:
                # A queued level-2 pass may pause, so LL2 rows are read whole
                if level == 3 or not self.writing[source] or self.rows_done[source] != r:
                    return False
                width = g.width[level]
                if self.written[source] < min(width, (width + 1) // 2 + 4):
                    return False
        elif low and level < 5 and True not in self.slot_free:
            return False
        return True

    def start_job(self, t_s, level, index, forced=False, issues=None):
        g = self.g
        kind, m, r = self.passes[level][index]
        if not forced:
            self.next_pass[level] += 1
        n = g.cycles(level) if level >= 3 else 2 * g.beats
        if issues is None:
            issues = [t_s + c for c in range(n)]
        width = g.width[level]
        low, high = pass_outputs(kind, m)
        out_row = 0 if kind == COPY else m - 2
        number = index

        # Row buffer slots
        read_slot = None
        write_slot = None
        if kind in INPUT_KINDS and level >= 3:
            read_slot = self.slot_fifo[level - 1].pop(0)
            if low and level < 5:
                write_slot = read_slot
            else:
                self.slot_free[read_slot] = True
        elif low and level < 5:
            if True not in self.slot_free:
                raise ScheduleError(f"cycle {t_s}: no free LL slot for level {level} row {out_row}")
            write_slot = self.slot_free.index(True)
            self.slot_free[write_slot] = False
        if write_slot is not None:
            self.slot_fifo[level].append(write_slot)

        self.main_free_at = issues[-1] + 1
        # Level-2 jobs may start in either phase, so the next one waits for
        # the last write-back instead of relying on the phase pattern.
        if level == 2:
            self.level_wait[level] = issues[-1] + 1 + SAME_LEVEL
        else:
            self.level_wait[level] = t_s + max(n, SAME_LEVEL)
        self.jobs.append((t_s, level, KIND_NAME[kind], r, n))
        if self.verbose:
            print(f"{t_s:8d} L{level} {KIND_NAME[kind]:9s} row {r} n {n} slot {read_slot}/{write_slot}")

        for c in range(n):
            issue = issues[c]
            # Column state
            if kind != COPY:
                if level == 2:
                    sram = "line0" if (c // 2) % 2 == 0 else "line1"
                    address = c // 4
                else:
                    sram = "line2" if level == 3 else "line3"
                    address = c // 2 + (LEVEL5_BASE if level == 5 else 0)
                tag = ("state", level, number)
                if c % 2 == 0:
                    expect = None if kind == LOAD else ("state", level, number - 1)
                    self.access(issue + READ_ACCESS, sram, address, False, tag, expect)
                elif kind in WRITE_KINDS:
                    self.access(issue + WRITE_ACCESS, sram, address, True, tag)
            # Input samples
            if kind in INPUT_KINDS:
                if level == 2 and c % 8 == 0:
                    self.access(issue + READ_ACCESS, "line3", QUEUE_BASE + (c // 8) % QUEUE_WORDS,
                                False, ("queue read", r, c // 8), ("queue", r, c // 8))
                elif level >= 3 and c % 2 == 0:
                    self.access(issue + READ_ACCESS, "llbuf", read_slot * g.slot_words + c // 2,
                                False, ("ll read", level, r), ("ll", level - 1, r, c // 2))
            # Coefficients
            if c < width:
                out = issue + VERT_OUT + HORZ_LATENCY
                last = c >= width - 2
                if low:
                    if c % 2 == 0 and level < 5:
                        self.at(out, "ll", level, out_row, c // 2, write_slot, c // 2 == (width + 1) // 2 - 1)
                    else:
                        band = "HL" if c % 2 else "LL"
                        self.at(out, "coef", level, band, out_row, c // 2, last)
                if high:
                    band = "HH" if c % 2 else "LH"
                    self.at(out + HIGH_OFFSET, "coef", level, band, out_row, c // 2, last)

    # -----------------------------------------------------------------------
    # Row buffer writes and egress
    # -----------------------------------------------------------------------

    def ll_value(self, cycle, level, row, k, slot, last):
        if k % 2 == 0 and not last:
            return
        self.ll_fifo.append((cycle + 1, level, row, k // 2, slot, k // 2 == 0, last, 1 if k % 2 == 0 else 2))
        if len(self.ll_fifo) > LL_FIFO:
            raise ScheduleError(f"cycle {cycle}: LL write FIFO over {LL_FIFO} words")

    def ll_issue(self, cycle):
        # Writes issue in odd cycles and access in even ones, reads the reverse
        if cycle % 2 == 0 or not self.ll_fifo or self.ll_fifo[0][0] > cycle:
            return
        _, level, row, word, slot, first, last, count = self.ll_fifo.pop(0)
        self.access(cycle + 1, "llbuf", slot * self.g.slot_words + word, True, ("ll", level, row, word))
        self.at(cycle + 2, "ll written", level, first, last, count)

    def coefficient(self, cycle, level, band, row, k, last):
        key = (level, band)
        if k % 2 == 0 and not last:
            return
        self.merge.append(cycle + 1)
        self.beats_out[key] = self.beats_out.get(key, 0) + 1

    def egress(self, cycle):
        if self.fifo_count:
            self.fifo_count -= 1
        if self.merge and self.merge[0] <= cycle:
            self.merge.pop(0)
            self.fifo_count += 1
            self.last_push = cycle + 1
        self.merge_peak = max(self.merge_peak, len(self.merge))
        self.fifo_peak = max(self.fifo_peak, self.fifo_count)
        if len(self.merge) > MERGE_DEPTH:
            raise ScheduleError(f"cycle {cycle}: merge queue over {MERGE_DEPTH}")

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def run(self, arrivals):
        # arrivals holds the cycle of every pair of every LL1 row
        g = self.g
        pending = list(enumerate(arrivals))
        cycle = 0
        limit = arrivals[-1][-1] + 64 * g.beats * 20 + 10000
        while cycle < limit:
            while self.events and self.events[0][0] <= cycle:
                when, _, kind, payload = heapq.heappop(self.events)
                if when < cycle:
                    raise ScheduleError(f"event {kind} at {when} processed late")
                if kind == "access":
                    self.do_access(when, *payload)
                elif kind == "ll":
                    self.ll_value(when, *payload)
                elif kind == "ll written":
                    level, first, last, count = payload
                    if first:
                        self.writing[level] = True
                        self.written[level] = 0
                    self.written[level] += count
                    if last:
                        self.writing[level] = False
                        self.rows_done[level] += 1
                elif kind == "coef":
                    self.coefficient(when, *payload)
            if self.occupancy:
                self.track(cycle)
            if pending and pending[0][1][0] == cycle:
                row, times = pending.pop(0)
                self.ll1_row(row, times)
            self.ll_issue(cycle)
            self.egress(cycle)

            # Scheduler: a job decided now issues column 0 next cycle
            t_s = cycle + 1
            if self.main_free_at <= t_s:
                for level in (5, 4, 3, 2):
                    if self.job_ready(level, t_s):
                        self.start_job(t_s, level, self.next_pass[level])
                        break

            done = all(self.next_pass[level] >= len(self.passes[level]) for level in range(2, 6))
            if done and not self.events and not self.merge and not self.ll_fifo and not self.fifo_count:
                return cycle
            cycle += 1
        raise ScheduleError(f"no progress: passes left {self.next_pass}")

    def check_counts(self):
        g = self.g
        width = 2 * g.beats
        height = (g.height + 1) // 2
        for level in range(2, 6):
            width, height = (width + 1) // 2, (height + 1) // 2
            w_in = g.width[level]
            h_in = g.rows[level]
            for band in ("LL", "HL", "LH", "HH") if level == 5 else ("HL", "LH", "HH"):
                columns = (w_in + 1) // 2 if band in ("LL", "LH") else w_in // 2
                rows = (h_in + 1) // 2 if band in ("LL", "HL") else h_in // 2
                want = rows * ((columns + 1) // 2) if columns else 0
                got = self.beats_out.get((level, band), 0)
                if got != want:
                    raise ScheduleError(f"level {level} {band}: {got} beats, expected {want}")
        return True

    def check_occupancy(self):
        total, cycle, queue, buffer = self.sum_peak
        if cycle is None:
            raise ScheduleError("no queue or row buffer values tracked")
        if self.queue_values or self.buffer_values:
            raise ScheduleError(f"{self.queue_values} queue and {self.buffer_values} "
                                f"row buffer values never read")
        return {
            "queue_peak": self.queue_peak,
            "buffer_peak": self.buffer_peak,
            "sum_peak": total,
            "peak_cycle": cycle,
            "peak_queue": queue,
            "peak_buffer": buffer,
            "free": self.free_values,
            "first_over": self.first_over,
        }


def simulate(beats, height, pair_delay=PAIR_DELAY, hold_rule=True, verbose=False, gaps=0.0,
             seed=1, queue_pause=QUEUE_PAUSE, hold_reload=True, occupancy=False):
    engine = Engine(beats, height, pair_delay=pair_delay, hold_rule=hold_rule, verbose=verbose,
                    queue_pause=queue_pause, hold_reload=hold_reload, occupancy=occupancy)
    if gaps:
        arrivals = ll1_gapped(beats, height, random.Random(seed), gaps)
    else:
        arrivals = [[start + p for p in range(beats)] for start in ll1_arrivals(beats, height)]
    end = engine.run(arrivals)
    engine.check_counts()
    last_pair = arrivals[-1][-1]
    result = {
        "beats": beats,
        "height": height,
        "slots": engine.g.slots,
        "drain": engine.last_push - last_pair,
        "merge_peak": engine.merge_peak,
        "fifo_peak": engine.fifo_peak,
        "end": end,
        "jobs": engine.jobs,
    }
    if occupancy:
        result.update(engine.check_occupancy())
    return result


def occupancy_line(result, gaps):
    parts = f"{result['peak_queue']}+{result['peak_buffer']}"
    over = min(result["first_over"].values(), default=None)
    over = "-" if over is None else f"+{over}"
    fit = "FITS" if result["sum_peak"] <= result["free"] else "OVER"
    return (f"{4 * result['beats']:6d} {result['height']:6d} {gaps:4d} {result['queue_peak']:5d} "
            f"{result['buffer_peak']:6d} {result['sum_peak']:5d} {result['peak_cycle']:8d} "
            f"{parts:>9s} {result['free']:5d} {over:>5s} {fit}")


# ===========================================================================
# Command line
# ===========================================================================

WIDTHS = (64, 68, 128, 512, 1024, 2044, 2048)
HEIGHTS = tuple(range(1, 18)) + (128,)


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of the levels 2 to 5 engine. Drain is counted from the last "
                    "LL1 pair to the last beat pushed into the egress FIFO, and merge and fifo "
                    "are the occupancy peaks of the beat merge queue and the egress FIFO. "
                    "With --gaps every tile runs with LL1 rows stretched by input gaps, and "
                    "the worst of its runs is printed. With --occupancy every tile prints "
                    "the peaks of the LL1 queue, the LL row buffer and their sum in 16-bit "
                    "values, the cycle and parts of the peak sum, the space that the column "
                    "state leaves in lines 0 to 3, and the earliest cycle after pair 0 of a "
                    "queued LL1 row at which the sum exceeds that space.")
    parser.add_argument("--widths", type=int, nargs="*", default=list(WIDTHS))
    parser.add_argument("--heights", type=int, nargs="*", default=list(HEIGHTS))
    parser.add_argument("--sweep", action="store_true",
                        help="every width from 64 to 2048 in steps of 4 at the given heights")
    parser.add_argument("--gaps", type=int, nargs="*", default=[],
                        help="input gap percentages, each run on every tile")
    parser.add_argument("--runs", type=int, default=4, help="random runs per tile and gap percentage")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pair-delay", type=int, default=PAIR_DELAY)
    parser.add_argument("--pause", type=int, default=QUEUE_PAUSE, help="pause of a queued pass")
    parser.add_argument("--no-hold", action="store_true", help="drop the main-lane reservation")
    parser.add_argument("--no-reload", action="store_true",
                        help="do not renew the reservation at odd LL1 rows")
    parser.add_argument("--jobs", action="store_true", help="print every main-lane job")
    parser.add_argument("--occupancy", action="store_true",
                        help="values held in the LL1 queue and the LL row buffer")
    args = parser.parse_args()

    trials = check_arithmetic()
    print(f"arithmetic: {trials} columns and rows match the reference model")

    widths = list(range(64, 2049, 4)) if args.sweep else args.widths
    settings = [(0, 0)] if not args.gaps else [(g, run) for g in args.gaps for run in range(args.runs)]
    failures = 0
    tiles = 0
    if args.occupancy:
        print(f"{'width':>6} {'height':>6} {'gaps':>4} {'queue':>5} {'buffer':>6} {'sum':>5} "
              f"{'cycle':>8} {'parts':>9} {'free':>5} {'over':>5} fit")
    else:
        print(f"{'width':>6} {'height':>6} {'gaps':>4} {'slots':>5} {'drain':>7} {'merge':>5} {'fifo':>4}")
    rank = "sum_peak" if args.occupancy else "drain"
    for width in widths:
        worst = None
        for height in args.heights:
            for gaps in sorted(set(g for g, _ in settings)):
                tile_worst = None
                for run in (r for g, r in settings if g == gaps):
                    tiles += 1
                    seed = args.seed + 1000 * run + 7 * height + width
                    try:
                        result = simulate(width // 4, height, args.pair_delay, not args.no_hold,
                                          args.jobs, gaps / 100, seed, args.pause, not args.no_reload,
                                          args.occupancy)
                    except ScheduleError as error:
                        failures += 1
                        where = f"run {run}: " if gaps else ""
                        print(f"{width:6d} {height:6d} {gaps:4d} FAIL {where}{error}")
                        continue
                    if tile_worst is None or result[rank] > tile_worst[rank]:
                        tile_worst = result
                if tile_worst is None:
                    continue
                if args.occupancy:
                    print(occupancy_line(tile_worst, gaps))
                elif not args.sweep:
                    print(f"{width:6d} {height:6d} {gaps:4d} {tile_worst['slots']:5d} "
                          f"{tile_worst['drain']:7d} {tile_worst['merge_peak']:5d} "
                          f"{tile_worst['fifo_peak']:4d}")
                elif worst is None or tile_worst["drain"] > worst["drain"]:
                    worst = tile_worst
        if args.sweep and worst:
            print(f"{width:6d} {worst['height']:6d} {'':4s} {worst['slots']:5d} {worst['drain']:7d} "
                  f"{worst['merge_peak']:5d} {worst['fifo_peak']:4d}")
    print(f"{tiles} tiles, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
