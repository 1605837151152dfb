#!/usr/bin/env python3
# ===========================================================================
# two_lane.py : cycle model of dwtm built at two lanes
# ===========================================================================

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l1_schedule  # noqa: E402

# ===========================================================================
# Stage latencies
# ===========================================================================

# Counted as the testbench counts the line latency: from the cycle in which a
# beat is accepted to the cycle in which a value is seen at the next unit.
# The line latency of a high row is their sum. Measured on the unit benches.
PORT_TO_ROW = 11    # line's last beat to the row's last value at the row interface
ROW_TO_D1   = 8     # that value to the row's last d1 beat (LH1 of a high row)
EGRESS      = 2     # d1 beat to its transfer on the level-1 stream

# Parts of the above that the schedule depends on, in clock edges
FEED         = 1    # accept edge to the edge that takes the first pair into the lanes
TAIL         = 2    # flush slots that finish a row's last two output pairs
BAND_SKEW    = 1    # low band (LH1, LL1) behind the high band (HL1, HH1) of the same columns
READ_ACCESS  = 1    # first pair of a beat in the lanes to the SRAM read
WRITE_ACCESS = 9    # second pair in the lanes to the SRAM write
ODD_HOLD     = 2    # line-end refusals after a gapped line of an odd BEATS

SRAM_WORDS     = 256
FIFO_DEPTH     = 8
LATENCY_LIMIT  = 27
LINE_END_LIMIT = 16
LANES          = 2
NEVER          = 1 << 60


class ScheduleError(Exception):
    pass


class Settings:
    def __init__(self, **values):
        self.port_to_row = PORT_TO_ROW
        self.row_to_d1 = ROW_TO_D1
        self.egress = EGRESS
        self.tail = TAIL
        self.band_skew = BAND_SKEW
        self.read_access = READ_ACCESS
        self.write_access = WRITE_ACCESS
        self.rhythm = True
        self.direct_feed = True
        self.write_buffer = True
        self.sram_map = "alternate"
        self.pace = "average"
        self.pacing = False
        self.phase = 0
        self.ll1_pairs = False
        self.source_check = True
        self.odd_hold = True
        self.__dict__.update(values)

    @property
    def feed(self):
        return FEED if self.direct_feed else FEED + 1

    @property
    def vertical(self):
        # Lane entry of a pair to its value at the row interface, in edges
        return self.port_to_row - FEED - 2

    @property
    def bands(self):
        # Output pair complete to the d1 register of the low and the high band
        low = self.row_to_d1 - self.tail - max(0, -self.band_skew)
        return low, low - self.band_skew


# ===========================================================================
# Input port
# ===========================================================================

class Source:
    # Offers of the input stream: valid low in a share of the cycles, and a
    # configuration beat before a data beat now and then
    def __init__(self, gaps=0.0, configs=0.0, seed=1):
        self.gaps = gaps
        self.configs = configs
        self.rng = random.Random(seed)

    def valid(self):
        return not self.gaps or self.rng.random() >= self.gaps

    def config_first(self):
        return self.configs and self.rng.random() < self.configs


def ingress(beats, height, start, settings, source):
    # Accept edge of every data beat. in_tready is low in the cycle after
    # each data beat and before start; offers at a line end that meet a low
    # in_tready beyond that cycle are line-end idle cycles.
    accepts = []
    configs = 0
    cycle = start
    last_data = -NEVER
    hold = -NEVER
    line_end_idle = 0
    idle_in_lines = 0
    line_start = None
    for line in range(height):
        waited = 0
        for beat in range(beats):
            pending_config = source.config_first()
            while True:
                ready = not (settings.rhythm and last_data == cycle - 1) and cycle >= hold
                offered = source.valid()
                if offered and ready:
                    if pending_config:
                        pending_config = False
                        configs += 1
                        cycle += 1
                        continue
                    break
                if offered and not ready and beat == 0 and line > 0 and cycle - 1 != last_data:
                    waited += 1
                cycle += 1
            if accepts and cycle - accepts[-1][0] < 2:
                raise ScheduleError(f"edge {cycle}: beat accepted while the lanes still need the "
                                    f"second pair of the beat before")
            accepts.append((cycle, line, beat))
            if beat == 0:
                line_start = cycle
                line_end_idle = max(line_end_idle, waited)
            if beat == beats - 1:
                idle = cycle - line_start + 2 - 2 * beats
                idle_in_lines += idle

                # A stretched LL1 row of an odd BEATS needs two more cycles
                # before the next row, so the line after a gapped line waits
                if idle and beats % 2 and settings.odd_hold:
                    hold = cycle + 2 + ODD_HOLD
            last_data = cycle
            cycle += 1
    return accepts, {"configs": configs, "line_end_idle": line_end_idle,
                     "idle_in_lines": idle_in_lines}


# ===========================================================================
# Vertical engine
# ===========================================================================

