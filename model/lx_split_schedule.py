#!/usr/bin/env python3
# ===========================================================================
# lx_split_schedule.py : cycle model of the split-step levels 2 to 5 schedule
# ===========================================================================

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dwtm_model as model  # noqa: E402
from lx_schedule import (  # noqa: E402
    COPY, EVEN, EVENLAST, FLUSH_1, FLUSH_2, FLUSH_A, FLUSH_B, KIND_NAME, LOAD, PASS_P,
    PASS_PD1, ScheduleError, column_pass, column_passes, ll1_arrivals, ll1_gapped,
    row_by_stream)

# ===========================================================================
# Latencies, in cycles of the gated clock
# ===========================================================================

# Main lane, counted from the cycle that issues column c of a job
READ_ACCESS  = 1     # state, queue and LL row reads
WRITE_ACCESS = 9     # state write of a word, counted from its odd column
VERT_OUT     = 11    # vertical low and high samples at the row pipes
HORZ_LATENCY = 13    # one-sample row pipe, sample in to coefficient out
HIGH_OFFSET  = 2     # high-row coefficients reach the packers two cycles later
PIPE_REACH   = 4     # a one-sample pipe finishes sample j when sample j + 4 is in

# Widened lane 2, counted from the cycle of pair p. The lane runs the same
# eight stages as the main lane on both columns of a word at once, so it
# writes the word nine cycles after reading it and hands the low pair to the
# two-sample pipe ten cycles after the read. The two-sample pipe is taken to
# need as long as the one-sample pipe.
PAIR_DELAY   = 12    # delay line in front of lane 2, in pairs
LANE2_READ   = 2     # state read at p + PAIR_DELAY + LANE2_READ
LANE2_WRITE  = 11    # state write at p + PAIR_DELAY + LANE2_WRITE
LANE2_OUT    = 10    # low pair at the two-sample pipe, after the read
PAIR_HORZ    = 13    # two-sample pipe, pair in to LL and HL out
PAIR_REACH   = 2     # the pipe finishes pair p when pair p + 2 is in
PAIR_LATENCY = PAIR_DELAY + LANE2_READ + LANE2_OUT + PAIR_HORZ

# LL1 queue
QUEUE_START  = 5     # main pass issue of column 0 after pair 0 of a queued row
QUEUE_PAUSE  = 2
QUEUE_BASE   = 192
QUEUE_WORDS  = 64
QUEUE_BUFFER = 2     # words waiting for a free cycle of line 3

# LL rows
WORD_VALUES  = 8
LL_PAUSE     = 2
LL_FIFO      = 4     # word writes waiting for their SRAM, each of lines 2 and 3
READ_AHEAD   = 2     # words a job with its state in line 3 reads ahead
READ_BUBBLE  = 16    # such a job idles two cycles before every 16th column
WRITE_BUBBLE = 32    # and before column 24 of every 32 if it writes LL to line 3
WRITE_OFFSET = 24
MAX_SLOTS    = 4
BUDGET       = 16    # shared-slot passes end this early before a queued pass
FIRST_LL2    = PAIR_LATENCY + WORD_VALUES   # first LL2 word write after pair 0

# Memory
LINE_WORDS   = 256
LINE_SRAMS   = 4
SAME_LEVEL   = WRITE_ACCESS + 1

# Egress
MERGE_DEPTH  = 8
EGRESS_DEPTH = 8

WRITE_KINDS = (LOAD, PASS_P, PASS_PD1, EVEN, EVENLAST, FLUSH_A, FLUSH_1)
SPLIT_KINDS = (EVEN, EVENLAST)
NEVER = 1 << 60


def words_of(values):
    return (values + WORD_VALUES - 1) // WORD_VALUES


# ===========================================================================
# Split-step passes
# ===========================================================================

def pass_rows(passes, index):
    # (low row, high row) that a pass emits. An even pass keeps its high row
    # for the next pass of the column, and F1 keeps its own for F2, so that
    # no pass emits more than one row to each pipe.
    kind, m, _ = passes[index]
    previous = passes[index - 1] if index else None
    low = None
    high = None
    if kind == COPY:
        low = 0
    elif kind in (EVEN, EVENLAST, FLUSH_A, FLUSH_B) and m >= 2:
        low = m - 2
    elif kind in (FLUSH_1, FLUSH_2):
        low = m - 2
    if previous is not None and previous[0] in SPLIT_KINDS and previous[1] >= 2:
        high = previous[1] - 2
    elif kind in (FLUSH_A, FLUSH_B) and m >= 2:
        high = m - 2
    elif kind == FLUSH_2:
        high = m - 3
    return low, high


def h(a, b, k):
    return model.half_step(a, b, k)


def split_pass(kind, m, x, fields, pending):
    # One column pass. After an even pass the fields hold {x, d1, s1, d2}
    # and pending names that pass (kind, m); the state is completed first.
    deferred = None
    if pending is not None:
        before, before_m = pending
        xs, d1, s1, d2 = fields
        q = h(xs, d1, model.BETA)
        if before == EVENLAST:
            q = h(q, d1, model.BETA)
        t = h(d1, s1, model.GAMMA)
        u = s1 if before_m == 1 else h(s1, d2, model.DELTA)
        fields = (xs, q, t, u)
        deferred = model.scale(d2, model.K)

    if kind in SPLIT_KINDS:
        a, q, t, u = fields
        d1 = h(a, x, model.ALPHA)
        s1 = h(q, d1, model.BETA)
        if m == 1:
            s1 = h(s1, d1, model.BETA)
        d2 = h(t, s1, model.GAMMA)
        s2 = h(u, d2, model.DELTA)
        if m == 2:
            s2 = h(s2, d2, model.DELTA)
        return (x, d1, s1, d2), (kind, m), model.scale(s2, model.INV_K), deferred

    new, low, high = column_pass(kind, m, x, fields)
    if kind in (FLUSH_A, FLUSH_B, FLUSH_2):
        deferred = high
    return new, None, low, deferred


