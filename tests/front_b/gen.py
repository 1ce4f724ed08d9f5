#!/usr/bin/env python3

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import numerics as nm  # noqa: E402


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack(word):
    return (nm.wrap(word & 0xFFFF, 16), nm.wrap(word >> 16, 16))


def sat_pair(value):
    return (nm.saturate(value[0], 16), nm.saturate(value[1], 16))


def correlation(z1, z2):
    total_i = 0
    total_q = 0
    for a, b in zip(z1, z2):
        product = nm.cmul(b, (a[0], -a[1]))
        total_i += product[0]
        total_q += product[1]
    return (total_i, total_q)


def scaled(vector):
    """Both parts shifted together until the wider one fills 21 signed bits, as angle() begins."""
    x, y = vector
    width = max(nm.bit_length_signed(x), nm.bit_length_signed(y))
    if width >= 21:
        return (x >> (width - 21), y >> (width - 21))
    return (x << (21 - width), y << (21 - width))


def channel(z1, z2, phi, comb, m):
    rot = nm.sincos((-phi) & 0xFFFF)
    h = [None] * m
    for n in range(m // 2):
        z2r = nm.cmul_round(z2[n], rot, 15)
        h[2 * n + comb] = sat_pair((nm.round_shift(z1[n][0] + z2r[0], 1),
                                    nm.round_shift(z1[n][1] + z2r[1], 1)))
    for j in range(1 - comb, m, 2):
        if j == 0:
            h[j] = h[1]
        elif j == m - 1:
            h[j] = h[m - 2]
        else:
            h[j] = (nm.round_shift(h[j - 1][0] + h[j + 1][0], 1),
                    nm.round_shift(h[j - 1][1] + h[j + 1][1], 1))
    return h


def weight(h, gain):
    power = h[0] * h[0] + h[1] * h[1]
    if power == 0:
        return (0, 0)
    e = power.bit_length() - 16
    m = power >> e if e >= 0 else power << -e
    ratio = (1 << 31) // m
    scale = gain * ratio
    return (nm.saturate(nm.round_shift(scale * h[0], 21 + e), 16),
            nm.saturate(nm.round_shift(-scale * h[1], 21 + e), 16))


def theta(phi, pos, l1, gap_recip):
    return nm.round_shift(phi * (pos - l1) * gap_recip, 16) & 0xFFFF


def equalize(y, w, theta_value):
    rot = nm.sincos((-theta_value) & 0xFFFF)
    yr = nm.cmul_round(y, rot, 15)
    return sat_pair(nm.cmul_round(yr, w, 12))


def gap_recip_of(l1, l2):
    return round(65536 / (l2 - l1))


def random_point(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def dmrs_pair(rng, m, kind, cfo_turns):
    half = m // 2
    if kind == "zero":
        return [(0, 0)] * half, [(0, 0)] * half
    if kind == "full":
        z1 = [random_point(rng, 32767) for _ in range(half)]
        z1[0] = (-32768, -32768)
        z1[1] = (32767, -32768)
        z2 = [random_point(rng, 32767) for _ in range(half)]
        z2[0] = (-32768, 32767)
        return z1, z2
    if kind == "max":
        return [(-32768, -32768)] * half, [(-32768, -32768)] * half
    if kind == "holes":
        z1 = [random_point(rng, 3) for _ in range(half)]
        z2 = [random_point(rng, 3) for _ in range(half)]
        return z1, z2
    amplitude = {"strong": 20000, "weak": 300, "mid": 6000}[kind]
    rotation = cmath.exp(2j * math.pi * cfo_turns)
    z1 = []
    z2 = []
    base = rng.uniform(0, 2 * math.pi)
    for n in range(half):
        gain = amplitude * (0.6 + 0.4 * math.cos(0.05 * n + base))
        h = gain * cmath.exp(1j * (0.02 * n + base))
        a = h + complex(rng.gauss(0, amplitude / 50), rng.gauss(0, amplitude / 50))
        b = h * rotation + complex(rng.gauss(0, amplitude / 50), rng.gauss(0, amplitude / 50))
        z1.append((nm.saturate(round(a.real), 16), nm.saturate(round(a.imag), 16)))
        z2.append((nm.saturate(round(b.real), 16), nm.saturate(round(b.imag), 16)))
    return z1, z2


def data_symbol(rng, m, kind):
    if kind == "full":
        values = [random_point(rng, 32767) for _ in range(m)]
        values[0] = (-32768, -32768)
        values[-1] = (32767, 32767)
        return values
    levels = [-3, -1, 1, 3]
    return [(rng.choice(levels) * 2000 + rng.randint(-200, 200),
             rng.choice(levels) * 2000 + rng.randint(-200, 200)) for _ in range(m)]


def cfo_cases(rng):
    cases = []
    fixed = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (5, -3),
             ((1 << 43) - 1, (1 << 43) - 1), (-(1 << 43), -(1 << 43)),
             (-(1 << 43), (1 << 43) - 1), ((1 << 20) - 1, -(1 << 20)),
             (1 << 20, 0), (-(1 << 20), 0), (-(1 << 20) - 1, 7), (123456789, -987654321)]
    for value in fixed:
        cases.append(value)
    for _ in range(60):
        bits = rng.randint(1, 43)
        cases.append((rng.randint(-(1 << bits), (1 << bits) - 1),
                      rng.randint(-(1 << bits), (1 << bits) - 1)))
    lines = [str(len(cases))]
    for index, (ci, cq) in enumerate(cases):
        l1 = rng.randint(0, 12)
        l2 = rng.randint(l1 + 1, 13)
        recip = gap_recip_of(l1, l2) if index % 7 else rng.randint(0, (1 << 17) - 1)
        positions = rng.sample(range(14), rng.randint(0, 4))
        phi = nm.angle((ci, cq))
        rot = nm.sincos((-phi) & 0xFFFF)
        slot = rng.randint(0, 65535)
        n_data = len(positions)
        carrier = rng.randint(1, 275)
        start = rng.randint(0, 511)
        number = rng.randint(0, 511)
        # the first data symbol starts after the rotation by -phi (0), after the correlation is taken (1)
        # or before the DMRS ends (2)
        early = index % 3
        norm = scaled((ci, cq))
        lines.append("%06x %06x %x %05x %04x %x %03x %03x %03x %d %d" % (
            norm[0] & ((1 << 21) - 1), norm[1] & ((1 << 21) - 1), l1, recip, slot, n_data,
            carrier, start, number, len(positions), early))
        lines.append("%04x %08x" % (phi & 0xFFFF, pack(rot)))
        for pos in positions:
            th = theta(phi, pos, l1, recip)
            lines.append("%x %08x" % (pos, pack(nm.sincos((-th) & 0xFFFF))))
    return lines


def chest_slots(rng):
    plan = [
        (12, 0, "strong", 2, 0.02),
        (12, 1, "strong", 1, -0.1),
        (24, 0, "weak", 2, 0.2),
        (24, 1, "mid", 1, 0.45),
        (36, 1, "full", 2, 0.0),
        (48, 0, "zero", 1, 0.0),
        (60, 1, "holes", 2, 0.0),
        (120, 0, "mid", 1, 0.3),
        (300, 1, "strong", 1, -0.33),
        (3240, 0, "mid", 2, 0.117),
        (3240, 1, "strong", 1, 0.05),
        (12, 0, "mid", 3, 0.01),
        (3240, 1, "max", 1, 0.0),
        (24, 0, "max", 1, 0.0),
    ]
    return plan


def chest_cases(rng):
    lines = []
    plan = chest_slots(rng)
    lines.append(str(len(plan)))
    for m, comb, kind, n_data, cfo_turns in plan:
        z1, z2 = dmrs_pair(rng, m, kind, cfo_turns)
        gain = rng.choice([16384, 9000, 40000, 65535, 1])
        corr = correlation(z1, z2)
        phi = nm.angle(corr)
        rot = nm.sincos((-phi) & 0xFFFF)
        h = channel(z1, z2, phi, comb, m)
        weights = [weight(value, gain) for value in h]
        norm = scaled(corr)
        lines.append("%d %d %04x %d %08x %06x %06x" % (
            m, comb, gain, n_data, pack(rot), norm[0] & ((1 << 21) - 1), norm[1] & ((1 << 21) - 1)))
        lines.extend("%08x %08x" % (pack(a), pack(b)) for a, b in zip(z1, z2))
        lines.extend("%08x" % pack(value) for value in weights)
    return lines


def tie_symbol(rng, m):
    # exact halves in both roundings: the rotation by sincos(0) = (32767, 1) and the product with a weight
    # that has one odd part and one zero part
    rot = nm.sincos(0)
    y = []
    w = []
    for j in range(m):
        odd = rng.choice([1, 3, 5, -1, -3])
        if j % 4 == 3:
            y_i = rng.randint(-8000, 8000)
            y.append((y_i, (16384 - y_i) % 32768 - 32768 * (((16384 - y_i) % 32768) >= 16384)))
        else:
            y_q = rng.randint(-8000, 8000)
            target = 2048 + 4096 * rng.randint(-3, 3)
            y_i = next(value for value in range(target - 4, target + 5)
                       if nm.cmul_round((value, y_q), rot, 15)[0] == target)
            y.append((y_i, y_q) if j % 2 == 0 else (y_q, y_i))
        w.append((odd, 0) if j % 2 == 0 else (0, odd))
    return y, w


def eq_cases(rng):
    lines = []
    symbols = []
    for m, count in ((12, 3), (24, 2), (36, 1), (96, 2), (3240, 1), (12, 1), (300, 1), (12, 2), (48, 1)):
        for number in range(count):
            symbols.append((m, number, number == count - 1))
    lines.append(str(len(symbols)))
    for index, (m, number, final) in enumerate(symbols):
        kind = "full" if len(lines) % 3 == 0 else "qam"
        if index == len(symbols) - 1:
            y, w = tie_symbol(rng, m)
            th = 0
        else:
            y = data_symbol(rng, m, kind)
            if kind == "full":
                w = [random_point(rng, 32767) for _ in range(m)]
                w[0] = (-32768, -32768)
            else:
                w = [random_point(rng, 12000) for _ in range(m)]
            th = rng.randint(0, 65535)
        rot = nm.sincos((-th) & 0xFFFF)
        pos = rng.randint(0, 13)
        mod = rng.randint(0, 3)
        radix = rng.randint(0, 65535)
        passes = rng.randint(0, 15)
        shift = rng.randint(0, 65535)
        aux = rng.getrandbits(64)
        tag = (int(final) << 10) | (pos << 6) | (number << 2) | mod
        lines.append("%d %x %x %d %x %08x %04x %x %04x %016x %04x" % (
            m, pos, number, int(final), mod, pack(rot), radix, passes, shift, aux, tag))
        for a, b in zip(y, w):
            x = equalize(a, b, th)
            lines.append("%08x %08x %08x" % (pack(a), pack(b), pack(x)))
    return lines


def front_slots():
    # m, comb, kind, positions of the data symbols, l1, l2, cfo in turns between the DMRS symbols
    return [
        (12, 0, "strong", [0, 1, 3], 2, 11, 0.22),
        (24, 1, "mid", [4], 2, 11, -0.05),
        (36, 0, "mid", [0, 12, 13], 3, 10, 0.1),
        (96, 1, "weak", [5, 6], 1, 8, 0.31),
        (12, 1, "strong", [], 2, 11, 0.0),
        (3240, 0, "strong", [0, 1], 2, 11, 0.224),
        (48, 0, "mid", [7, 8, 9, 10], 2, 11, 0.02),
    ]


def front_cases(rng):
    lines = []
    slots = front_slots()
    lines.append(str(len(slots)))
    for index, (m, comb, kind, positions, l1, l2, cfo_turns) in enumerate(slots):
        z1, z2 = dmrs_pair(rng, m, kind, cfo_turns)
        gain = rng.choice([16384, 12000, 30000])
        recip = gap_recip_of(l1, l2)
        phi = nm.angle(correlation(z1, z2))
        h = channel(z1, z2, phi, comb, m)
        weights = [weight(value, gain) for value in h]
        rb_num = m // 12
        carrier = rng.randint(rb_num, 275)
        rb_start = rng.randint(0, carrier - rb_num)
        mod = rng.randint(0, 3)
        radix = rng.randint(0, 65535)
        passes = rng.randint(0, 15)
        shift = rng.randint(0, 65535)
        aux = rng.getrandbits(64)
        slot_number = index + 100
        lines.append("%d %d %04x %x %05x %x %04x %x %04x %016x %04x %03x %03x %03x %d %04x" % (
            m, comb, gain, l1, recip, mod, radix, passes, shift, aux, slot_number,
            carrier, rb_start, rb_num, len(positions), phi & 0xFFFF))
        lines.extend("%08x %08x" % (pack(a), pack(b)) for a, b in zip(z1, z2))
        for number, pos in enumerate(positions):
            final = number == len(positions) - 1
            th = theta(phi, pos, l1, recip)
            tag = (int(final) << 10) | (pos << 6) | (number << 2) | mod
            lines.append("%x %x %d %04x" % (pos, number, int(final), tag))
            y = data_symbol(rng, m, "qam")
            for j in range(m):
                lines.append("%08x %08x" % (pack(y[j]), pack(equalize(y[j], weights[j], th))))
    return lines


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, maker, seed in (("cfo", cfo_cases, 11), ("chest", chest_cases, 12),
                              ("eq", eq_cases, 13), ("front", front_cases, 14)):
        with open(os.path.join(folder, name + ".txt"), "w") as out:
            out.write("\n".join(maker(random.Random(seed))) + "\n")


if __name__ == "__main__":
    main()
