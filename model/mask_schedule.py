#!/usr/bin/env python3
# ===========================================================================
# mask_schedule.py : cycle model of the masking unit's queues and SRAMs
# ===========================================================================

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l1_schedule  # noqa: E402
import lx_schedule  # noqa: E402

# ===========================================================================
# Latencies, in cycles of the gated clock, as in the RTL
# ===========================================================================

TO_QUEUE    = 9      # beat on its input in cycle c, word at the queue head from c + 9
READ_EDGE   = 1      # row SRAM reads at the end of issue cycle + 1
WRITE_EDGE  = 2      # row SRAM write at the end of issue cycle + 2
TO_EVENTS   = 12     # events at the event queue head from issue cycle + 12
OP_DEPTH    = 16
EVENT_DEPTH = 16

WIDTHS  = (64, 68, 512, 2048)
HEIGHTS = (1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 17, 64, 65, 128, 257, 1000)

L1_INDEX = {"HL": 0, "LH": 1, "HH": 2}
LX_CODE  = {"HL": 1, "LH": 2, "HH": 3}


class ScheduleError(Exception):
    pass


def band_index(level, band):
    if band == "LL":
        return 15
    return 3 * (level - 1) + LX_CODE[band] - 1


def pair_of(index):
    return 0 if index == 15 else index % 3


# ===========================================================================
# Input timing from the two engines' cycle models
# ===========================================================================

def l1_beats(beats, height):
    # (cycle on d1, index, row, beat, last) of every level-1 beat
    _, sequence, kinds = l1_schedule.slots(beats, height, True)
    by_pass = {}
    for slot in sequence:
        by_pass.setdefault(slot[1], []).append(slot)
    rows = {"HL": 0, "LH": 0, "HH": 0}
    out = []
    per_row = (beats + 1) // 2
    for pass_index, kind in enumerate(kinds):
        if kind is None:
            continue
        counts = {}
        for band, edge in l1_schedule.emissions(beats, by_pass[pass_index], kind):
            beat = counts.get(band, 0)
            counts[band] = beat + 1
            out.append((edge, L1_INDEX[band], rows[band], beat, beat == per_row - 1))
        for band in counts:
            rows[band] += 1
    out.sort()
    return out