def column_by_split_passes(values):
    passes = column_passes(len(values))
    fields = (0, 0, 0, 0)
    pending = None
    low = []
    high = []
    for index, (kind, m, r) in enumerate(passes):
        x = values[r] if r is not None else 0
        fields, pending, lo, hi = split_pass(kind, m, x, fields, pending)
        low_row, high_row = pass_rows(passes, index)
        if low_row is not None:
            if low_row != len(low):
                raise ScheduleError(f"low row {low_row} out of order at N={len(values)}")
            low.append(lo)
        if high_row is not None:
            if high_row != len(high) or hi is None:
                raise ScheduleError(f"high row {high_row} out of order at N={len(values)}")
            high.append(hi)
        for value in fields:
            if not -32768 <= value <= 32767:
                raise ScheduleError("column field out of 16 bits")
    if pending is not None:
        raise ScheduleError("split state left at the bottom edge")
    return low, high


def row_by_pairs(values):
    # Two-sample pipe: each step lifts the odd (or even) sample of a pair
    # with its neighbours in the same and the next pair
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


def check_arithmetic(columns=4000, rows=300, seed=7):
    rng = random.Random(seed)
    for trial in range(columns):
        n = 1 + trial % 70
        span = rng.choice((8, 2048, 4000, 32767))
        values = [rng.randint(-span, span) for _ in range(n)]
        if column_by_split_passes(values) != model.lift_1d(values):
            raise ScheduleError(f"split-step passes differ from the reference at N={n}")
    for trial in range(rows):
        n = 2 * (1 + trial % 40)
        span = rng.choice((8, 2048, 32767))
        values = [rng.randint(-span, span) for _ in range(n)]
        want = model.lift_1d(values)
        if row_by_pairs(values) != want or row_by_stream(values) != want:
            raise ScheduleError(f"row pipe differs from the reference at N={n}")
    return columns, rows


# ===========================================================================
# Memory map
# ===========================================================================

class Holder:
    # A slot or area of LL rows in one SRAM
    def __init__(self, name, sram, base, words, shared=False):
        self.name = name
        self.sram = sram
        self.base = base
        self.words = words
        self.shared = shared
        self.rows = 0