def entries(beats, height, accepts, settings):
    # Lane entry edge of the two pairs of every beat of every pass. Drain
    # passes follow the last line without a gap, one pair a cycle.
    kinds, _ = l1_schedule.passes(height)
    table = [[None] * beats for _ in kinds]
    for edge, line, beat in accepts:
        first = edge + settings.feed
        table[line][beat] = (first, first + 1)
    following = accepts[-1][0] + settings.feed + 2
    last_line = [edge for edge, line, _ in accepts if line == height - 1]
    if settings.odd_hold and beats % 2 and last_line[-1] - last_line[0] > 2 * beats - 2:
        following += ODD_HOLD
    for index in range(height, len(kinds)):
        for beat in range(beats):
            table[index][beat] = (following, following + 1)
            following += 2
    return kinds, table


def location(settings, beat):
    # (bank within the lane, address) of the word that holds the beat's columns
    if settings.sram_map == "alternate":
        return beat % 2, beat // 2
    if settings.sram_map == "halves":
        return beat // SRAM_WORDS, beat % SRAM_WORDS
    return 0, beat


class Lines:
    # The two line SRAMs of each lane, their tags and their use per cycle
    def __init__(self):
        self.tags = {}
        self.accesses = {}
        self.buffer_uses = 0

    def lane(self, lane, tile, table, settings):
        reads = {}
        writes = {}
        for index, row in enumerate(table):
            for beat, (first, second) in enumerate(row):
                bank, address = location(settings, beat)
                if address >= SRAM_WORDS:
                    raise ScheduleError(f"lane {lane} beat {beat}: address {address} beyond the "
                                        f"{SRAM_WORDS} words of SRAM {2 * lane + bank}")
                if first + settings.read_access in reads:
                    raise ScheduleError(f"edge {first + settings.read_access}: lane {lane} reads "
                                        f"two words")
                reads[first + settings.read_access] = (bank, address, index)
                writes.setdefault(second + settings.write_access, []).append((bank, address, index))

        cycles = sorted(set(reads) | set(writes))
        position = 0
        pending = None
        cycle = cycles[0] if cycles else 0
        while position < len(cycles) or pending is not None:
            if pending is None and cycles[position] > cycle:
                cycle = cycles[position]
            if position < len(cycles) and cycles[position] == cycle:
                position += 1
            used = {}
            read = reads.get(cycle)
            if read is not None:
                bank, address, index = read
                used[bank] = ("read", read)
                tag = self.tags.get((lane, bank, address))
                if index > 0 and tag != (tile, index - 1):
                    raise ScheduleError(f"edge {cycle}: pass {index} reads word {address} of SRAM "
                                        f"{2 * lane + bank} holding {tag}, not pass {index - 1}")
            if pending is not None:
                bank = pending[0]
                if bank in used:
                    raise ScheduleError(f"edge {cycle}: read of SRAM {2 * lane + bank} meets the "
                                        f"pending write of the lane's buffer")
                used[bank] = ("write", pending)
                pending = None
            for write in writes.get(cycle, ()):
                bank = write[0]
                if bank not in used:
                    used[bank] = ("write", write)
                elif settings.write_buffer and pending is None:
                    pending = write
                    self.buffer_uses += 1
                elif settings.write_buffer:
                    raise ScheduleError(f"edge {cycle}: lane {lane} write buffer already full")
                else:
                    raise ScheduleError(f"edge {cycle}: SRAM {2 * lane + bank} used twice "
                                        f"({used[bank][0]} and write)")
            for bank, (operation, (_, address, index)) in used.items():
                if operation == "write":
                    self.tags[(lane, bank, address)] = (tile, index)
                self.accesses.setdefault(2 * lane + bank, []).append(cycle)
            cycle += 1

    def use(self, begin, end):
        # Per SRAM: share of cycles with an access and the most accesses in
        # any four consecutive cycles
        out = {}
        for sram, cycles in sorted(self.accesses.items()):
            inside = [c for c in cycles if begin <= c <= end]
            window = 0
            for i in range(len(inside)):
                j = i
                while j + 1 < len(inside) and inside[j + 1] - inside[i] < 4:
                    j += 1
                window = max(window, j - i + 1)
            out[sram] = (len(inside) / max(1, end - begin + 1), window)
        return out


# ===========================================================================
# Horizontal engine and the level-1 stream
# ===========================================================================

def row_outputs(row, settings):
    # Completion edge of every output pair of a row from the row-interface
    # edges of its input pairs. Pair p completes with input pair p + 2, and
    # the flush slots after the row complete the last two.
    done = row[2:] + [row[-1] + 1, row[-1] + settings.tail]
    return done


def level1(kinds, table, settings):
    # Ready edge of every d1 beat and the edge of every LL1 value. The LL1
    # values leave with the low band.
    low_band, high_band = settings.bands
    beats = []
    ll1 = []
    counters = {"HL": 0, "LH": 0, "HH": 0}
    for index, kind in enumerate(kinds):
        if kind is None:
            continue
        row = []
        for first, second in table[index]:
            row.append(first + settings.vertical)
            row.append(second + settings.vertical)
        done = row_outputs(row, settings)
        count = len(done)
        per_row = (count + 3) // 4
        if kind == "low":
            values = [edge + low_band for edge in done]
            if settings.ll1_pairs:
                values = [values[p | 1] for p in range(count)]
            ll1.append(values)
            bands = (("HL", high_band),)
        else:
            bands = (("LH", low_band), ("HH", high_band))
        for band, delay in bands:
            row_number = counters[band]
            counters[band] += 1
            for k in range(per_row):
                ready = done[min(4 * k + 3, count - 1)] + delay
                beats.append((ready, band, row_number, k, k == per_row - 1, index))
    return beats, ll1


