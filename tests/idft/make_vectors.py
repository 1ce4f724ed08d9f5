#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import idft  # noqa: E402
import stimulus  # noqa: E402
from evm_slice_model import DECISION_STEP  # noqa: E402

NORMAL = 0
FULL_RATE = 1
DROPPED = 2
CLEAN = 3

# (size, total shift or None for the default, input level, mode)
SYMBOLS = [
    (12, None, 4096, NORMAL),
    (24, None, 4096, NORMAL),
    (60, None, 4096, NORMAL),
    (36, None, 4096, NORMAL),
    (48, None, 4096, NORMAL),
    (120, 0, 12000, NORMAL),
    (216, None, 4096, NORMAL),
    (300, 5, 4096, NORMAL),
    (960, None, 4096, NORMAL),
    (1536, None, 4096, NORMAL),
    (1800, None, 4096, NORMAL),
    (2916, None, 4096, NORMAL),
    (3072, None, 4096, NORMAL),
    (3240, None, 4096, NORMAL),
    (3240, None, 4096, FULL_RATE),
    (3240, None, 4096, FULL_RATE),
    (3240, None, 4096, FULL_RATE),
    (3240, None, 4096, FULL_RATE),
    (3240, None, 4096, FULL_RATE),
    (3240, None, 4096, DROPPED),
    (60, None, 4096, NORMAL),
    (1800, None, 4096, NORMAL),
]

# noise-free QPSK symbols at the unit scale, whose EVM is the transform's own error: half-up
# rounding adds a mean of about 0.4 LSB to each part, which the later passes gather at the low
# output indices
CLEAN_SIZES = (48, 1200, 3240)
BIASED = 0.25
UNBIASED = 0.1


def clean_symbol(rng, m):
    """Spectrum of a QPSK symbol whose inverse transform is the points at the unit scale."""
    shift = idft.default_shift(m)
    points = stimulus.constellation(rng, 0, m) * 4096
    spectrum = np.fft.fft(points) * 2 ** shift / m
    return [(int(np.rint(value.real)), int(np.rint(value.imag))) for value in spectrum]


def qpsk_figures(result):
    """Error sum against the QPSK decision, and the sum of each part's error, over a symbol's outputs."""
    step = DECISION_STEP[0]
    error = 0
    bias = [0, 0]
    for point in result:
        for part, value in enumerate(point):
            difference = value - (step if value >= 0 else -step)
            error += difference ** 2
            bias[part] += difference
    return error, bias[0], bias[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--revision", choices=("A", "B", "C"), default="A",
                        help="A rounds half up, B and C half to even")
    parser.add_argument("--clean", help="file for the expected figures of the noise-free QPSK symbols")
    args = parser.parse_args()
    half_even = args.revision != "A"
    rng = np.random.default_rng(7)
    symbols = []
    for m, shift, level, mode in SYMBOLS:
        noise = rng.normal(0.0, level / math.sqrt(2), size=(m, 2))
        symbols.append((m, shift, mode, [tuple(int(v) for v in np.clip(np.rint(pair), -32767, 32767))
                                         for pair in noise]))
    clean_rng = np.random.default_rng(11)
    for m in CLEAN_SIZES:
        symbols.append((m, None, CLEAN, clean_symbol(clean_rng, m)))

    lines = []
    figures = []
    for tag, (m, shift, mode, spectrum) in enumerate(symbols):
        regs = idft.registers(m, shift)
        layout = idft.Layout(**regs, half_even=half_even)
        result = idft.direct(layout, spectrum)
        lines.append(" ".join(f"{value:x}" for value in (
            m, regs["cfg_radix"], regs["cfg_passes"], regs["cfg_shift"], regs["cfg_aux"],
            0x100 + tag, mode)))
        lines.extend(f"{idft.pack(point):08x}" for point in spectrum)
        for s, point in enumerate(result):
            lines.append(f"{idft.pack(point):08x} {layout.output_index(s):x} {int(s == m - 1)}")
        if mode != CLEAN:
            continue

        # both roundings' figures, the one under test first
        both = {}
        for even in (False, True):
            other = idft.direct(idft.Layout(**regs, half_even=even), spectrum)
            both[even] = qpsk_figures(other)
            mean = max(abs(value) for value in both[even][1:]) / m
            if even and mean > UNBIASED or not even and min(both[even][1:]) / m < BIASED:
                sys.exit(f"M = {m}: mean error {mean:.3f} LSB does not show the rounding's bias as expected")
        figures.append(" ".join(str(value) for value in (0x100 + tag, m) + both[half_even]
                                + both[not half_even]))
    lines.append("0 0 0 0 0 0 0")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.clean:
        with open(args.clean, "w") as handle:
            handle.write(("half_even " if half_even else "half_up ") + str(len(figures)) + "\n")
            handle.write("\n".join(figures) + "\n")


if __name__ == "__main__":
    main()
