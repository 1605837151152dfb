#!/usr/bin/env python3
# ===========================================================================
# l1_schedule.py : level-1 path cycle model, line SRAM use and figures
# ===========================================================================

import argparse
import sys

# ===========================================================================
# Pipeline offsets, in clock edges, as in the RTL
# ===========================================================================

# A beat accepted at edge a is in the ingress output slot from edge a + 1.
# Times below count from that slot edge s.
SLOT_AFTER_ACCEPT = 1
WRITE_ARBITRATION = 8      # stage 4 of the vertical lane
ROW_TO_PACKING    = 19     # d1 register of the output slot that this slot completes
SRAM_ACCESS       = 2      # arbitration cycle to the SRAM's own edge
FIFO_DEPTH        = 8

WIDTHS  = (64, 68, 128, 512, 2044, 2048)
HEIGHTS = tuple(range(1, 18)) + (128,)


class ScheduleError(Exception):
    pass


# ===========================================================================
# Passes
# ===========================================================================

def passes(height):
    # One entry per pass over the line SRAMs: (kind of output row or None)
    out = []
    for line in range(height):
        if line == 0:
            out.append("low" if height == 1 else None)
        elif line % 2:
            out.append("high" if line >= 5 else None)
        elif line == 2:
            out.append(None)
        else:
            out.append("low")
    if height == 1:
        return out, height
    if height % 2 == 0:
        drains = ["low" if height >= 4 else None, "high", "low", "high"]
        if height == 2:
            del drains[1]
    else:
        drains = ["high", "low", "high", "low"]
        if height == 3:
            del drains[0]
    return out + drains, height


# ===========================================================================
# Slot sequence at the vertical engine's input
# ===========================================================================

def slots(beats, height, odd_idle):
    # Continuous offers at the input port. Returns the accept edge of every
    # input beat and the slot list: (edge, pass, beat) with beat None for an
    # empty slot that carries the lone column's write.
    accepts = []
    edge = 0
    lone = beats % 2 == 1
    for line in range(height):
        for beat in range(beats):
            accepts.append((edge, line, beat))
            edge += 1
            if beat == beats - 1 and lone and odd_idle and line != height - 1:
                edge += 1

    sequence = []
    for edge, line, beat in accepts:
        sequence.append((edge + SLOT_AFTER_ACCEPT, line, beat))
        if beat == beats - 1 and lone and odd_idle:
            sequence.append((edge + SLOT_AFTER_ACCEPT + 1, line, None))

    kinds, _ = passes(height)
    next_edge = sequence[-1][0] + 1
    for index in range(height, len(kinds)):
        for beat in range(beats):
            sequence.append((next_edge, index, beat))
            next_edge += 1
        if lone and odd_idle:
            sequence.append((next_edge, index, None))
            next_edge += 1
    return accepts, sequence, kinds


# ===========================================================================
# Line SRAM schedule per lane
# ===========================================================================