def pace(beats, settings):
    # d1 edge of every beat. The engine gives each beat at a fixed offset
    # from its columns. With pacing a beat waits instead until the cycle is
    # free, its subband was not on d1 in the cycle before and, with the
    # strict pace, no beat was.
    order = {"HL": 0, "HH": 1, "LH": 2} if settings.band_skew >= 0 else {"HL": 0, "LH": 1, "HH": 2}
    used = set()
    band_last = {}
    placed = []
    wait = 0
    spaced = settings.pacing
    for ready, band, row, k, last, index in sorted(beats, key=lambda b: (b[0], order[b[1]])):
        cycle = ready
        if spaced:
            cycle = max(ready, band_last.get(band, -NEVER) + 2)
            while (cycle in used or (band, cycle - 1) in used or (band, cycle + 1) in used
                   or (settings.pace == "strict" and (cycle - 1 in used or cycle + 1 in used))):
                cycle += 1
        used.add(cycle)
        used.add((band, cycle))
        band_last[band] = cycle
        wait = max(wait, cycle - ready)
        placed.append((cycle, band, row, k, last, index))
    placed.sort()
    return placed, wait


def check_stream(placed, settings):
    for (edge, band, *_), (later, later_band, *_) in zip(placed, placed[1:]):
        if later == edge:
            raise ScheduleError(f"two d1 beats at edge {edge}")
        if later == edge + 1 and later_band == band:
            raise ScheduleError(f"{band} on d1 in consecutive cycles at edge {edge}")
        if later == edge + 1 and settings.pace == "strict":
            raise ScheduleError(f"d1 beats in consecutive cycles at edge {edge}")


def egress(placed, settings):
    # Level-1 FIFO with l1_tready high: pushed an edge after the d1 register,
    # into the out register an edge later, transferred egress - 1 edges after
    depth = 0
    out_free = 0
    left = 0
    transfers = []
    for edge, band, row, k, last, index in placed:
        push = edge + 1
        out = max(push + 1, out_free)
        transfer = out + settings.egress - 1
        out_free = out + 1
        transfers.append((transfer, band, row, k, index))
        while transfers[left][0] <= push:
            left += 1
        depth = max(depth, len(transfers) - left)
    if depth > FIFO_DEPTH:
        raise ScheduleError(f"level-1 FIFO needs {depth} entries")
    return transfers, depth


def burst(placed):
    # Largest excess of d1 beats over half the cycles of any interval
    best = 0.0
    low = None
    for count, (edge, *_) in enumerate(placed):
        before = count - edge / 2
        low = before if low is None else min(low, before)
        best = max(best, count + 1 - edge / 2 - low - 0.5)
    return best


# ===========================================================================
# One tile
# ===========================================================================

class Tile:
    pass


def run_tile(width, height, start, settings, source, lines, number=0):
    beats = width // 4
    tile = Tile()
    tile.width, tile.height, tile.beats = width, height, beats
    accepts, tile.input = ingress(beats, height, start, settings, source)
    kinds, table = entries(beats, height, accepts, settings)
    for lane in range(LANES):
        lines.lane(lane, number, table, settings)
    tile.sram_end = max(cycles[-1] for cycles in lines.accesses.values())
    ready, tile.ll1 = level1(kinds, table, settings)
    placed, tile.wait = pace(ready, settings)
    check_stream(placed, settings)
    transfers, tile.fifo = egress(placed, settings)
    tile.placed = placed
    tile.transfers = transfers

    row_end = {}
    for transfer, band, row, k, index in transfers:
        row_end[index] = max(row_end.get(index, -NEVER), transfer)
    line_end = {line: edge for edge, line, beat in accepts if beat == beats - 1}
    tile.latencies = {line: row_end[line] - line_end[line] for line in range(4, height)
                      if line in row_end}
    tile.first = accepts[0][0]
    tile.last = accepts[-1][0]
    tile.l1_end = max(t for t, *_ in transfers)
    tile.drain = tile.l1_end - tile.last
    tile.burst = burst(placed)

    # d1 busy share over every pair of lines
    line_first = sorted(edge for edge, line, beat in accepts if beat == 0)
    line_first.append(tile.last + 2)
    shares = []
    edges = [edge for edge, *_ in placed]
    position = 0
    for r in range(0, len(line_first) - 2, 2):
        begin, end = line_first[r], line_first[r + 2]
        while position < len(edges) and edges[position] < begin + settings.port_to_row:
            position += 1
        first = position
        while position < len(edges) and edges[position] < end + settings.port_to_row:
            position += 1
        shares.append((position - first) / (end - begin))
    tile.l1_busy = (max(shares), sum(shares) / len(shares)) if shares else (None, None)
    return tile