class TappedEngine(lx_schedule.Engine):
    # Records the subband and position of every beat pushed to the egress
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.tags = []
        self.pushed = []
        self.row_of = {}

    def coefficient(self, cycle, level, band, row, k, last):
        if k % 2 == 0 and not last:
            return
        super().coefficient(cycle, level, band, row, k, last)
        self.tags.append((level, band, k // 2, last))

    def egress(self, cycle):
        ready = bool(self.merge) and self.merge[0] <= cycle
        super().egress(cycle)
        if ready:
            level, band, beat, last = self.tags.pop(0)
            key = (level, band)
            row = self.row_of.get(key, 0)
            self.pushed.append((cycle + 1, band_index(level, band), row, beat, last))
            if last:
                self.row_of[key] = row + 1


def lx_beats(beats, height):
    engine = TappedEngine(beats, height)
    starts = lx_schedule.ll1_arrivals(beats, height)
    engine.run([[start + pair for pair in range(beats)] for start in starts])
    engine.check_counts()
    return engine.pushed


# ===========================================================================
# Geometry
# ===========================================================================

def geometry(beats, height):
    width = {1: 4 * beats}
    rows = {1: height}
    for level in range(2, 6):
        width[level] = (width[level - 1] + 1) // 2
        rows[level] = (rows[level - 1] + 1) // 2
    bands = {}
    for index in range(16):
        level = 5 if index == 15 else index // 3 + 1
        low_column = index == 15 or index % 3 == 1
        low_row = index == 15 or index % 3 == 0
        bands[index] = ((width[level] + low_column) // 2, (rows[level] + low_row) // 2)
    return bands


# ===========================================================================
# Unit model
# ===========================================================================

def words_of(beats_in, per_word):
    # A word leaves on its last beat or on the row's last beat
    out = []
    for cycle, index, row, beat, last in beats_in:
        if last or beat % per_word == per_word - 1:
            out.append((cycle + TO_QUEUE, index, row, beat // per_word, last))
    return out


def simulate(beats, height, lx_offset=0, slot_phase=0):
    bands = geometry(beats, height)
    l1 = words_of(l1_beats(beats, height), 2)
    lx = [(c + lx_offset, i, r, b, l) for c, i, r, b, l in lx_beats(beats, height)]
    lx = words_of(lx, 4)
    arrivals = {}
    for word in sorted(l1) + sorted(lx):
        arrivals.setdefault(word[0], []).append(word[1:])
    for cycle, words in arrivals.items():
        if len(words) > 2:
            raise ScheduleError(f"cycle {cycle}: {len(words)} words reach the queue")

    expected_words = {i: ((w + 7) // 8) * (r + 1 if r else 0) for i, (w, r) in bands.items()}
    queue = []
    pending = []
    drain = None
    write_recent = None
    uses = {}
    content = {}
    events = []
    event_queue = []
    recent = None
    peaks = {"op": 0, "event": 0}
    issued = {i: 0 for i in range(16)}
    done_bands = set()
    last_cycle = max(arrivals) + 10
    cycle = min(arrivals)
    segment_words = {}

    def access(edge, sram, address, tag, write, expect=None):
        key = (sram, edge)
        if key in uses:
            raise ScheduleError(f"edge {edge}: row SRAM {sram} used by {uses[key]} and {tag}")
        uses[key] = tag
        if write:
            content[(sram, address)] = expect
        elif expect is not None and content.get((sram, address)) != expect:
            raise ScheduleError(f"edge {edge}: row SRAM {sram}[{address}] holds "
                                f"{content.get((sram, address))}, {tag} expects {expect}")

    while True:
        # Issue, from the queue or from a drain pass when the queue is empty
        candidate = None
        if queue:
            candidate = queue[0] + (False,)
        elif drain is not None:
            index, word = drain
            candidate = (index, bands[index][1], word, word == (bands[index][0] - 1) // 8, True)
        if candidate is not None:
            index, row, word, last, is_drain = candidate
            pair = pair_of(index)
            if write_recent == pair:
                candidate = None
        write_recent = None
        if candidate is not None:
            index, row, word, last, is_drain = candidate
            if queue:
                queue.pop(0)
            else:
                drain = (index, word + 1) if not last else None
            issued[index] += 1
            address = (index, word)
            parity = row % 2
            older = (index, row - 2, word) if row >= 2 and not (is_drain and row == 1) else None
            newer = (index, row - 1, word) if row >= 1 else None
            access(cycle + READ_EDGE, 2 * pair + parity, address, ("read", index, row, word), False,
                   older)
            access(cycle + READ_EDGE, 2 * pair + 1 - parity, address, ("read", index, row, word),
                   False, newer)
            if not is_drain:
                access(cycle + WRITE_EDGE, 2 * pair + parity, address, ("write", index, row, word),
                       True, (index, row, word))
                write_recent = pair
            emit = is_drain or row != 0
            first = word % 4 == 0
            out_row = row - 1
            if emit and first and word:
                events.append((cycle + TO_EVENTS, index, word // 4 - 1, out_row, False))
            if emit and last:
                events.append((cycle + TO_EVENTS, index, word // 4, out_row, is_drain))
        # Words reaching the queue, drain start
        for index, row, word, last in arrivals.get(cycle, []):
            queue.append((index, row, word, last))
            if last and row == bands[index][1] - 1:
                pending.append(index)
        peaks["op"] = max(peaks["op"], len(queue))
        if len(queue) > OP_DEPTH:
            raise ScheduleError(f"cycle {cycle}: word queue holds {len(queue)}")
        if drain is None and pending:
            pending.sort()
            drain = (pending.pop(0), 0)

        # Event queue, one departure every other cycle
        if (cycle + slot_phase) % 2 == 1 and event_queue:
            index, column, out_row, band_end = event_queue[0]
            first_row = out_row % 32 == 0
            last_row = band_end or out_row % 32 == 31
            address = (index, column)
            if recent == address and not first_row:
                recent = None
            else:
                event_queue.pop(0)
                recent = address if not last_row else None
                if band_end and (index, column) == (index, (bands[index][0] - 1) // 32):
                    done_bands.add(index)
        elif (cycle + slot_phase) % 2 == 1:
            recent = None
        while events and events[0][0] <= cycle:
            event_queue.append(events.pop(0)[1:])
        peaks["event"] = max(peaks["event"], len(event_queue))
        if len(event_queue) > EVENT_DEPTH:
            raise ScheduleError(f"cycle {cycle}: event queue holds {len(event_queue)}")

        if cycle > last_cycle and not queue and drain is None and not pending \
                and not events and not event_queue:
            break
        cycle += 1
        if cycle > last_cycle + 200000:
            raise ScheduleError("no progress")

    for index, count in expected_words.items():
        if issued[index] != count:
            raise ScheduleError(f"subband {index}: {issued[index]} words, expected {count}")
    wanted = {i for i, (w, r) in bands.items() if r}
    if done_bands != wanted:
        raise ScheduleError(f"subbands without their last scale: {sorted(wanted - done_bands)}")
    return peaks, cycle


def sweep(job):
    # Peaks of one tile size at one offset, both slot phases
    width, height, offset, depths = job
    global OP_DEPTH, EVENT_DEPTH
    OP_DEPTH, EVENT_DEPTH = depths
    peaks = {"op": 0, "event": 0}
    try:
        for phase in (0, 1):
            result, _ = simulate(width // 4, height, offset, phase)
            for key in peaks:
                peaks[key] = max(peaks[key], result[key])
    except ScheduleError as error:
        return width, height, None, f"offset {offset}: {error}"
    return width, height, peaks, None


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of the masking unit at the level-1 and levels 2 to 5 output "
                    "timing of their cycle models. Reports the peak occupancy of the word "
                    "queue and of the event queue.")
    parser.add_argument("--widths", type=int, nargs="*", default=list(WIDTHS))
    parser.add_argument("--heights", type=int, nargs="*", default=list(HEIGHTS))
    parser.add_argument("--offsets", type=int, nargs="*", default=[-64, -17, 0, 1, 23, 64],
                        help="shifts of the levels 2 to 5 timing against level 1, in cycles")
    parser.add_argument("--op-depth", type=int, default=OP_DEPTH)
    parser.add_argument("--event-depth", type=int, default=EVENT_DEPTH)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    args = parser.parse_args()

    depths = (args.op_depth, args.event_depth)
    jobs = [(w, h, o, depths) for w in args.widths for h in args.heights for o in args.offsets]
    # Largest tiles first, so that the pool ends together
    jobs.sort(key=lambda job: -job[0] * job[1])
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(sweep, jobs, chunksize=1)
    by_size = {}
    for width, height, peaks, error in results:
        merged = by_size.setdefault((width, height), [{"op": 0, "event": 0}, None])
        if error:
            merged[1] = error
            continue
        for key in peaks:
            merged[0][key] = max(merged[0][key], peaks[key])

    failures = 0
    worst = {"op": 0, "event": 0}
    print(f"{'width':>6} {'height':>6} {'words':>5} {'events':>6}")
    for (width, height), (peaks, error) in sorted(by_size.items()):
        if error:
            failures += 1
            print(f"{width:6d} {height:6d} FAIL {error}")
            continue
        print(f"{width:6d} {height:6d} {peaks['op']:5d} {peaks['event']:6d}")
        for key in worst:
            worst[key] = max(worst[key], peaks[key])
    print(f"peak word queue {worst['op']} of {args.op_depth}, peak event queue {worst['event']} "
          f"of {args.event_depth}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
