#!/usr/bin/env python3
# ===========================================================================
# lx_memory_bound.py : LL storage bounds of the levels 2 to 5 engine
# ===========================================================================

import argparse
import math
import sys

# ===========================================================================
# Memory and stream
# ===========================================================================

MACRO_BITS   = 4 * 256 * 128    # the four 256x128 SRAMs of levels 2 to 5
VALUE_BITS   = 16
STREAM_RATE  = 2                # coefficients a cycle on the levels 2 to 5 stream
OUTPUT_QUEUE = 64               # coefficients held in registers between engine and port

# Smallest stored form of an LL value: LL1 lies within -3911..3907 quarter
# units (the level-1 field bounds of the model), which needs 13 bits. Deeper
# LL bands grow, so 13 bits for every value is an optimistic floor.
PACKED_BITS  = 13

# Column state of a level, in bits a column
COLUMN_BITS  = {2: 64, 3: 64, 4: 64, 5: 64}

# Column fields of levels 2 and 3 if packed to their estimated bounds (A,
# Q, T, U of level 1 scaled by the low band's growth of about 1.91 a level)
PACKED_COLUMN_BITS = {2: 58, 3: 62, 4: 64, 5: 64}


def columns(width, level):
    return math.ceil(width / 2 ** (level - 1))


def free_bits(width, column_bits):
    # A level with an odd column count issues one more column, which takes
    # the whole of its last word
    used = 0
    for level in range(2, 6):
        count = columns(width, level)
        used += (count + count % 2) * column_bits[level]
    return MACRO_BITS - used


# ===========================================================================
# Values that must be held at the end of an even LL1 row
# ===========================================================================

# The bound holds for schedules in which the pass of an even row emits both
# of its output rows, as the present engine does. Values in pipeline
# registers count as held, so an excess of a few dozen values decides
# nothing.
#
# An even LL1 row brings 2 x BEATS values in BEATS cycles. A pass with
# output rows takes one value of its input row, costs 1.5 detail
# coefficients on the stream (HL, LH and HH of its pair) and leaves 0.5 LL
# values for the next level. At level 5 the LL value leaves on the stream
# too, so a column there costs 2 and leaves nothing. A pass without output
# (load, P) takes its values at no cost, which ends the chain. The level-2
# row of the bound has output; free_level says at which deeper level the
# LL row that the chain produces is taken without output (None: never).

def chain(levels, free_level):
    # Values retired and coefficients spent for each LL1 value of the chain
    retired = 0.0
    cost = 0.0
    share = 1.0
    for level in range(2, levels + 1):
        retired += share if level == 5 else share / 2
        cost += share * (2 if level == 5 else 1.5)
        share /= 2
    if free_level == levels + 1 and levels < 5:
        retired += share
    return retired, cost


def held_any_engine(beats, queue, free_level):
    # Stream-limited only: every engine as fast as needed, every level of
    # the chain at its full share
    arrived = 2 * beats
    stream = STREAM_RATE * beats + queue
    best = arrived
    last = 5 if free_level is None else free_level - 1
    for levels in range(2, last + 1):
        retired, cost = chain(levels, free_level)
        taken = min(stream / cost, arrived)
        best = min(best, arrived - taken * retired)
    return best


def held_one_lane(beats, queue, free_level):
    # The level-2 pass at one column a cycle, with levels 3 to 5 taking the
    # new LL values at once on engines of their own, as far as the stream
    # lets them
    arrived = 2 * beats
    level2 = beats
    stream_left = max(STREAM_RATE * beats + queue - 1.5 * level2, 0)
    best = arrived - level2 / 2
    last = 5 if free_level is None else free_level - 1
    for levels in range(3, last + 1):
        retired, cost = chain(levels, free_level)
        retired -= 0.5
        cost -= 1.5
        deeper = min(stream_left / (level2 * cost), 1.0)
        best = min(best, arrived - level2 / 2 - level2 * deeper * retired)
    return best


def held_release(beats, queue, free_level):
    # Release 1.0: the level-2 pass at one column a cycle, the LL2 row
    # kept whole for levels 3 to 5
    return 2 * beats - beats + beats / 2


def worst(plan, beats, queue):
    return max(plan(beats, queue, free_level) for free_level in (4, 5, None))


def best(plan, beats, queue):
    return min(plan(beats, queue, free_level) for free_level in (4, 5, None))


PLANS = (
    ("release", held_release, "one column a cycle, LL2 row kept whole"),
    ("one-lane", held_one_lane, "one column a cycle, levels 3 to 5 at once"),
    ("any", held_any_engine, "any engines, stream-limited"),
)


# ===========================================================================
# Report
# ===========================================================================

def verdict(width, plan, bits_a_value, column_bits, queue):
    beats = width // 4
    held = worst(plan, beats, queue)
    need = held * bits_a_value
    space = free_bits(width, column_bits)
    return held, need, space, need <= space


def largest_width(plan, bits_a_value, column_bits, queue):
    fitting = [width for width in range(64, 2049, 4) if verdict(width, plan, bits_a_value, column_bits, queue)[3]]
    return max(fitting) if fitting else None


def main():
    parser = argparse.ArgumentParser(description="LL storage bounds of the levels 2 to 5 engine")
    parser.add_argument("--widths", type=int, nargs="*", default=[64, 68, 512, 1024, 1984, 2044, 2048])
    parser.add_argument("--output-queue", type=int, default=OUTPUT_QUEUE)
    options = parser.parse_args()
    queue = options.output_queue

    forms = (
        ("16-bit values, 64-bit columns", VALUE_BITS, COLUMN_BITS),
        ("13-bit values, 64-bit columns", PACKED_BITS, COLUMN_BITS),
        ("13-bit values, packed columns", PACKED_BITS, PACKED_COLUMN_BITS),
    )
    status = 0
    for title, bits_a_value, column_bits in forms:
        print(f"{title}")
        print(f"  {'plan':9} {'width':>5} {'held':>7} {'fewest':>7} {'bits':>7} {'free':>7}  verdict")
        for name, plan, _ in PLANS:
            for width in options.widths:
                if width % 4 or not 64 <= width <= 2048:
                    print(f"bad width {width}: tile widths are whole beats from 64 to 2048")
                    return 2
                held, need, space, fits = verdict(width, plan, bits_a_value, column_bits, queue)
                fewest = best(plan, width // 4, queue)
                print(f"  {name:9} {width:5} {held:7.1f} {fewest:7.1f} {need:7.0f} {space:7d}  "
                      f"{'fits' if fits else 'OVER'}")
            print(f"  {name:9} largest fitting width {largest_width(plan, bits_a_value, column_bits, queue)}")
        print()

    # Sanity: the release schedule holds W/4 queue values and W/8 LL2 values
    if held_release(512, queue, None) != 768 or free_bits(2048, COLUMN_BITS) != 8192:
        print("bound arithmetic does not match the release memory map")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