# ===========================================================================
# Levels 2 to 5 at one column a cycle
# ===========================================================================

def lx_engine():
    # Two-lane mode of the release 1.1 engine model, or None while it is
    # missing
    try:
        import lx_two_column as lx
    except ImportError:
        return None
    return lx if hasattr(lx, "run_two_lane") else None


def lx_missing():
    raise ScheduleError("the two-lane mode of lx_two_column.py is not there, so levels 2 to 5 "
                        "were not run (use --no-lx to run level 1 alone)")


def check_source(beats, rows):
    # LL1 source rules at two lanes, on value 1 (the odd value of pair 0) of
    # every row
    for r, (row, later) in enumerate(zip(rows, rows[1:])):
        if later[1] - row[1] < 4 * beats:
            raise ScheduleError(f"LL1 row {r + 1} starts {later[1] - row[1]} cycles after row {r}, "
                                f"under 4 x BEATS")
        stretched = row[-1] - row[1] > 2 * beats - 2
        need = 2 * beats + 2 + (2 if beats % 2 and stretched else 0)
        if later[1] - row[-1] < need:
            raise ScheduleError(f"LL1 row {r + 1} starts {later[1] - row[-1]} cycles after the last "
                                f"value of row {r}, under {need}")
    for r, row in enumerate(rows):
        if any(b <= a for a, b in zip(row, row[1:])):
            raise ScheduleError(f"LL1 row {r}: two values in one cycle or out of order")


class Levels:
    pass


def levels(tile, settings, memory, number, origin, values, tagged=None):
    # origin: step after lx_done of the tile before, or 0
    lx = lx_engine()
    if lx is None:
        lx_missing()
    rows = tile.ll1
    if settings.source_check:
        check_source(tile.beats, rows)
    options = lx.Options(lanes=2, values=values)
    ll1 = lx.ll1_tile(tile.beats, tile.height, random.Random(number + 1)) if values else None
    try:
        if tagged is None:
            engine = lx.run_two_lane(tile.beats, tile.height, rows, ll1, options, number, memory,
                                     origin)
        else:
            arrivals = lx.pair_steps(rows)
            engine = tagged(tile.beats, tile.height, options, tile=number, memory=memory,
                            origin=origin)
            engine.end = engine.run(arrivals, ll1, min(arrivals[0][0], origin))
            engine.check_end()
            engine.arrivals = arrivals
            lx.finish_two_lane(engine, rows)
        stalls, peak, _ = lx.egress_fifo(engine.cycle_pushes)
    except lx.ScheduleError as error:
        raise ScheduleError(f"levels 2 to 5: {error}") from None
    if stalls:
        raise ScheduleError(f"levels 2 to 5 FIFO stops the block {stalls} times with lx_tready high")
    out = Levels()
    out.engine = engine
    out.drain = engine.cycle_last_push - engine.last_value
    out.done = engine.cycle_done
    out.step_done = engine.done
    out.busy = lx.stream_busy(engine)
    out.fifo = peak
    out.slot = engine.held_peak
    out.margin = min(engine.margins, default=None)
    return out


# ===========================================================================
# Runs
# ===========================================================================

def run_chain(tiles, settings, gaps=0.0, configs=0.0, seed=1, with_lx=True, values=False):
    # Tiles back to back: the next tile's first beat is accepted once the
    # level-1 stream and lx_done of the tile before allow it to retire
    source = Source(gaps, configs, seed)
    lines = Lines()
    memory = {"tag": {}, "value": {}, "slot": {}}
    start = settings.phase
    origin = 0
    out = []
    for number, (width, height) in enumerate(tiles):
        tile = run_tile(width, height, start, settings, source, lines, number)
        tile.lx = None
        retire = tile.l1_end + 2
        if with_lx:
            tile.lx = levels(tile, settings, memory, number, origin, values)
            retire = max(retire, tile.lx.done + 2)
            origin = tile.lx.step_done + 1
        tile.retire = retire
        tile.sram = lines.use(tile.first, tile.sram_end)
        tile.buffer_uses = lines.buffer_uses
        out.append(tile)
        start = retire
    return out


