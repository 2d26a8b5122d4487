#!/usr/bin/env python3
"""Write radix8.hex, the butterflies of the radix-8 unit testbench with the reference model's outputs."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import pamlico_model as model  # noqa: E402

HIGH = 32767
LOW = -32768
EXTREMES = (LOW, LOW + 1, -16384, -2, -1, 0, 1, 16383, HIGH - 1, HIGH)


def zeros():
    return [[0, 0] for _ in range(8)]


def with_parts(inputs, positions, values, parts):
    for position, value in zip(positions, values):
        for part in parts:
            inputs[position][part] = value
    return inputs


def directed():
    """Named butterflies around the even sums' widest values."""
    cases = []

    # e1 = a(0) - a(2) + 2 = 131,072 in the real part, the imaginary part, both
    for name, parts in (("real", (0,)), ("imaginary", (1,)), ("both parts", (0, 1))):
        cases.append((f"e1 at +131,072, {name}",
                      with_parts(zeros(), (0, 4, 2, 6), (HIGH, HIGH, LOW, LOW), parts)))

    # the sign variants: e1 at its most negative, e0 at both ends
    cases.append(("e1 at -131,070, both parts", with_parts(zeros(), (0, 4, 2, 6), (LOW, LOW, HIGH, HIGH), (0, 1))))
    cases.append(("e0 at +131,070, both parts", with_parts(zeros(), (0, 4, 2, 6), (HIGH,) * 4, (0, 1))))
    cases.append(("e0 at -131,070, both parts", with_parts(zeros(), (0, 4, 2, 6), (LOW,) * 4, (0, 1))))

    # the widest e1 against e3 = j (a(1) - a(3)) at its widest, so that one of
    # y1 and y3 lands near zero and the other beyond the range
    rising = (HIGH, HIGH, LOW, LOW)
    falling = (LOW, LOW, HIGH, HIGH)
    for part, odd, output in ((0, rising, "y1"), (0, falling, "y3"), (1, rising, "y3"), (1, falling, "y1")):
        inputs = with_parts(zeros(), (0, 4, 2, 6), (HIGH, HIGH, LOW, LOW), (part,))
        inputs = with_parts(inputs, (1, 5, 3, 7), odd, (1 - part,))
        name = ("real", "imaginary")[part]
        cases.append((f"e1 at +131,072 in the {name} part, {output} near zero", inputs))

    # the first butterfly of the last pass of the top-level radix-8 symbol, and its conjugate
    symbol = [[HIGH, -6042], [LOW, -21983], [LOW, 4624], [LOW, -20249],
              [HIGH, -4136], [LOW, -22465], [LOW, 4729], [LOW, -21540]]
    cases.append(("top-level symbol, butterfly 0 of the last pass", symbol))
    cases.append(("its conjugate", [[re, min(-im, HIGH)] for re, im in symbol]))
    cases.append(("real and imaginary parts swapped", [[im, re] for re, im in symbol]))
    return cases


def corners(rng):
    """u(0), u(2), u(4), u(6) at every pair of ends in each part, the rest at random."""
    cases = []
    for pattern in range(256):
        inputs = [[int(v) for v in rng.integers(LOW, HIGH + 1, 2)] for _ in range(8)]
        for index, position in enumerate((0, 2, 4, 6)):
            inputs[position][0] = HIGH if (pattern >> index) & 1 else LOW
            inputs[position][1] = HIGH if (pattern >> (index + 4)) & 1 else LOW
        cases.append(inputs)
    return cases


def pack(values):
    word = 0
    for index, (re, im) in enumerate(values):
        word |= ((int(im) & 0xFFFF) << 16 | (int(re) & 0xFFFF)) << (32 * index)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/radix8")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=2000, help="butterflies of uniform inputs")
    parser.add_argument("--extremes", type=int, default=2000, help="butterflies of inputs drawn from EXTREMES")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    named = directed()
    rows = [inputs for _, inputs in named]
    rows += corners(rng)
    rows += [[[int(v) for v in rng.integers(LOW, HIGH + 1, 2)] for _ in range(8)] for _ in range(args.random)]
    rows += [[[int(v) for v in rng.choice(EXTREMES, 2)] for _ in range(8)] for _ in range(args.extremes)]

    lines = []
    for inputs in rows:
        outputs = model.radix8_butterfly([tuple(u) for u in inputs])
        lines.append(f"0{pack(inputs):064x}{pack(outputs):064x}")
    lines.append("1" + "0" * 128)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "radix8.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "radix8_names.txt"), "w") as out:
        out.write("".join(f"{row} {name}\n" for row, (name, _) in enumerate(named)))
    print(f"{len(rows)} butterflies: {len(named)} directed, 256 corners, {args.random} uniform, "
          f"{args.extremes} from the extremes")


if __name__ == "__main__":
    main()
