"""Vectors for the cap_if testbench: capture beats, the flags each should come out with, and core
resets on the reset pin at chosen points of the stream."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import common  # noqa: E402

SLOTS = 90
PHASES = ["first", "mid_symbol", "symbol_end", "slot_end", "any"]


def reset_fields(rng):
    """Delay from the beat's offer to the pin's fall, cycles held low, restart mode and gap."""
    return (rng.randrange(4), rng.choice([4, 4, 5, 7, 12]), rng.randrange(2),
            rng.choice([0, 0, 1, 2, 3, 8]))


def reset_beat(rng, phase, symbols, per_symbol):
    if phase == "first":
        return 0
    if phase == "mid_symbol":
        return rng.randrange(symbols) * per_symbol + per_symbol // 2
    if phase == "symbol_end":
        return rng.randrange(symbols) * per_symbol + per_symbol - 1
    if phase == "slot_end":
        return symbols * per_symbol - 1
    return rng.randrange(symbols * per_symbol)


def main():
    rng, seed = common.make_rng(14)
    out_dir = sys.argv[1]
    lines = []
    resets = 0
    idle_resets = 0
    for slot_index in range(SLOTS):
        carrier_rb = rng.choice([1, 2, 3, 5, 9, 30, rng.randrange(1, 120)])
        data_pos = rng.choice([0, 1, rng.randrange(1, 1 << 14), (1 << 14) - 1])
        symbols = 2 + bin(data_pos).count("1")
        per_symbol = 3 * carrier_rb
        if rng.random() < 0.2:
            # a stray beat between slots is dropped
            lines.append("1 %032x %x %x %x 0 1 0 0 0 0 0 0 0" % (
                rng.getrandbits(128), rng.randrange(2), 0, rng.randrange(4)))
        if slot_index % 10 == 5:
            # a reset with the stream idle, after the previous slot has drained or while it drains
            idle_resets += 1
            lines.append("4 %x %x %x" % (rng.choice([4, 6, 10]), rng.randrange(2),
                                         rng.choice([0, 0, 1, 2, 5])))
        reset_at = -1
        if slot_index % 5 == 2:
            phase = PHASES[(slot_index // 5) % len(PHASES)]
            reset_at = reset_beat(rng, phase, symbols, per_symbol)
            resets += 1
        lines.append("0 %x %x %x" % (carrier_rb, data_pos, slot_index))
        for b in range(symbols * per_symbol):
            first = b == 0
            last_of_symbol = b % per_symbol == per_symbol - 1
            last_of_slot = b == symbols * per_symbol - 1
            tlast = int(last_of_symbol)
            tuser = int(first)
            error = 0
            if not first and rng.random() < 0.01:
                tuser = 1
                error = 1
            if rng.random() < 0.01:
                tlast ^= 1
                error = 1
            gap = rng.choice([0, 0, 0, 1, 2, 5]) if rng.random() < 0.8 else 0
            reset = reset_fields(rng) if b == reset_at else (0, 0, 0, 0)
            lines.append("1 %032x %x %x %x 1 %x %x %x %x %x %x %x %x" % (
                (rng.getrandbits(128), tlast, tuser, gap, error, int(first), int(last_of_symbol),
                 int(last_of_slot)) + reset))
    lines.append("2 %x" % SLOTS)
    with open(os.path.join(out_dir, "vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cap_if vectors: seed %d, %d slots, %d resets in a slot, %d with the stream idle" % (
        seed, SLOTS, resets, idle_resets))


if __name__ == "__main__":
    main()
