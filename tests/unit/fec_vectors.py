#!/usr/bin/env python3
"""Write stim.hex and expect.hex for the FEC unit testbench from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import pamlico_model as model  # noqa: E402

ROWS = 65536

# stim row fields
STIM_END = 1 << 35
STIM_SEGMENT = 1 << 34
STIM_CUT = 1 << 33
STIM_TAG = 18
STIM_START = 1 << 17
STIM_BLOCK_END = 1 << 16

# expect row fields
EXPECT_END = 1 << 71
EXPECT_SEGMENT = 1 << 70
EXPECT_TAG = 56
EXPECT_START = 1 << 55
EXPECT_BLOCK_END = 1 << 54
EXPECT_COUNT = 48


def block_tag(map_index, robo, size, rate, guard, first, last):
    return map_index | robo << 3 | size << 5 | rate << 7 | guard << 8 | first << 10 | last << 11


def ci_words(payload, rate, copies):
    """The block's ci transfers as (bits, first, last), one per interleaver word read."""
    bits = model.scramble(model.words_to_bits(payload))
    p_parity, q_parity = model.turbo_encode(bits)
    coded = model.puncture(bits, p_parity, q_parity, rate)
    table = model.channel_words(coded)
    order = model.channel_word_order(len(coded))
    word_count = len(order)

    words = []
    for copy in range(copies):
        start = copy * word_count // copies
        for t in range(word_count):
            word_bits = model.read_word(table, order[(start + t) % word_count], len(coded))
            words.append((word_bits, copy == 0 and t == 0, copy == copies - 1 and t == word_count - 1))

    # the words must join up to the model's channel bits
    joined = np.concatenate([word_bits for word_bits, _, _ in words])
    assert np.array_equal(joined, model.encode_block(payload, rate, copies))
    return words


def frame_rows(rng, size, rate, robo, blocks, cut):
    map_index = int(rng.integers(0, 5))
    guard = int(rng.integers(0, 3))
    words_per_block = model.BLOCK_OCTETS[size] // 2
    stim = []
    expect = []
    for block in range(blocks):
        tag = block_tag(map_index, robo, size, rate, guard, block == 0, block == blocks - 1)
        payload = [int(w) for w in rng.integers(0, 1 << 16, words_per_block)]

        for index, word in enumerate(payload):
            row = tag << STIM_TAG | word
            row |= STIM_START if index == 0 else 0
            row |= STIM_BLOCK_END if index == words_per_block - 1 else 0
            stim.append(row)

        for word_bits, first, last in ci_words(payload, rate, model.ROBO_COPIES[robo]):
            value = sum(int(bit) << i for i, bit in enumerate(word_bits))
            row = tag << EXPECT_TAG | len(word_bits) << EXPECT_COUNT | value
            row |= EXPECT_START if first else 0
            row |= EXPECT_BLOCK_END if last else 0
            expect.append(row)

    stim[0] |= STIM_SEGMENT | (STIM_CUT if cut else 0)
    expect[0] |= EXPECT_SEGMENT
    return stim, expect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/fec")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # every block size, rate and ROBO mode as a frame of two blocks
    frames = [(size, rate, robo, 2, False) for size in range(3) for rate in range(2) for robo in range(4)]

    # one frame of three blocks per size and rate, cut by a datapath reset
    frames += [(size, rate, int(rng.integers(0, 4)), 3, True) for size in range(3) for rate in range(2)]
    frames = [frames[i] for i in rng.permutation(len(frames))]

    stim = []
    expect = []
    for size, rate, robo, blocks, cut in frames:
        frame_stim, frame_expect = frame_rows(rng, size, rate, robo, blocks, cut)
        stim += frame_stim
        expect += frame_expect
    stim.append(STIM_END)
    expect.append(EXPECT_END)
    assert len(stim) <= ROWS and len(expect) <= ROWS

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.hex"), "w") as out:
        out.write("".join(f"{row:09x}\n" for row in stim))
    with open(os.path.join(args.out, "expect.hex"), "w") as out:
        out.write("".join(f"{row:018x}\n" for row in expect))
    cuts = sum(1 for frame in frames if frame[4])
    print(f"{len(frames)} frames ({cuts} cut by a datapath reset), "
          f"{sum(frame[3] for frame in frames)} blocks: {len(stim) - 1} rx words, {len(expect) - 1} ci words")


if __name__ == "__main__":
    main()