class Layout:
    def __init__(self, beats, ll4_area=True):
        self.beats = beats
        width = {2: 2 * beats, 3: beats}
        width[4] = (width[3] + 1) // 2
        width[5] = (width[4] + 1) // 2
        self.width = width
        self.state_words = {level: (width[level] + 1) // 2 for level in (3, 4, 5)}
        self.line0_words = (beats + 1) // 2
        self.line1_words = beats // 2

        # Column state: level 3 in line 2, levels 4 and 5 behind it while
        # they fit, else in line 3
        self.place = {3: ("line2", 0)}
        used = {"line2": self.state_words[3], "line3": 0}
        for level in (4, 5):
            sram = "line2" if used["line2"] + self.state_words[level] <= LINE_WORDS else "line3"
            self.place[level] = (sram, used[sram])
            used[sram] += self.state_words[level]
        self.used = used

        # LL rows: two or more slots below the queue, else a slot shared
        # with the queue words, an LL4 area and what slots still fit
        self.row_words = words_of(width[3])
        self.ll4_words = words_of(width[5])
        room = QUEUE_BASE - used["line3"]
        self.slots = []
        self.areas = []
        base = used["line3"]
        if room // self.row_words >= 2:
            count = min(MAX_SLOTS, room // self.row_words)
        else:
            if ll4_area and room >= self.ll4_words:
                self.areas.append(Holder("LL4 area", "line3", base, self.ll4_words))
                base += self.ll4_words
                room -= self.ll4_words
            elif ll4_area and LINE_WORDS - used["line2"] >= self.ll4_words:
                self.areas.append(Holder("LL4 area", "line2", used["line2"], self.ll4_words))
            count = room // self.row_words
        for k in range(count):
            self.slots.append(Holder(f"slot {k}", "line3", base, self.row_words))
            base += self.row_words
        if len(self.slots) < 2:
            self.slots.append(Holder("shared slot", "line3", LINE_WORDS - self.row_words,
                                     self.row_words, shared=True))

        state = self.line0_words + self.line1_words + sum(self.state_words.values())
        self.free_words = LINE_SRAMS * LINE_WORDS - state
        self.check()

    def check(self):
        # Every region within its SRAM and no two overlapping, except the
        # shared slot on the queue words
        regions = self.regions()
        for sram, first, last, content in regions:
            if not 0 <= first <= last < LINE_WORDS:
                raise ScheduleError(f"{content} at {sram}[{first}..{last}] outside the SRAM")
        for i, (sram, first, last, content) in enumerate(regions):
            for other, start, end, name in regions[i + 1:]:
                shared = {content, name} == {"LL1 queue", "shared slot"}
                if sram == other and first <= end and start <= last and not shared:
                    raise ScheduleError(f"{content} and {name} overlap in {sram}")
        if self.row_words > min(slot.words for slot in self.slots):
            raise ScheduleError("an LL2 row does not fit its slot")

    def state_location(self, level, column):
        if level == 2:
            return ("line0" if (column // 2) % 2 == 0 else "line1"), column // 4
        sram, base = self.place[level]
        return sram, base + column // 2

    def regions(self):
        # (sram, first word, last word, content) of every region
        out = [("line0", 0, self.line0_words - 1, "level-2 columns 4j, 4j+1"),
               ("line1", 0, self.line1_words - 1, "level-2 columns 4j+2, 4j+3")]
        for level in (3, 4, 5):
            sram, base = self.place[level]
            out.append((sram, base, base + self.state_words[level] - 1, f"level-{level} columns"))
        out.append(("line3", QUEUE_BASE, QUEUE_BASE + QUEUE_WORDS - 1, "LL1 queue"))
        for holder in self.slots + self.areas:
            out.append((holder.sram, holder.base, holder.base + holder.words - 1, holder.name))
        return out


# ===========================================================================
# Engine model
# ===========================================================================

class LLRow:
    def __init__(self, level, row, values, holder, base):
        self.level = level
        self.row = row
        self.values = values
        self.words = words_of(values)
        self.holder = holder
        self.sram = holder.sram
        self.base = base
        self.written = {}
        self.read = 0
        self.collected = 0
        self.done = False
        self.lane2 = None


class Job:
    pass


class Options:
    def __init__(self, **settings):
        self.pair_delay = PAIR_DELAY
        self.queue_pause = QUEUE_PAUSE
        self.hold = True
        self.freeze = True
        self.stream = True
        self.derate = True
        self.lane2_guard = True
        self.ll4_area = True
        self.bypass = True
        self.budget = None
        self.verbose = False
        self.__dict__.update(settings)


class Engine:
    def __init__(self, beats, height, options):
        self.options = options
        self.layout = Layout(beats, options.ll4_area)
        self.beats = beats
        self.height = height
        self.width = self.layout.width
        self.pushes = []
        self.rows = {2: (height + 1) // 2}
        for level in (3, 4, 5):
            self.rows[level] = (self.rows[level - 1] + 1) // 2
        self.passes = {level: column_passes(self.rows[level]) for level in range(2, 6)}
        self.next_pass = {level: 0 for level in range(2, 6)}
        self.level_wait = {level: 0 for level in range(2, 6)}

        self.events = {}
        self.ports = {}
        self.content = {}
        self.live = {}
        self.ll_rows = {}

        # Main lane
        self.job = None
        self.forced = None
        self.jobs = []
        self.margins = []
        self.slack = None

        # LL1 input and holds
        self.row_times = None
        self.row_pairs = 0
        self.hold_until = None
        self.lane2_hold = None
        self.lane2_row = None
        self.queue_buffer = []
        self.queue_written = {}

        # LL writes
        self.fifo = {"line2": [], "line3": []}

        # Egress
        self.merge = []
        self.merge_in = 0
        self.merge_cycle = None
        self.merge_in_peak = 0
        self.merge_peak = 0
        self.fifo_count = 0
        self.fifo_peak = 0
        self.beats_out = {}
        self.band_next = {}
        self.last_push = 0

        # Occupancy in 16-bit values
        self.region_values = {}
        self.region_peak = {}
        self.leaving = []
        self.total_peak = (0, 0)

    # -----------------------------------------------------------------------
    # Events and SRAM ports
    # -----------------------------------------------------------------------

    def at(self, cycle, *event):
        self.events.setdefault(cycle, []).append(event)

    def access(self, cycle, sram, address, write, tag, expect=None, values=0, region=None):
        ports = self.ports.setdefault(cycle, {})
        if sram in ports:
            raise ScheduleError(f"cycle {cycle}: {sram} used twice ({ports[sram]} and {tag})")
        ports[sram] = tag
        self.at(cycle, "access", sram, address, write, tag, expect, values, region)

    def port_free(self, cycle, sram):
        ports = self.ports.get(cycle)
        return ports is None or sram not in ports

    def do_access(self, cycle, sram, address, write, tag, expect, values, region):
        key = (sram, address)
        if write:
            self.content[key] = tag
            if region is not None:
                held = self.live.get(key)
                if held is not None:
                    raise ScheduleError(f"cycle {cycle}: {sram}[{address}] write of {tag} over unread {held}")
                self.live[key] = (tag, values, region)
                self.hold_values(region, values)
                if tag[0] == "ll":
                    self.ll_rows[(tag[1], tag[2])].written[tag[3]] = cycle
                else:
                    self.queue_written[(tag[1], tag[2])] = cycle
            return
        if expect is not None:
            found = self.content.get(key)
            if found != expect:
                raise ScheduleError(f"cycle {cycle}: {sram}[{address}] holds {found}, read expects {expect}")
        if region is not None:
            held = self.live.pop(key, None)
            if held is None:
                raise ScheduleError(f"cycle {cycle}: {sram}[{address}] read twice ({tag})")
            self.leaving.append((held[2], held[1]))
            if expect[0] == "ll":
                row = self.ll_rows[(expect[1], expect[2])]
                row.read += 1
                if row.read == row.words:
                    del self.ll_rows[(expect[1], expect[2])]
                    row.holder.rows -= 1

    def hold_values(self, region, values):
        count = self.region_values.get(region, 0) + values
        self.region_values[region] = count
        if count > self.region_peak.get(region, 0):
            self.region_peak[region] = count
        total = sum(self.region_values.values())
        if total > self.total_peak[0]:
            self.total_peak = (total, self.cycle)

    # -----------------------------------------------------------------------
    # LL1 input
    # -----------------------------------------------------------------------

    def ll1_pair(self, t, row, pair, times):
        if pair == 0:
            self.row_times = times
            self.row_pairs = 0
            index = self.next_pass[2]
            assert self.passes[2][index][2] == row
            self.load_holds(t, row)
            if row % 2 == 0:
                self.lane2_pass(t, row, index, times)
            else:
                self.queued_row(t, row, index, times)
        self.row_pairs += 1

    def load_holds(self, t, row):
        beats = self.beats
        last = self.rows[2] - 1
        if self.options.hold:
            if row % 2:
                self.hold_until = t + 4 * beats if row + 2 <= last else None
            else:
                self.hold_until = t + 2 * beats if row + 1 <= last else None
        target = row + 1 if row % 2 else row + 2
        if target <= last and pass_rows(self.passes[2], target)[0] is not None:
            self.lane2_hold = t + (2 if row % 2 else 4) * beats
        else:
            self.lane2_hold = None

    def freeze_holds(self):
        # A row with gaps delays the next rows by its gaps (dwtm Levels 2 to
        # 5 Engine, section 5), so the holds stop while a row is late
        if self.options.freeze:
            if self.hold_until is not None:
                self.hold_until += 1
            if self.lane2_hold is not None:
                self.lane2_hold += 1

    def lane2_pass(self, t, row, index, times):
        beats = self.beats
        kind, m, _ = self.passes[2][index]
        self.next_pass[2] += 1
        low_row, _ = pass_rows(self.passes[2], index)
        delay = self.options.pair_delay
        last_write = t
        if kind != COPY:
            reads = set()
            expect = None if kind == LOAD else ("s", 2, index - 1)
            for p in range(beats):
                sram = "line0" if p % 2 == 0 else "line1"
                cycle = times[p] + delay + LANE2_READ
                reads.add((sram, cycle))
                self.access(cycle, sram, p // 2, False, ("s", 2, index), expect)
            for p in range(beats):
                sram = "line0" if p % 2 == 0 else "line1"
                cycle = times[p] + delay + LANE2_WRITE
                if (sram, cycle) in reads:
                    cycle += 1
                self.access(cycle, sram, p // 2, True, ("s", 2, index))
                last_write = max(last_write, cycle)
        self.level_wait[2] = last_write
        if low_row is None:
            return

        holder = self.free_slot()
        if holder is None:
            raise ScheduleError(f"cycle {t}: no free LL slot for LL1 row {row} on lane 2")
        output = self.new_row(2, low_row, holder, holder.base)
        output.lane2 = times
        self.lane2_row = output
        shift = PAIR_DELAY - delay
        for p in range(beats):
            reach = min(p + PAIR_REACH, beats - 1)
            out = max(times[p] + PAIR_LATENCY, times[reach] + PAIR_LATENCY - (reach - p)) - shift
            self.at(out, "ll", output, p)
            self.at(out, "coef", 2, "HL", low_row, p, p == beats - 1)

    def queued_row(self, t, row, index, times):
        beats = self.beats
        self.next_pass[2] += 1
        start = t + QUEUE_START
        job = self.make_job(2, index)
        job.start = start
        job.queued = True
        self.forced = job
        for k in range(words_of(2 * beats)):
            last = times[min(4 * k + 3, beats - 1)]
            self.at(last + 1, "queue word", row, k)

    # -----------------------------------------------------------------------
    # Jobs
    # -----------------------------------------------------------------------

    def new_row(self, level, row, holder, base):
        output = LLRow(level, row, self.width[level + 1], holder, base)
        if base + output.words > holder.base + holder.words:
            raise ScheduleError(f"LL{level} row {row} does not fit {holder.name}")
        holder.rows += 1
        self.ll_rows[(level, row)] = output
        return output

    def free_slot(self):
        for holder in sorted(self.layout.slots, key=lambda slot: slot.shared):
            if holder.rows == 0:
                return holder
        return None

    def free_area(self):
        for holder in self.layout.areas:
            if holder.rows == 0:
                return holder
        return None

    def make_job(self, level, index):
        kind, m, r = self.passes[level][index]
        job = Job()
        job.level = level
        job.index = index
        job.kind = kind
        job.m = m
        job.r = r
        job.width = self.width[level]
        job.n = job.width + (job.width & 1) if level >= 3 else job.width
        job.low_row, job.high_row = pass_rows(self.passes[level], index)
        job.queued = False
        job.source = self.ll_rows.get((level - 1, r)) if level >= 3 and r is not None else None
        job.output = None
        job.state_sram = None if level == 2 else self.layout.place[level][0]
        job.line3 = job.state_sram == "line3"
        job.reader = job.source is not None and job.source.sram == job.state_sram
        job.c = 0
        job.wait = 0
        job.bubbled = False
        job.pauses = 0
        job.issues = []
        job.read_at = {}
        job.reader_next = 0
        job.bubbles = set()
        job.extra = 0
        return job

    def plan_output(self, job):
        # Holder of the job's LL output, or None when none is free
        level = job.level
        if job.low_row is None or level == 5:
            return "none"
        if level == 4:
            area = self.free_area()
            if area is not None:
                return area
        if job.source is not None:
            return job.source.holder
        return self.free_slot()

    def derate(self, job, holder):
        if not (job.line3 and self.options.derate):
            return
        if job.reader:
            job.bubbles.update(range(0, job.n, READ_BUBBLE))
            # Input words still to be written take cycles of line 3 that the
            # bubbles leave to the reads, so each may cost a pause
            job.extra = job.source.words - len(job.source.written)
        if holder not in (None, "none") and holder.sram == "line3":
            job.bubbles.update(range(WRITE_OFFSET, job.n, WRITE_BUBBLE))

    def row_ready(self, source):
        if len(source.written) == source.words:
            return True
        if source.lane2 is not None:
            return self.options.stream and 0 in source.written
        return source.done and len(source.written) >= min(source.words, (source.words + 1) // 2 + 1)

    def estimate(self, job, t_s):
        cycles = job.n + 2 * len(job.bubbles) + LL_PAUSE * job.extra
        source = job.source
        if source is not None and source.lane2 is not None and len(source.written) < source.words:
            # Streaming behind lane 2: the last pairs not yet in are taken as
            # coming without gaps, which the holds allow for
            pairs = self.row_pairs if source.lane2 is self.row_times else self.beats
            last_pair = source.lane2[-1] if pairs == self.beats else self.cycle + self.beats - pairs
            cycles = max(cycles, last_pair + PAIR_LATENCY + 2 + WORD_VALUES - t_s)
        return cycles

    def job_ready(self, level, t_s):
        index = self.next_pass[level]
        if index >= len(self.passes[level]):
            return None
        kind, m, r = self.passes[level][index]
        if level == 2 and (r is not None or self.next_pass[2] < self.rows[2]):
            return None
        if t_s % 2 or t_s < self.level_wait[level]:
            return None
        job = self.make_job(level, index)
        if level >= 3 and r is not None:
            if job.source is None or not self.row_ready(job.source):
                return None
        holder = self.plan_output(job)
        if holder is None:
            return None
        self.derate(job, holder)
        cycles = self.estimate(job, t_s)
        end = t_s + cycles

        # Holds
        if self.hold_until is not None:
            limit = self.hold_until + QUEUE_START
            if job.line3 and not self.options.bypass:
                limit -= WRITE_ACCESS
            if end > limit:
                return None
        if job.line3 and self.options.lane2_guard:
            row = self.lane2_row
            if row is not None and len(row.written) < row.words and end > row.lane2[0] + FIRST_LL2:
                return None
            if self.lane2_hold is not None and end > self.lane2_hold + FIRST_LL2:
                return None
        self.shared_budget(job, holder, t_s, end)
        job.holder = holder
        job.start = t_s
        job.estimate = cycles
        return job

    # -----------------------------------------------------------------------
    # Shared-slot budget
    # -----------------------------------------------------------------------

    def consumer_cycles(self, level, row, holder):
        # Predicted length of the pass that reads LL row `row` of level - 1
        # from the shared slot, and the holder of its own LL output
        low_row, _ = pass_rows(self.passes[level], row)
        width = self.width[level]
        n = width + (width & 1)
        output = "none"
        if low_row is not None and level < 5:
            output = (self.free_area() if level == 4 else None) or holder
        bubbles = set()
        pending = 0
        if self.layout.place[level][0] == "line3" and self.options.derate:
            if holder.sram == "line3":
                bubbles.update(range(0, n, READ_BUBBLE))
                # Words still in flight at the start, each a possible pause
                pending = (VERT_OUT + HORZ_LATENCY) // (2 * WORD_VALUES) + 2
            if output != "none" and output.sram == "line3":
                bubbles.update(range(WRITE_OFFSET, n, WRITE_BUBBLE))
        return n + 2 * len(bubbles) + LL_PAUSE * pending, low_row, output

    def shared_budget(self, job, holder, t_s, end):
        # The job and the passes that read its output from the shared slot
        # must leave the main lane BUDGET cycles before the next queued pass,
        # because a reader held back by the pass finds its row overwritten by
        # the queue. The job's own input is already in the slot, so holding
        # the job back cannot help and a miss fails the run.
        if self.hold_until is None:
            return
        reads = job.source is not None and job.source.holder.shared
        writes = holder != "none" and holder.shared
        if not (reads or writes):
            return
        finish = end
        chain = [f"L{job.level} {KIND_NAME[job.kind]} row {job.r}"]
        level, row, output = job.level, job.low_row, holder
        while output != "none" and output.shared and level < 5:
            level += 1
            cycles, row_next, output_next = self.consumer_cycles(level, row, output)
            finish = max(finish + finish % 2, self.level_wait[level]) + cycles
            chain.append(f"L{level} row {row}")
            row, output = row_next, output_next
        queued = self.hold_until + QUEUE_START
        slack = queued - finish
        if self.slack is None or slack < self.slack:
            self.slack = slack
        if self.options.budget is not None and slack < self.options.budget:
            raise ScheduleError(f"cycle {t_s}: shared slot budget missed, {', '.join(chain)} "
                                f"end at {finish}, {slack} cycles before the queued pass at {queued}")

    def start_job(self, job):
        self.next_pass[job.level] += 1
        holder = job.holder
        if holder != "none":
            base = holder.base
            job.output = self.new_row(job.level, job.low_row, holder, base)
        self.job = job
        if self.options.verbose:
            where = job.output.holder.name if job.output else "-"
            print(f"{job.start:8d} L{job.level} {KIND_NAME[job.kind]:9s} row {job.r} n {job.n} "
                  f"est {job.estimate} out {where}")

    def schedule(self, t):
        t_s = t + 1
        job = self.job
        busy = job is not None and job.c < job.n
        if self.forced is not None:
            if self.forced.start == t_s:
                if busy:
                    raise ScheduleError(f"cycle {t_s}: main lane busy for queued LL1 row {self.forced.r}")
                self.margins.append(t_s - (job.issues[-1] + 1 if job and job.issues else 0))
                self.job = self.forced
                self.forced = None
                self.next_pass_record(self.job)
            return
        if busy:
            return
        for level in (5, 4, 3, 2):
            job = self.job_ready(level, t_s)
            if job is not None:
                self.start_job(job)
                return

    def next_pass_record(self, job):
        if self.options.verbose:
            print(f"{job.start:8d} L2 {KIND_NAME[job.kind]:9s} row {job.r} n {job.n} queued")

    # -----------------------------------------------------------------------
    # Main lane issue
    # -----------------------------------------------------------------------

    def issue(self, t):
        job = self.job
        if job is None or job.c >= job.n or job.start > t:
            return
        if job.wait:
            job.wait -= 1
            return
        c = job.c
        if c in job.bubbles and not job.bubbled:
            job.bubbled = True
            job.wait = 1
            return
        if c % WORD_VALUES == 0 and c < job.width:
            word = c // WORD_VALUES
            if job.queued:
                ready = self.queue_written.get((job.r, word), NEVER) <= t
                pause = self.options.queue_pause
            elif job.source is not None:
                if job.reader:
                    ready = job.read_at.get(word, NEVER) <= t
                else:
                    ready = job.source.written.get(word, NEVER) <= t
                pause = LL_PAUSE
            else:
                ready = True
            if not ready:
                job.wait = pause - 1
                job.pauses += 1
                return
        job.bubbled = False
        job.issues.append(t)
        level = job.level

        # Column state
        if job.kind != COPY:
            sram, address = self.layout.state_location(level, c)
            tag = ("s", level, job.index)
            if c % 2 == 0:
                expect = None if job.kind == LOAD else ("s", level, job.index - 1)
                self.access(t + READ_ACCESS, sram, address, False, tag, expect)
            elif job.kind in WRITE_KINDS:
                self.access(t + WRITE_ACCESS, sram, address, True, tag)

        # Input
        if c % WORD_VALUES == 0 and c < job.width:
            word = c // WORD_VALUES
            if job.queued and word == 0 and self.options.bypass:
                pass
            elif job.queued:
                self.access(t + READ_ACCESS, "line3", QUEUE_BASE + word % QUEUE_WORDS, False,
                            ("queue read", job.r, word), ("q", job.r, word), region="LL1 queue")
            elif job.source is not None and not job.reader:
                source = job.source
                self.access(t + READ_ACCESS, source.sram, source.base + word, False,
                            ("ll read", level, job.r, word), ("ll", level - 1, job.r, word),
                            region=source.holder.name)

        # Outputs, once the pipe has the samples to the right
        if c < job.width:
            last = job.width - 1
            if c < last:
                if c >= PIPE_REACH:
                    self.emit(job, c - PIPE_REACH)
            else:
                for j in range(max(0, c - PIPE_REACH), c + 1):
                    self.emit(job, j)

        job.c += 1
        if job.c == job.n:
            self.finish_job(job, t)

    def emit(self, job, j):
        reach = min(j + PIPE_REACH, job.width - 1)
        out = max(job.issues[i] - (i - j) for i in range(j, reach + 1)) + VERT_OUT + HORZ_LATENCY
        level = job.level
        last = j >= job.width - 2
        if job.low_row is not None:
            if j % 2 == 0 and level < 5:
                self.at(out, "ll", job.output, j // 2)
            else:
                self.at(out, "coef", level, "HL" if j % 2 else "LL", job.low_row, j // 2, last)
        if job.high_row is not None:
            self.at(out + HIGH_OFFSET, "coef", level, "HH" if j % 2 else "LH", job.high_row, j // 2, last)

    def finish_job(self, job, t):
        wait = t + 1
        if job.level == 2:
            # Level-2 jobs start in either phase, so the next one waits for
            # the last write-back instead of relying on the phase pattern
            wait = t + 1 + SAME_LEVEL
        elif job.kind in WRITE_KINDS:
            for c in range(1, job.n, 2):
                wait = max(wait, job.issues[c] + SAME_LEVEL - c + 1)
        self.level_wait[job.level] = max(self.level_wait[job.level], wait)
        if job.output is not None:
            job.output.done = True
        used = t + 1 - job.start
        self.jobs.append((job.start, job.level, KIND_NAME[job.kind], job.r, job.n, used,
                          getattr(job, "estimate", used), job.pauses, job.line3))

    # -----------------------------------------------------------------------
    # LL words, queue writes and reads in free cycles
    # -----------------------------------------------------------------------

    def ll_value(self, t, row, k):
        row.collected += 1
        if k % WORD_VALUES == WORD_VALUES - 1 or k == row.values - 1:
            word = k // WORD_VALUES
            fifo = self.fifo[row.sram]
            fifo.append((t + 1, row, word))
            if len(fifo) > LL_FIFO:
                raise ScheduleError(f"cycle {t}: LL write queue of {row.sram} over {LL_FIFO} words")

    def free_cycles(self, t):
        next_cycle = t + 1

        # Line 3: queue words first, then reads ahead, then LL writes
        if self.port_free(next_cycle, "line3"):
            if self.queue_buffer:
                row, k = self.queue_buffer.pop(0)
                values = min(WORD_VALUES, 2 * self.beats - WORD_VALUES * k)
                self.access(next_cycle, "line3", QUEUE_BASE + k % QUEUE_WORDS, True, ("q", row, k),
                            values=values, region="LL1 queue")
            elif not self.read_ahead(t, next_cycle):
                self.ll_write(next_cycle, "line3")
        if self.port_free(next_cycle, "line2"):
            self.ll_write(next_cycle, "line2")

    def read_ahead(self, t, next_cycle):
        job = self.job
        if job is None or not job.reader or job.c >= job.n or job.start > next_cycle + 2:
            return False
        word = job.reader_next
        source = job.source
        if word >= source.words or word >= job.c // WORD_VALUES + READ_AHEAD:
            return False
        if source.written.get(word, NEVER) > t:
            return False
        self.access(next_cycle, source.sram, source.base + word, False,
                    ("ll read", job.level, job.r, word), ("ll", job.level - 1, job.r, word),
                    region=source.holder.name)
        job.read_at[word] = next_cycle
        job.reader_next += 1
        return True

    def ll_write(self, next_cycle, sram):
        fifo = self.fifo[sram]
        if not fifo or fifo[0][0] > next_cycle:
            return
        _, row, word = fifo.pop(0)
        values = min(WORD_VALUES, row.values - WORD_VALUES * word)
        self.access(next_cycle, sram, row.base + word, True, ("ll", row.level, row.row, word),
                    values=values, region=row.holder.name)

    # -----------------------------------------------------------------------
    # Egress
    # -----------------------------------------------------------------------

    def coefficient(self, t, level, band, row, k, last):
        key = (level, band)
        expected = self.band_next.get(key, (0, 0))
        if expected != (row, k):
            raise ScheduleError(f"cycle {t}: level {level} {band} row {row} coefficient {k} "
                                f"out of order, expected {expected}")
        self.band_next[key] = (row + 1, 0) if last else (row, k + 1)
        if k % 2 == 0 and not last:
            return
        self.merge.append(t + 1)
        self.merge_in = self.merge_in + 1 if self.merge_cycle == t else 1
        self.merge_cycle = t
        self.merge_in_peak = max(self.merge_in_peak, self.merge_in)
        self.beats_out[key] = self.beats_out.get(key, 0) + 1

    def egress(self, t):
        if self.fifo_count:
            self.fifo_count -= 1
        if self.merge and self.merge[0] <= t:
            self.merge.pop(0)
            self.fifo_count += 1
            self.last_push = t + 1
            self.pushes.append(t)
        self.merge_peak = max(self.merge_peak, len(self.merge))
        self.fifo_peak = max(self.fifo_peak, self.fifo_count)
        if len(self.merge) > MERGE_DEPTH:
            raise ScheduleError(f"cycle {t}: merge queue over {MERGE_DEPTH} beats")
        if self.fifo_count > EGRESS_DEPTH:
            raise ScheduleError(f"cycle {t}: egress FIFO over {EGRESS_DEPTH} beats")

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def run(self, arrivals, t=0):
        pairs = {}
        for row, times in enumerate(arrivals):
            for p, cycle in enumerate(times):
                pairs[cycle] = (row, p, times)
        last_pair = arrivals[-1][-1]
        limit = last_pair + 400 * self.beats + 20000
        while t < limit:
            self.cycle = t
            for event in self.events.pop(t, ()):
                kind = event[0]
                if kind == "access":
                    self.do_access(t, *event[1:])
                elif kind == "ll":
                    self.ll_value(t, *event[1:])
                elif kind == "coef":
                    self.coefficient(t, *event[1:])
                elif kind == "queue word" and event[2] == 0 and self.options.bypass:
                    # Word 0 goes from the write register straight to the
                    # pass, which leaves line 3 to the last write-backs of
                    # a job with its state there
                    self.queue_written[event[1:]] = t
                elif kind == "queue word":
                    self.queue_buffer.append(event[1:])
                    if len(self.queue_buffer) > QUEUE_BUFFER:
                        raise ScheduleError(f"cycle {t}: LL1 queue write buffer over {QUEUE_BUFFER} words")
            self.ports.pop(t, None)

            arrival = pairs.get(t)
            if arrival is not None:
                self.ll1_pair(t, *arrival)
            elif self.row_times is not None and self.row_pairs < self.beats:
                self.freeze_holds()

            self.issue(t)
            self.schedule(t)
            self.free_cycles(t)
            self.egress(t)
            for region, values in self.leaving:
                self.region_values[region] -= values
            self.leaving.clear()

            if t > last_pair and self.finished():
                return t
            t += 1
        raise ScheduleError(f"no progress: passes left {self.next_pass}, LL rows {sorted(self.ll_rows)}")

    def finished(self):
        if any(self.next_pass[level] < len(self.passes[level]) for level in range(2, 6)):
            return False
        job = self.job
        if job is not None and job.c < job.n:
            return False
        return not (self.events or self.merge or self.fifo_count or self.queue_buffer
                    or self.fifo["line2"] or self.fifo["line3"])

    def check_end(self):
        if self.ll_rows:
            raise ScheduleError(f"LL rows never read: {sorted(self.ll_rows)}")
        if self.live:
            raise ScheduleError(f"{len(self.live)} words written and never read")
        for level in range(2, 6):
            w_in = self.width[level]
            h_in = self.rows[level]
            for band in ("LL", "HL", "LH", "HH") if level == 5 else ("HL", "LH", "HH"):
                columns = (w_in + 1) // 2 if band in ("LL", "LH") else w_in // 2
                rows = (h_in + 1) // 2 if band in ("LL", "HL") else h_in // 2
                want = rows * ((columns + 1) // 2) if columns else 0
                got = self.beats_out.get((level, band), 0)
                if got != want:
                    raise ScheduleError(f"level {level} {band}: {got} beats, expected {want}")
        for start, level, kind, row, n, used, estimate, pauses, line3 in self.jobs:
            if level >= 3 and used > estimate and (pauses == 0 or line3):
                raise ScheduleError(f"cycle {start}: level {level} {kind} took {used} cycles, "
                                    f"estimate {estimate}")


def stream_duty(pushes, window=512):
    longest = run = most = first = 0
    for i, cycle in enumerate(pushes):
        run = run + 1 if i and pushes[i - 1] == cycle - 1 else 1
        longest = max(longest, run)
        while pushes[first] <= cycle - window:
            first += 1
        most = max(most, i - first + 1)
    return longest, most


def simulate(beats, height, options, gaps=0.0, seed=1):
    engine = Engine(beats, height, options)
    if gaps:
        arrivals = ll1_gapped(beats, height, random.Random(seed), gaps)
    else:
        arrivals = [[start + p for p in range(beats)] for start in ll1_arrivals(beats, height)]
    end = engine.run(arrivals)
    engine.check_end()
    return {
        "beats": beats,
        "height": height,
        "drain": engine.last_push - arrivals[-1][-1],
        "merge_peak": engine.merge_peak,
        "merge_in": engine.merge_in_peak,
        "fifo_peak": engine.fifo_peak,
        "margin": min(engine.margins, default=None),
        "slack": engine.slack,
        "end": end,
        "engine": engine,
    }


# ===========================================================================
# Reports
# ===========================================================================

def layout_name(layout):
    outside = sum(1 for slot in layout.slots if not slot.shared)
    shared = "+S" if any(slot.shared for slot in layout.slots) else ""
    area = "+A" + layout.areas[0].sram[-1] if layout.areas else ""
    line3 = "".join(str(level) for level in (4, 5) if layout.place[level][0] == "line3") or "-"
    return f"{outside}{shared}{area}/{line3}"


def memory_map(engine):
    layout = engine.layout
    lines = []
    for sram, first, last, content in sorted(layout.regions(), key=lambda region: (region[0], region[1])):
        words = last - first + 1
        if content.startswith("level"):
            peak = f"{words} words of state"
        else:
            peak = f"{engine.region_peak.get(content, 0)} of {WORD_VALUES * words} values"
        lines.append(f"  {sram:6s} {first:4d}-{last:<4d} {content:28s} {peak}")
    total, cycle = engine.total_peak
    lines.append(f"  queue and LL rows together: peak {total} of {WORD_VALUES * layout.free_words} "
                 f"free values (cycle {cycle})")
    return "\n".join(lines)


# ===========================================================================
# Command line
# ===========================================================================

WIDTHS = (64, 68, 128, 512, 1024, 2044, 2048)
HEIGHTS = tuple(range(1, 18)) + (128,)


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of the split-step levels 2 to 5 schedule, with the LL1 queue "
                    "and the LL rows in the line SRAMs. Map gives the LL slots below the queue "
                    "(+S a slot shared with the queue words, +A2 or +A3 an LL4 area in line 2 or "
                    "3) and the levels with their state in line 3. Drain is counted from the "
                    "last LL1 pair to the last beat pushed into the egress FIFO, in is the most "
                    "beats entering the merge queue in one cycle, merge and fifo are the peaks "
                    "of the merge queue and the egress FIFO, margin is the fewest cycles between "
                    "the main lane going free and a queued pass, slack is the fewest cycles "
                    "that the scheduler predicts between the passes reading a shared-slot row "
                    "and the next queued pass, and held is the peak of queue "
                    "and LL values in the line SRAMs against the values that the column state "
                    "leaves free. With --gaps every tile runs with LL1 rows stretched by random "
                    "input gaps, at the closest spacing that dwtm Levels 2 to 5 Engine, section "
                    "5, allows.")
    parser.add_argument("--widths", type=int, nargs="*", default=list(WIDTHS))
    parser.add_argument("--heights", type=int, nargs="*", default=list(HEIGHTS))
    parser.add_argument("--sweep", action="store_true",
                        help="every width from 64 to 2048 in steps of 4 at the given heights")
    parser.add_argument("--gaps", type=int, nargs="*", default=[],
                        help="input gap percentages, each run on every tile")
    parser.add_argument("--runs", type=int, default=4, help="random runs per tile and gap percentage")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--occupancy", action="store_true",
                        help="print the memory map with the peak of every LL region")
    parser.add_argument("--jobs", action="store_true", help="print every main-lane job")
    parser.add_argument("--pair-delay", type=int, default=PAIR_DELAY)
    parser.add_argument("--pause", type=int, default=QUEUE_PAUSE, help="pause of a queued pass")
    parser.add_argument("--no-hold", action="store_true", help="drop the main-lane reservation")
    parser.add_argument("--no-freeze", action="store_true", help="let the holds run through input gaps")
    parser.add_argument("--no-stream", action="store_true", help="level 3 waits for whole LL2 rows")
    parser.add_argument("--no-derate", action="store_true",
                        help="no idle cycles in jobs with their state in line 3")
    parser.add_argument("--no-guard", action="store_true",
                        help="jobs with their state in line 3 may overlap lane-2 LL2 writes")
    parser.add_argument("--no-area", action="store_true", help="no LL4 area")
    parser.add_argument("--no-bypass", action="store_true",
                        help="queue word 0 goes through line 3 like the others")
    parser.add_argument("--budget", type=int, nargs="?", const=BUDGET,
                        help=f"cycles by which shared-slot jobs must end before the next queued pass "
                             f"(default {BUDGET} when given without a value; no budget when left out)")
    parser.add_argument("--extra-latency", type=int, default=0, help="cycles added to lane 2's output")
    parser.add_argument("--tiles", type=tile_list, help="tiles run back to back, such as 2048x128,64x17")
    args = parser.parse_args()
    global PAIR_LATENCY, FIRST_LL2
    PAIR_LATENCY += args.extra_latency
    FIRST_LL2 += args.extra_latency

    started = time.time()
    columns, rows = check_arithmetic()
    print(f"arithmetic: {columns} columns of split-step passes and {rows} rows of both pipes "
          f"match the reference model")

    options = Options(pair_delay=args.pair_delay, queue_pause=args.pause, hold=not args.no_hold,
                      freeze=not args.no_freeze, stream=not args.no_stream,
                      derate=not args.no_derate, lane2_guard=not args.no_guard,
                      ll4_area=not args.no_area,
                      bypass=not args.no_bypass,
                      budget=args.budget,
                      verbose=args.jobs)
    if args.tiles:
        return run_tiles(args.tiles, options)
    widths = list(range(64, 2049, 4)) if args.sweep else args.widths
    gap_runs = [(0, 0)] if not args.gaps else [(g, run) for g in args.gaps for run in range(args.runs)]
    print(f"{'width':>6} {'height':>6} {'gaps':>4} {'map':>10} {'drain':>7} {'in':>2} "
          f"{'merge':>5} {'fifo':>4} {'margin':>6} {'held':>9} {'slack':>5}")
    failures = 0
    tiles = 0
    for width in widths:
        worst = None
        for height in args.heights:
            for gaps, run in gap_runs:
                tiles += 1
                seed = args.seed + 1000 * run + 7 * height + width
                try:
                    result = simulate(width // 4, height, options, gaps / 100, seed)
                except ScheduleError as error:
                    failures += 1
                    where = f"run {run}: " if gaps else ""
                    print(f"{width:6d} {height:6d} {gaps:4d} FAIL {where}{error}")
                    continue
                engine = result.pop("engine")
                result["gaps"] = gaps
                result["map"] = layout_name(engine.layout)
                result["held"] = f"{engine.total_peak[0]}/{WORD_VALUES * engine.layout.free_words}"
                if args.occupancy:
                    print(f"{width:6d} {height:6d} {gaps:4d} memory map")
                    print(memory_map(engine))
                    print("  stream: longest run %d, most %d in 512 cycles" % stream_duty(engine.pushes))
                if not args.sweep:
                    print(result_line(width, result))
                elif worst is None or result["drain"] > worst["drain"]:
                    worst = result
        if args.sweep and worst:
            print(result_line(width, worst))
    print(f"{tiles} tiles, {failures} failed, {time.time() - started:.0f} s")
    return 1 if failures else 0


def tile_list(text):
    if re.fullmatch(r"(\d+x\d+,)*\d+x\d+", text):
        tiles = [tuple(map(int, item.split("x"))) for item in text.split(",")]
        if all(width % 4 == 0 and 64 <= width <= 2048 and 1 <= height <= 0xFFFFFFFF for width, height in tiles):
            return tiles
    raise argparse.ArgumentTypeError(f"{text!r} is not a list of tiles such as 2048x128,64x17")


def run_tiles(tiles, options):
    # Each tile's first LL1 pair comes in the cycle after lx_done of the one
    # before. The SRAM ports, unread words and the main lane carry over.
    print(f"{'width':>6} {'height':>6} {'idle':>6} {'map':>10} {'drain':>7} {'margin':>6}")
    previous = None
    for width, height in tiles:
        engine = Engine(width // 4, height, options)
        starts = ll1_arrivals(width // 4, height)
        first = previous.end + 1 if previous else starts[0]
        arrivals = [[first + start - starts[0] + p for p in range(width // 4)] for start in starts]
        idle = first - previous.last_pair - 1 if previous else "-"
        if previous:
            engine.ports, engine.live, engine.job = previous.ports, previous.live, previous.job
        try:
            engine.end = engine.run(arrivals, first)
            engine.check_end()
        except ScheduleError as error:
            print(f"{width:6d} {height:6d} FAIL {error}")
            return 1
        engine.last_pair = arrivals[-1][-1]
        print(f"{width:6d} {height:6d} {idle:>6} {layout_name(engine.layout):>10} "
              f"{engine.last_push - engine.last_pair:7d} {min(engine.margins, default='-'):>6}")
        previous = engine
    return 0


def result_line(width, result):
    margin = "-" if result["margin"] is None else str(result["margin"])
    slack = "-" if result["slack"] is None else str(result["slack"])
    return (f"{width:6d} {result['height']:6d} {result['gaps']:4d} {result['map']:>10} "
            f"{result['drain']:7d} {result['merge_in']:2d} {result['merge_peak']:5d} "
            f"{result['fifo_peak']:4d} "
            f"{margin:>6} {result['held']:>9} {slack:>5}")


if __name__ == "__main__":
    sys.exit(main())