def summary(task):
    width, height, gaps, configs, run, values, with_lx, compare, overrides = task
    settings = Settings(**overrides)
    seed = 1000 * run + 7 * height + width
    result = {"width": width, "height": height, "gaps": gaps, "configs": configs, "run": run}
    try:
        tile = run_chain([(width, height)], settings, gaps / 100, configs / 100, seed,
                         with_lx, values)[0]
    except ScheduleError as error:
        result["error"] = str(error)
        return result
    latency = max(tile.latencies.values()) if tile.latencies else None
    result.update({
        "latency": latency,
        "line_end_idle": tile.input["line_end_idle"],
        "idle_in_lines": tile.input["idle_in_lines"],
        "drain": tile.drain,
        "wait": tile.wait,
        "burst": tile.burst,
        "fifo": tile.fifo,
        "l1_busy": tile.l1_busy,
        "sram": tile.sram,
        "buffer": tile.buffer_uses,
    })
    if tile.lx is not None:
        result.update({
            "lx_drain": tile.lx.drain,
            "lx_done": tile.lx.done - tile.first,
            "lx_busy": tile.lx.busy,
            "block_drain": max(tile.lx.done, tile.l1_end) - tile.last,
        })
    if compare:
        four = l1_schedule.tile(width, height)
        result["four_drain"] = four["drain"]
        result["four_latency"] = four["latency"]
        lx = lx_engine()
        if lx is not None and with_lx and not gaps and not configs:
            engine = lx.simulate(width // 4, height, lx.Options(values=False))
            beats = width // 4
            last_beat = (height - 1) * (beats + beats % 2) + beats - 1
            result["four_lx_drain"] = engine.last_push - engine.last_pair
            result["four_lx_done"] = engine.done
            result["four_block_drain"] = max(engine.done, last_beat + four["drain"]) - last_beat
    return result


def run_pool(tasks, workers):
    if workers <= 1:
        return [summary(task) for task in tasks]
    import multiprocessing
    with multiprocessing.Pool(workers) as pool:
        return pool.map(summary, tasks, chunksize=1)


def fmt(value, spec="d"):
    return "-" if value is None else format(value, spec)


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}%"


HEADER = (f"{'width':>6} {'height':>6} {'gaps':>4} {'cfg':>3} {'lat':>4} {'4-lane':>6} {'idle':>4} "
          f"{'end':>3} {'drain':>6} {'4-lane':>6} {'lx_drn':>6} {'4-lane':>6} {'block':>6} {'4-lane':>6} "
          f"{'wait':>4} {'fifo':>4} {'l1busy':>6} {'lxbusy':>6} {'buf':>4} {'sram use':>23}")


def result_line(r):
    if "error" in r:
        return (f"{r['width']:6d} {r['height']:6d} {r['gaps']:4d} {r['configs']:3d} FAIL "
                f"run {r['run']}: {r['error']}")
    sram = " ".join(f"{100 * share:4.1f}/{window}" for share, window in r["sram"].values())
    lx_busy = r.get("lx_busy")
    return (f"{r['width']:6d} {r['height']:6d} {r['gaps']:4d} {r['configs']:3d} "
            f"{fmt(r['latency']):>4} {fmt(r.get('four_latency')):>6} {r['idle_in_lines']:4d} "
            f"{r['line_end_idle']:3d} {r['drain']:6d} {fmt(r.get('four_drain')):>6} "
            f"{fmt(r.get('lx_drain')):>6} {fmt(r.get('four_lx_drain')):>6} {fmt(r.get('block_drain')):>6} "
            f"{fmt(r.get('four_block_drain')):>6} {r['wait']:4d} {r['fifo']:4d} "
            f"{percent(r['l1_busy'][0]):>6} {percent(lx_busy[0] if lx_busy else None):>6} "
            f"{r['buffer']:4d} {sram:>23}")


def limits(results):
    # The bound of the line latency, the line-end limit and no idle cycle
    # within a line hold for every tile with continuous input
    failures = []
    for r in results:
        if "error" in r:
            failures.append(f"{r['width']}x{r['height']}: {r['error']}")
            continue
        if r["gaps"] or r["configs"]:
            continue
        if r["latency"] is not None and r["latency"] > LATENCY_LIMIT:
            failures.append(f"{r['width']}x{r['height']}: line latency {r['latency']} over "
                            f"{LATENCY_LIMIT}")
        if r["line_end_idle"] > LINE_END_LIMIT:
            failures.append(f"{r['width']}x{r['height']}: {r['line_end_idle']} line-end idle cycles")
        if r["idle_in_lines"]:
            failures.append(f"{r['width']}x{r['height']}: {r['idle_in_lines']} idle cycles "
                            f"within lines")
    return failures


def width_line(width, group):
    good = [r for r in group if "error" not in r]
    strict = [r for r in good if not r["gaps"] and not r["configs"]]
    worst = max((r for r in strict if r["latency"] is not None), key=lambda r: r["latency"],
                default=None)
    tall = {r["height"]: r for r in strict}

    def most(key, rows=good):
        values = [r[key] for r in rows if r.get(key) is not None]
        return max(values) if values else None

    l1_busy = [r["l1_busy"][0] for r in good if r["l1_busy"][0] is not None]
    lx_busy = [r["lx_busy"][0] for r in good if r.get("lx_busy") and r["lx_busy"][0] is not None]
    window = max((w for r in good for _, w in r["sram"].values()), default=None)
    return (f"{width:6d} {fmt(worst and worst['latency']):>4} {fmt(worst and worst['height']):>4} "
            f"{fmt(most('line_end_idle', strict)):>4} {fmt(most('idle_in_lines', strict)):>4} "
            f"{fmt(tall.get(128, {}).get('drain')):>6} {fmt(tall.get(128, {}).get('four_drain')):>6} "
            f"{fmt(tall.get(128, {}).get('block_drain')):>6} "
            f"{fmt(tall.get(128, {}).get('four_block_drain')):>6} {fmt(most('wait')):>4} "
            f"{fmt(most('fifo')):>4} {fmt(most('burst'), '.1f'):>4} "
            f"{percent(max(l1_busy) if l1_busy else None):>6} "
            f"{percent(max(lx_busy) if lx_busy else None):>6} {fmt(most('buffer')):>5} "
            f"{fmt(window):>3} {len(group) - len(good):4d}")