def sram_schedule(beats, sequence, lanes=4):
    # Reads at the first column of a pair, writes at stage 4 of the second
    # column (or of the empty slot after a lone column), one-word write
    # buffer. Every lane runs the same schedule on its own SRAM.
    reads = {}
    writes = {}
    lone = beats % 2 == 1
    last_pass_of_word = {}
    for position, (edge, pass_index, beat) in enumerate(sequence):
        if beat is not None and beat % 2 == 0:
            reads[edge] = (pass_index, beat // 2)
        write_beat = None
        if beat is not None and beat % 2 == 1:
            write_beat = beat
        elif beat is None and lone:
            write_beat = beats - 1
        elif beat is not None and lone and beat == 0 and position > 0:
            previous = sequence[position - 1]
            if previous[2] == beats - 1:
                # No empty slot: the lone column's write rides on this one
                writes.setdefault(edge + WRITE_ARBITRATION, []).append((previous[1], beats // 2))
        if write_beat is not None:
            writes.setdefault(edge + WRITE_ARBITRATION, []).append((pass_index, write_beat // 2))

    uses = {lane: {} for lane in range(lanes)}
    written = {}
    pending = None
    buffer_uses = 0
    end = max(list(reads) + list(writes)) + 2
    for cycle in range(min(reads), end + 1):
        requests = list(writes.get(cycle, []))
        read = reads.get(cycle)
        issued = []
        if read is not None:
            issued.append(("read", read))
            if pending is not None:
                requests.insert(0, pending)
                pending = None
        elif pending is not None:
            issued.append(("write", pending))
            pending = None
        while requests and not issued:
            issued.append(("write", requests.pop(0)))
        if requests and pending is None:
            pending = requests.pop(0)
            buffer_uses += 1
        # Whatever cannot wait in the one-word buffer needs the SRAM now
        for request in requests:
            issued.append(("write", request))
        for lane in range(lanes):
            uses[lane][cycle + SRAM_ACCESS] = issued
            if len(issued) > 1:
                raise ScheduleError(
                    f"lane {lane} SRAM used {len(issued)} times at edge {cycle + SRAM_ACCESS}: {issued}")
        for operation, (pass_index, word) in issued:
            access = cycle + SRAM_ACCESS
            if operation == "write":
                written[(pass_index, word)] = access
                last_pass_of_word[word] = max(last_pass_of_word.get(word, -1), pass_index)
            elif pass_index > 0:
                done = written.get((pass_index - 1, word))
                if done is None or done >= access:
                    raise ScheduleError(
                        f"pass {pass_index} reads word {word} at edge {access} before pass "
                        f"{pass_index - 1} has written it")
    return buffer_uses


# ===========================================================================
# Level-1 stream timing
# ===========================================================================

def emissions(beats, row_slots, kind):
    # d1 edges of one row's beats. Output slot o completes in the slot of
    # beat o + 1, the last one in the slot after the row's last beat.
    slot_edges = [edge for edge, _, beat in row_slots if beat is not None]
    flush = slot_edges[-1] + 1
    complete = [slot_edges[o + 1] if o + 1 < beats else flush for o in range(beats)]
    d1 = [edge + ROW_TO_PACKING for edge in complete]
    out = []
    if kind == "low":
        for o in range(1, beats, 2):
            out.append(("HL", d1[o]))
        if beats % 2:
            out.append(("HL", d1[beats - 1] + 1))
    else:
        for o in range(1, beats, 2):
            out.append(("LH", d1[o]))
            out.append(("HH", d1[o] + 1))
        if beats % 2:
            out.append(("LH", d1[beats - 1] + 1))
            out.append(("HH", d1[beats - 1] + 2))
    return out


def stream(beats, sequence, kinds):
    # Every produced row's beats through the egress FIFO with ready high.
    # Returns the transfer edge of the last beat of each row.
    events = []
    row_end = {}
    by_pass = {}
    for slot in sequence:
        by_pass.setdefault(slot[1], []).append(slot)
    for pass_index, kind in enumerate(kinds):
        if kind is None:
            continue
        for band, edge in emissions(beats, by_pass[pass_index], kind):
            events.append((edge, pass_index, band))
    events.sort()
    for (edge, _, band), (later, _, later_band) in zip(events, events[1:]):
        if later == edge:
            raise ScheduleError(f"two d1 beats at edge {edge}")
        if later == edge + 1 and later_band == band:
            raise ScheduleError(f"band {band} on d1 in consecutive cycles at edge {edge}")

    # FIFO: pushed one edge after the d1 register, out register one edge
    # later, transferred at the next edge
    depth = 0
    out_free = 0
    left = 0
    transfers = []
    for edge, pass_index, band in events:
        push = edge + 1
        out = max(push + 1, out_free)
        transfer = out + 1
        out_free = transfer
        transfers.append((transfer, pass_index, band))
        while transfers[left][0] <= push:
            left += 1
        depth = max(depth, len(transfers) - left)
    for transfer, pass_index, band in transfers:
        row_end[pass_index] = max(row_end.get(pass_index, 0), transfer)
    if depth > FIFO_DEPTH:
        raise ScheduleError(f"egress FIFO needs {depth} entries")
    return row_end


# ===========================================================================
# One tile
# ===========================================================================

def tile(width, height, odd_idle=True):
    beats = width // 4
    accepts, sequence, kinds = slots(beats, height, odd_idle)
    buffer_uses = sram_schedule(beats, sequence)
    row_end = stream(beats, sequence, kinds)

    line_end = {line: edge for edge, line, beat in accepts if beat == beats - 1}
    latencies = [row_end[line] - line_end[line] for line in range(4, height) if line in row_end]
    idle = 0
    for (edge, line, beat), (later, _, _) in zip(accepts, accepts[1:]):
        if beat == beats - 1:
            idle = max(idle, later - edge - 1)
    last_accept = accepts[-1][0]
    last_transfer = max(row_end.values())
    drain = last_transfer - last_accept

    # The block is idle two edges after the last transfer, the tile retires
    # at the next edge and in_tready is high from then on
    gap = drain + 2
    return {
        "width": width,
        "height": height,
        "buffer": buffer_uses,
        "idle": idle,
        "latency": max(latencies) if latencies else None,
        "drain": drain,
        "gap": gap,
    }


def main():
    parser = argparse.ArgumentParser(description="Level-1 path cycle model")
    parser.add_argument("--width", type=int, action="append")
    parser.add_argument("--height", type=int, action="append")
    parser.add_argument("--no-odd-idle", action="store_true",
                        help="remove the idle cycle after each line of an odd BEATS")
    options = parser.parse_args()

    widths = options.width or WIDTHS
    heights = options.height or HEIGHTS
    print(f"{'width':>6} {'height':>6} {'buffer':>6} {'idle':>4} {'latency':>7} {'drain':>6} {'gap':>6}")
    worst_latency = 0
    worst_idle = 0
    for width in widths:
        for height in heights:
            try:
                row = tile(width, height, odd_idle=not options.no_odd_idle)
            except ScheduleError as error:
                print(f"FAIL {width}x{height}: {error}")
                return 1
            latency = "-" if row["latency"] is None else row["latency"]
            print(f"{width:6} {height:6} {row['buffer']:6} {row['idle']:4} {latency:>7} "
                  f"{row['drain']:6} {row['gap']:6}")
            worst_latency = max(worst_latency, row["latency"] or 0)
            worst_idle = max(worst_idle, row["idle"])
    print(f"line latency max {worst_latency}, line-end idle max {worst_idle}")
    if worst_latency > 27 or worst_idle > 16:
        print("FAIL figures above the specification's limits")
        return 1
    print("PASS every line SRAM used at most once a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
