#!/usr/bin/env python3
"""Write desc.hex, data.hex and events.hex, the scenario of the output unit testbench."""
import argparse
import os
import random

WORDS = 1536
MAX_SYMBOLS = 64
MAX_EVENTS = 32

RESET_KINDS = (1, 2, 3, 4, 5, 6)
FIRST_RESET = 20000


def descriptors(draw, symbols):
    """Per symbol: extra delay in 31:8, burst last in 3, burst first in 2, GI code in 1:0."""
    words = []
    burst_open = False
    for index in range(symbols):
        first = not burst_open
        last = index == symbols - 1 or draw.random() < 0.15
        guard = draw.choice([0, 0, 1, 2])
        delay = draw.choice([0, 0, 0, draw.randrange(0, 3000)])
        words.append(delay << 8 | last << 3 | first << 2 | guard)
        burst_open = not last
    return words


def reset_events(draw):
    """Kind in 63:60, length in 59:32, start cycle in 31:0.

    Kinds 1 to 3 hold the output reset, the datapath reset or both for a
    number of core cycles. Kinds 4 to 6 do the same but start at copy read
    length mod 768 and last 1 + length div 768 cycles.
    """
    events = []
    start = FIRST_RESET
    for kind in RESET_KINDS:
        length = draw.randrange(1, 40) if kind < 4 else draw.randrange(0, 768 * 30)
        events.append(kind << 60 | length << 32 | start)
        start += draw.randrange(15000, 30000)
    return events


def write_table(path, rows, width, size):
    # the count goes into the last row of the table
    with open(path, "w") as out:
        out.write("".join(f"{row:0{width}x}\n" for row in rows))
        out.write(f"@{size - 1:x}\n{len(rows):0{width}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=30)
    parser.add_argument("--no-resets", action="store_true", help="leave out the reset events")
    args = parser.parse_args()
    if not 1 <= args.symbols < MAX_SYMBOLS:
        parser.error(f"--symbols must lie between 1 and {MAX_SYMBOLS - 1}")
    draw = random.Random(args.seed)

    symbols = descriptors(draw, args.symbols)
    os.makedirs(args.out, exist_ok=True)
    write_table(os.path.join(args.out, "desc.hex"), symbols, 8, MAX_SYMBOLS)
    with open(os.path.join(args.out, "data.hex"), "w") as out:
        out.write("".join(f"{draw.getrandbits(32):08x}\n" for _ in range(args.symbols * WORDS)))
    events = [] if args.no_resets else reset_events(draw)
    write_table(os.path.join(args.out, "events.hex"), events, 16, MAX_EVENTS)

    bursts = sum(1 for word in symbols if word & 8)
    print(f"{args.symbols} symbols in {bursts} bursts, {len(events)} resets, in {args.out}")


if __name__ == "__main__":
    main()
