"""Directed core resets for the capture port: where the pin falls, how long it is held, and what
the source offers once the port has closed."""

import os
import sys

# slot shape of every run: CARRIER_RB 3 gives nine beats a symbol, DATA_POS 0x0003 two data symbols
CARRIER_RB = 3
DATA_POS = 0x0003
BEATS = 3 * CARRIER_RB * (2 + bin(DATA_POS).count("1"))

# the source after the close: the next slot's first beat at once, nothing until gap cycles after
# the reset ends, or the cut slot's beat held on
SOURCE = {"next": 0, "after": 1, "stale": 2}

# the pin falls when the held beat is first offered (0), or when the port will take it at the next
# edge (1), so that the port closes with beats still being taken
RUNS = [
    ("idle", -1, 0, 4, "after", 0),
    ("idle", -1, 0, 4, "after", 3),
    ("idle", -1, 0, 9, "next", 0),
    ("first_beat", 0, 0, 4, "next", 0),
    ("first_beat", 0, 0, 5, "stale", 0),
    ("first_beat", 0, 1, 4, "next", 0),
    ("first_beat", 0, 1, 4, "stale", 0),
    ("mid_symbol", 13, 0, 4, "next", 0),
    ("mid_symbol", 13, 0, 6, "stale", 0),
    ("mid_symbol", 13, 1, 4, "next", 0),
    ("mid_symbol", 13, 1, 4, "after", 0),
    ("mid_symbol", 13, 1, 5, "stale", 0),
    ("mid_symbol", 22, 0, 4, "after", 1),
    ("symbol_end", 8, 0, 5, "next", 0),
    ("symbol_end", 8, 1, 4, "after", 2),
    ("slot_end", BEATS - 1, 0, 4, "next", 0),
    ("slot_end", BEATS - 1, 1, 4, "next", 0),
    ("slot_end", BEATS - 1, 1, 4, "after", 0),
    ("slot_end", BEATS - 1, 0, 7, "stale", 0),
    ("slot_end", BEATS - 2, 1, 4, "stale", 0),
]


def main():
    out_dir = sys.argv[1]
    with open(os.path.join(out_dir, "vectors.txt"), "w") as handle:
        handle.write("%x %x\n" % (CARRIER_RB, DATA_POS))
        for name, phase, when, hold, source, gap in RUNS:
            handle.write("%s %d %d %d %d %d\n" % (name, phase, when, hold, SOURCE[source], gap))
        handle.write("end 0 0 0 0 0\n")
    print("cap_reset vectors: %d runs, %d beats a slot" % (len(RUNS), BEATS))


if __name__ == "__main__":
    main()