WIDTH_HEADER = (f"{'width':>6} {'lat':>4} {'at':>4} {'end':>4} {'in':>4} {'drain':>6} {'4-lane':>6} "
                f"{'block':>6} {'4-lane':>6} {'wait':>4} {'fifo':>4} {'xs':>4} {'l1busy':>6} {'lxbusy':>6} "
                f"{'buf':>5} {'win':>3} {'fail':>4}")

# ===========================================================================
# Command line
# ===========================================================================

WIDTHS = (64, 68, 128, 512, 1024, 2044, 2048)
HEIGHTS = tuple(range(1, 18)) + (128,)
QUICK_TILES = ([(64, h) for h in range(1, 18)] + [(68, h) for h in range(1, 18)]
               + [(2044, h) for h in (1, 2, 3, 4, 5, 6, 9, 17)]
               + [(2048, h) for h in (1, 2, 3, 4, 5, 6, 9, 17)]
               + [(68, 40), (132, 128), (516, 9), (1028, 17), (64, 4095)])
QUICK_PHASE = [(64, 17), (68, 17), (2044, 9), (2048, 4)]
QUICK_GAPS = [(64, 20), (68, 20), (2044, 9)]
QUICK_CHAIN = [(2048, 9), (64, 17), (2044, 5), (68, 20), (1028, 4)]

# Rule turned off, its settings, tile, gap and configuration shares, and the
# failure it must give
BROKEN = (
    ("--no-rhythm", dict(rhythm=False), 64, 5, 0, 0, "second pair"),
    ("--sram-map single", dict(sram_map="single"), 2048, 5, 0, 0, "beyond the 256 words"),
    ("--no-write-buffer", dict(write_buffer=False), 64, 17, 0, 10, "used twice"),
    ("--no-direct-feed, plan", dict(direct_feed=False, row_to_d1=14, band_skew=-2), 64, 17, 0, 0,
     "line latency 28"),
    ("--band-skew 0", dict(band_skew=0), 64, 17, 0, 0, "two d1 beats"),
    ("--ll1-pairs", dict(ll1_pairs=True), 64, 5, 0, 0, "two values in one cycle"),
    ("--no-odd-hold", dict(odd_hold=False), 2044, 9, 5, 0, "under 1026"),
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


def broken_rules(overrides, with_lx, workers):
    tasks = [(w, h, g, c, 0, False, with_lx, False, dict(overrides, **settings))
             for _, settings, w, h, g, c, _ in BROKEN]
    failures = 0
    for (option, _, width, height, gaps, configs, expect), result in zip(
            BROKEN, run_pool(tasks, workers)):
        found = limits([result])
        error = result.get("error") or (found[0] if found else None)
        caught = error is not None and expect in error
        failures += not caught
        stimulus = f" gaps {gaps}%" if gaps else (f" configs {configs}%" if configs else "")
        print(f"  {option:20s} {width}x{height}{stimulus:12s} "
              f"{'fails as it must' if caught else 'NOT CAUGHT'}: {error}")
    return failures


def chain(tiles, overrides, with_lx, values, gaps=0.0, configs=0.0):
    settings = Settings(**overrides)
    print(f"{'width':>6} {'height':>6} {'first':>8} {'last':>8} {'lat':>4} {'drain':>6} "
          f"{'lx_done':>8} {'retire':>8}")
    try:
        tiles_run = run_chain(tiles, settings, gaps, configs, 5, with_lx, values)
    except ScheduleError as error:
        print(f"FAIL {error}")
        return 1
    failures = 0
    for tile in tiles_run:
        latency = max(tile.latencies.values()) if tile.latencies else None
        if latency is not None and latency > LATENCY_LIMIT and not gaps and not configs:
            failures += 1
        done = tile.lx.done if tile.lx is not None else None
        print(f"{tile.width:6d} {tile.height:6d} {tile.first:8d} {tile.last:8d} "
              f"{fmt(latency):>4} {tile.drain:6d} {fmt(done):>8} {tile.retire:8d}")
    return failures


def drain_table(results):
    # Level-1 drain, levels 2 to 5 drain (last LL1 value to the last beat
    # into its FIFO) and tile time (first beat to lx_done) with the drain's
    # share of it, at two and at four lanes
    print(f"{'width':>6} {'height':>6} | {'l1 drain':>8} {'4-lane':>6} | {'lx drain':>8} {'4-lane':>6} | "
          f"{'tile time':>9} {'share':>6} {'4-lane':>9} {'share':>6}")
    for r in results:
        if "error" in r or "lx_drain" not in r or "four_lx_drain" not in r:
            continue
        share = r["lx_drain"] / r["lx_done"]
        four = r["four_lx_drain"] / r["four_lx_done"]
        print(f"{r['width']:6d} {r['height']:6d} | {r['drain']:8d} {r['four_drain']:6d} | "
              f"{r['lx_drain']:8d} {r['four_lx_drain']:6d} | {r['lx_done']:9d} {100 * share:5.1f}% "
              f"{r['four_lx_done']:9d} {100 * four:5.1f}%")


def tready(width, height, overrides):
    # Longest lx_tready low burst that the levels 2 to 5 FIFO absorbs without
    # stopping the block, by the LL1 line whose beats meet it, and the
    # stalls with lx_tready low at random, at both lane counts
    lx = lx_engine()
    tile = run_chain([(width, height)], Settings(**overrides), with_lx=True)[0]
    four = lx.simulate(width // 4, height, lx.Options(values=False))
    for lanes, engine in ((2, tile.lx.engine), (4, four)):
        bursts, (spread, closest, length), random_runs = lx.tready_study(engine)
        print(f"lx_tready at {width} x {height}, {lanes} lanes: longest low burst absorbed "
              f"(bursts starting at 0 to 98% of the line)")
        for kind in ("even", "free A", "odd", "free B"):
            values = bursts.get(kind, [])
            print(f"  {kind:7s} {min(values)} to {max(values)} cycles")
        print(f"  single low cycles 37 apart in one odd-row pass: {spread} absorbed")
        if closest:
            print(f"  low every {closest[0]} cycles of an odd-row pass ({closest[1]} of its {length} "
                  f"cycles): absorbed")
        for share, stalls, peak in random_runs:
            print(f"  low in {100 * share:4.1f}% of cycles at random: block stopped in {stalls} "
                  f"cycles, FIFO peak {peak}")
        busy, mean, longest = lx.stream_busy(engine)
        print(f"  stream busy: {100 * busy:.1f}% of the cycles of an LL1 row pair at most, "
              f"{100 * mean:.1f}% on average, longest run {longest} beats")


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of dwtm at LANES = 2: the ingress rhythm, the two level-1 lanes "
                    "on two line SRAMs each, the level-1 stream and levels 2 to 5 at one column "
                    "a cycle. lat is the worst line latency, idle the cycles within lines beyond "
                    "W/2 per line, end the line-end idle cycles beyond the ingress rhythm, drain "
                    "the level-1 drain (last beat accepted to last level-1 transfer), lx_drn the "
                    "levels 2 to 5 drain (last LL1 value to the last beat into its FIFO), block "
                    "the last beat accepted to lx_done or the last level-1 transfer, wait the "
                    "longest d1 beat delay by the pace, fifo the level-1 FIFO peak, l1busy and "
                    "lxbusy the largest share of cycles with a beat over two lines or one LL1 row "
                    "pair, buf the write buffer uses, sram use the share of cycles and the most "
                    "accesses in four cycles of each line SRAM. 4-lane columns come from the "
                    "release 1.1 models. Exits non-zero on any failure.")
    parser.add_argument("--widths", type=int, nargs="*", default=list(WIDTHS))
    parser.add_argument("--heights", type=int, nargs="*", default=list(HEIGHTS))
    parser.add_argument("--sweep", action="store_true",
                        help="every width from 64 to 2048 in steps of 4, one line per width")
    parser.add_argument("--step", type=int, default=4)
    parser.add_argument("--gaps", type=int, nargs="*", default=[], help="input gap percentages")
    parser.add_argument("--configs", type=int, default=0,
                        help="percentage of data beats preceded by a configuration beat in gap runs")
    parser.add_argument("--runs", type=int, default=2)
    parser.add_argument("--tiles", type=tile_list, help="tiles back to back, such as 2048x17,64x9")
    parser.add_argument("--quick", action="store_true", help="short run for the regression")
    parser.add_argument("--tready", type=tile_list, help="lx_tready study of one tile, such as 2048x128")
    parser.add_argument("--compare", action="store_true", help="four-lane figures of every tile")
    parser.add_argument("--drain", action="store_true",
                        help="drain table against four lanes (implies --compare)")
    parser.add_argument("--no-lx", action="store_true", help="level 1 only")
    parser.add_argument("--values", action="store_true",
                        help="bit-exact values through levels 2 to 5")
    parser.add_argument("--workers", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--port-to-row", type=int, default=PORT_TO_ROW)
    parser.add_argument("--row-to-d1", type=int, default=ROW_TO_D1)
    parser.add_argument("--egress", type=int, default=EGRESS)
    parser.add_argument("--tail", type=int, default=TAIL)
    parser.add_argument("--band-skew", type=int, default=BAND_SKEW,
                        help="cycles of the low band behind the high band of the same columns")
    parser.add_argument("--read-access", type=int, default=READ_ACCESS)
    parser.add_argument("--write-access", type=int, default=WRITE_ACCESS)
    parser.add_argument("--pace", choices=("strict", "average"), default="average",
                        help="strict: no two d1 beats in consecutive cycles; average: no subband "
                             "in consecutive cycles")
    parser.add_argument("--phase", type=int, choices=(0, 1), default=0,
                        help="cycle of the first beat, which sets the step phase of levels 2 to 5")
    parser.add_argument("--no-rhythm", action="store_true")
    parser.add_argument("--no-direct-feed", action="store_true")
    parser.add_argument("--no-write-buffer", action="store_true")
    parser.add_argument("--pacing", action="store_true",
                        help="delay d1 beats that break the pace instead of failing")
    parser.add_argument("--ll1-pairs", action="store_true",
                        help="LL1 two values a cycle, as a pair at four lanes")
    parser.add_argument("--no-source-check", action="store_true",
                        help="leave the LL1 source rules to the levels 2 to 5 model alone")
    parser.add_argument("--no-odd-hold", action="store_true",
                        help="no line-end hold after a gapped line of an odd BEATS")
    parser.add_argument("--sram-map", choices=("alternate", "halves", "single"), default="alternate")
    args = parser.parse_args()

    started = time.time()
    overrides = dict(port_to_row=args.port_to_row, row_to_d1=args.row_to_d1, egress=args.egress,
                     tail=args.tail, band_skew=args.band_skew, read_access=args.read_access,
                     write_access=args.write_access, pace=args.pace, rhythm=not args.no_rhythm,
                     direct_feed=not args.no_direct_feed, write_buffer=not args.no_write_buffer,
                     pacing=args.pacing, sram_map=args.sram_map, phase=args.phase,
                     ll1_pairs=args.ll1_pairs, source_check=not args.no_source_check,
                     odd_hold=not args.no_odd_hold)
    with_lx = not args.no_lx
    settings = Settings(**overrides)
    print(f"stage latencies: port to row {settings.port_to_row}, row to d1 {settings.row_to_d1}, "
          f"egress {settings.egress} (line latency {settings.port_to_row + settings.row_to_d1 + settings.egress} "
          f"for a high row), tail {settings.tail}, band skew {settings.band_skew}, "
          f"{settings.pace} pace")
    if with_lx and lx_engine() is None:
        print("FAIL the two-lane mode of lx_two_column.py is not there; levels 2 to 5 not run")
        return 1

    if args.tready:
        for width, height in args.tready:
            tready(width, height, overrides)
        return 0

    if args.tiles:
        gaps = args.gaps[0] / 100 if args.gaps else 0.0
        failures = chain(args.tiles, overrides, with_lx, args.values, gaps, args.configs / 100)
        print(f"{len(args.tiles)} tiles back to back, {failures} failed, "
              f"{time.time() - started:.0f} s")
        return 1 if failures else 0

    if args.quick:
        tasks = [(w, h, 0, 0, 0, True, with_lx, True, overrides) for w, h in QUICK_TILES]
        tasks += [(w, h, 0, 0, 0, True, with_lx, False, dict(overrides, phase=1))
                  for w, h in QUICK_PHASE]
        tasks += [(w, h, g, c, run, True, with_lx, False, overrides)
                  for w, h in QUICK_GAPS for g, c in ((5, 0), (20, 5), (40, 10)) for run in (0, 1)]
    else:
        widths = list(range(64, 2049, args.step)) if args.sweep else args.widths
        runs = [(0, 0, 0)] + [(g, args.configs, run) for g in args.gaps for run in range(args.runs)]
        tasks = [(w, h, g, c, run, args.values, with_lx, (args.compare or args.drain) and not g,
                  overrides)
                 for w in widths for h in args.heights for g, c, run in runs]
    results = run_pool(tasks, args.workers)

    if args.drain:
        drain_table(results)
    elif args.sweep:
        print(WIDTH_HEADER)
        by_width = {}
        for result in results:
            by_width.setdefault(result["width"], []).append(result)
        for width, group in by_width.items():
            print(width_line(width, group))
    else:
        print(HEADER)
        for result in results:
            print(result_line(result))

    failures = limits(results)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    strict = [r for r in results if "error" not in r and not r["gaps"] and not r["configs"]
              and r["latency"] is not None]
    if strict:
        worst = max(r["latency"] for r in strict)
        at = sorted({r["width"] for r in strict if r["latency"] == worst})
        shown = ", ".join(map(str, at[:8])) + (f" and {len(at) - 8} more" if len(at) > 8 else "")
        print(f"line latency max {worst} at widths {shown}; line-end idle max "
              f"{max(r['line_end_idle'] for r in strict)}; idle within lines "
              f"{max(r['idle_in_lines'] for r in strict)}")
    count = len(failures)
    if args.quick:
        print("tiles back to back:")
        count += chain(QUICK_CHAIN, overrides, with_lx, True)
        print("tiles back to back, gaps 20%, configuration beats 5%:")
        count += chain(QUICK_CHAIN, overrides, with_lx, False, 0.2, 0.05)
        print("rules turned off:")
        count += broken_rules(overrides, with_lx, args.workers)
    if not with_lx:
        print("levels 2 to 5 NOT RUN (--no-lx)")
    print(f"{len(results)} tiles, {count} failures, {time.time() - started:.0f} s")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
