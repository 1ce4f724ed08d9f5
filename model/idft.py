"""Bit-exact model of the IDFT unit: storage layout, bank mapping, pass
schedule, cycle-level bank accesses and the fixed-point lane arithmetic.

Points and words are indexed by their storage position s (0 .. M-1) and word
w = s >> 1. Digit j of s has radix DIGIT[j]; digit 0 is the radix-4 digit.
Pass p works on digit P-1-p, so the last pass works on digit 0.
"""

import functools
import math

from numerics import round_shift_even, saturate

MAX_POINTS = 3240
BANKS = 8
ROWS = 256
RADIX_CODE = {2: 0, 3: 1, 4: 2, 5: 3}
CODE_RADIX = {code: radix for radix, code in RADIX_CODE.items()}
RECIP_BITS = 32
LAST_PASS_LATENCY = 12
MAX_LATENCY = 14
LAST_PASS_PATTERN = (0, 1, 4, 5, 2, 3, 6, 7)
LAST_PASS_MASK = (0, 4, 1, 5)

# read order of the points of a butterfly, so that the bank parity alternates
READ_ORDER = {2: (0, 1), 3: (0, 1, 2), 4: (0, 1, 2, 3), 5: (0, 1, 4, 3, 2)}

# the first read follows the transform start by FIRST_READ cycles, while the
# pass control works out the digit weights and phase steps; the next transform
# can start DONE_CYCLES after the last write-back
FIRST_READ = 10
DONE_CYCLES = 3
UNLOAD_START_CYCLES = 3

# lane arithmetic: butterfly values in 2^-4 of an input step, three guard bits
# below the output step into the twiddle multiply, twiddles in Q14, and the
# multiply's rows cut five bits below the output step
BUTTERFLY_FRACTION = 4
GUARD_BITS = 3
OPERAND_BITS = 20
TWIDDLE_FRACTION = 14
PRODUCT_DROP = 12
ROUND_FRACTION = TWIDDLE_FRACTION + GUARD_BITS - PRODUCT_DROP
PHASE_BITS = 24

# butterfly constants in Q14: sqrt(5)/4, sin 36, sin 72 - sin 36, sin 72 + sin 36,
# sqrt(3)/2 and one
CONSTANT_FRACTION = 14
CONSTANT = {
    "k5": round(math.sqrt(5) / 4 * 2 ** 14),
    "p": round(math.sin(math.pi / 5) * 2 ** 14),
    "q": round((math.sin(2 * math.pi / 5) - math.sin(math.pi / 5)) * 2 ** 14),
    "r": round((math.sin(2 * math.pi / 5) + math.sin(math.pi / 5)) * 2 ** 14),
    "k3": round(math.sqrt(3) / 2 * 2 ** 14),
    "one": 1 << 14,
}

# twiddle generator: a table of 64 steps over an octant and a first-order turn
# by the residual, whose products are cut below 2^-18
TABLE_BITS = 6
RESIDUAL_BITS = 13 - TABLE_BITS
GENERATOR_DROP = 15
GENERATOR_GUARD = 4


def sizes():
    found = []
    for a in range(9):
        for b in range(6):
            for c in range(4):
                m = 12 * 2 ** a * 3 ** b * 5 ** c
                if m <= MAX_POINTS:
                    found.append(m)
    return sorted(found)


def factor(m):
    rest = m // 12
    exponents = []
    for prime in (2, 3, 5):
        count = 0
        while rest % prime == 0:
            rest //= prime
            count += 1
        exponents.append(count)
    if rest != 1 or m % 12:
        raise ValueError(f"{m} is not 12 x 2^a x 3^b x 5^c")
    return exponents


def pass_radices(m):
    """Radix of each pass in pass order, as software must program them."""
    a, b, c = factor(m)
    fours = (a + 2) // 2
    two = (a + 2) % 2
    low = [4, 4] if fours >= 2 else [4]
    return [2] * two + [4] * (fours - len(low)) + [5] * c + [3] * (b + 1) + low


def pass_shifts(radices, total_shift):
    """Spread the total shift over the passes in proportion to log2 of the
    radix, so that the signal keeps its level through the passes."""
    weights = [math.log2(r) for r in radices]
    whole = sum(weights)
    shifts = []
    done = 0
    running = 0.0
    for weight in weights:
        running += weight
        target = int(math.floor(total_shift * running / whole + 0.5))
        shifts.append(target - done)
        done = target
    for index, shift in enumerate(shifts):
        if shift > 3:
            raise ValueError(f"pass {index} would need a shift of {shift}")
    return shifts


def default_shift(m):
    return int(math.floor(0.5 * math.log2(m) + 0.5))


def reciprocal(m):
    return int(math.floor(2 ** RECIP_BITS / m + 0.5))


def registers(m, total_shift=None):
    """Register values for one size: IDFT_RADIX, IDFT_SHIFT, IDFT_AUX0/1."""
    if total_shift is None:
        total_shift = default_shift(m)
    radices = pass_radices(m)
    shifts = pass_shifts(radices, total_shift)
    radix_field = 0
    shift_field = 0
    for index, (radix, shift) in enumerate(zip(radices, shifts)):
        radix_field |= RADIX_CODE[radix] << (2 * index)
        shift_field |= shift << (2 * index)
    return {
        "cfg_m": m,
        "cfg_radix": radix_field,
        "cfg_passes": len(radices),
        "cfg_shift": shift_field,
        "cfg_aux": reciprocal(m),
        "IDFT_RADIX": radix_field | (len(radices) << 16),
        "IDFT_SHIFT": shift_field,
        "IDFT_AUX0": reciprocal(m),
        "IDFT_AUX1": 0,
        "total_shift": total_shift,
    }


class Layout:
    """Storage layout of one size, decoded from the configuration."""

    def __init__(self, cfg_m, cfg_radix, cfg_passes, cfg_shift, cfg_aux,
                 broken_bank=False, half_even=False, **_):
        self.passes = cfg_passes
        self.pass_radix = [CODE_RADIX[(cfg_radix >> (2 * p)) & 3]
                           for p in range(cfg_passes)]
        self.pass_shift = [(cfg_shift >> (2 * p)) & 3 for p in range(cfg_passes)]
        self.digit = self.pass_radix[::-1]
        self.m = math.prod(self.digit)
        if self.m != cfg_m or self.digit[0] != 4:
            raise ValueError("radix list does not match the size")
        self.recip = cfg_aux & 0xFFFFFFFF
        self.rotate = self.passes > 1 and self.digit[1] == 4
        self.broken_bank = broken_bank
        self.half_even = half_even
        count = self.passes
        self.weight = [1] * (count + 1)
        for j in range(count):
            self.weight[j + 1] = self.weight[j] * self.digit[j]
        self.uweight = [0] + [self.weight[j] // 4 for j in range(1, count)]
        self.upper = [self.m // self.weight[j + 1] for j in range(count)]
        self.points = self.m
        self.words = self.m // 2
        self.usize = self.m // 4
        self.rows = (self.usize + 3) // 4
        if self.rotate:
            self.coef = [0] + [1] * (count - 1)
        else:
            self.coef = [0] + [self.uweight[j] % 4 for j in range(1, count)]

    def udigits(self, u):
        values = [0] * self.passes
        for j in range(1, self.passes):
            values[j] = u % self.digit[j]
            u //= self.digit[j]
        return values

    def phi(self, u):
        if self.rotate and not self.broken_bank:
            return (u + sum(self.udigits(u)[2:])) % 4
        return u % 4

    def bank(self, word):
        return 4 * (word & 1) + self.phi(word >> 1)

    def row(self, word):
        return word >> 3

    def u_at(self, row, phi):
        """The u in a row whose bank offset is phi, or None."""
        if self.rotate and not self.broken_bank:
            low = (phi - sum(self.udigits(4 * row)[2:])) % 4
        else:
            low = phi
        u = 4 * row + low
        return u if u < self.usize else None

    def output_index(self, s):
        index = s % 4 * self.upper[0]
        u = s // 4
        for j in range(1, self.passes):
            index += u % self.digit[j] * self.upper[j]
            u //= self.digit[j]
        return index

    def pass_digit(self, p):
        return self.passes - 1 - p

    def pass_step(self, p):
        """Twiddle phase step in 2^-32 turn for a unit of K in pass p."""
        return self.upper[self.pass_digit(p)] * self.recip % 2 ** 32


def gray_walk(radices):
    """Reflected mixed-radix Gray order: every step moves one digit by one."""
    values = [0] * len(radices)
    direction = [1] * len(radices)
    yield list(values), None, 0
    total = math.prod(radices)
    for _ in range(total - 1):
        j = 0
        while True:
            moved = values[j] + direction[j]
            if 0 <= moved < radices[j]:
                values[j] = moved
                break
            direction[j] = -direction[j]
            j += 1
        yield list(values), j, direction[j]


class Group:
    """Words that one lane pair reads and writes back for one butterfly set."""

    __slots__ = ("kind", "pass_index", "pair", "reads", "writes", "lanes",
                 "values", "done")

    def __init__(self, kind, pass_index, pair):
        self.kind = kind
        self.pass_index = pass_index
        self.pair = pair
        self.reads = []
        self.writes = []
        self.lanes = []
        self.values = {}
        self.done = None


def upper_pass_items(layout, p, pairs, block=False):
    """Slots of an upper pass: each slot is a list of (pair, e, u_base).

    Two pairs take the two words of the same base in step. With block set,
    three pairs share blocks of two neighbouring bases and a radix-3 digit.
    """
    i = layout.pass_digit(p)
    walk_digits = [j for j in range(1, layout.passes) if j != i]
    walk_radices = [layout.digit[j] for j in walk_digits]
    split = None
    if pairs == 3 and block:
        for j in walk_digits:
            if layout.digit[j] == 3:
                split = j
                break
    if split is None:
        slots = []
        for values, _, _ in gray_walk(walk_radices):
            base = sum(v * layout.uweight[j] for v, j in zip(values, walk_digits))
            slots.append([(0, 0, base), (1, 1, base)])
        return slots, 2
    rest_digits = [j for j in walk_digits if j != split]
    rest_radices = [layout.digit[j] for j in rest_digits]
    rests = []
    for values, _, _ in gray_walk(rest_radices):
        rests.append(sum(v * layout.uweight[j] for v, j in zip(values, rest_digits)))
    stride = layout.uweight[split]
    coef = layout.coef[split]
    slots = []
    for first in range(0, len(rests) - 1, 2):
        near = rests[first]
        far = rests[first + 1]
        x = layout.phi(near)
        y = layout.phi(far)
        cross = ((y + coef - x) % 4) // 2
        item = lambda e, base, v: (e, base + v * stride)
        if cross == 0:
            spare, late = item(1, near, 0), item(1, near, 2)
            spare_far, late_far = item(1, far, 2), item(1, far, 0)
        else:
            spare, late = item(1, near, 2), item(1, near, 0)
            spare_far, late_far = item(1, far, 0), item(1, far, 2)
        slots.append([item(0, near, 0), item(0, near, 2), spare])
        slots.append([item(0, far, 0), item(0, far, 2), spare_far])
        slots.append([item(0, far, 1), item(1, far, 1), late])
        slots.append([item(0, near, 1), item(1, near, 1), late_far])
    if len(rests) % 2:
        near = rests[-1]
        slots.append([(0, near), (1, near), (0, near + 2 * stride)])
        slots.append([(0, near + stride), (1, near + stride)])
        slots.append([(1, near + 2 * stride)])
    numbered = [[(pair, e, base) for pair, (e, base) in enumerate(slot)]
                for slot in slots]
    return numbered, 3


def schedule(layout, lanes, block=False):
    """Cycle-level schedule of one transform, cycle 0 being its start.

    Returns the groups, the cycle of the last write-back and a list of
    per-pass records (first read, last read, latency, pairs used).
    """
    pairs = lanes // 2
    groups = []
    passes = []
    cycle = FIRST_READ
    for p in range(layout.passes):
        i = layout.pass_digit(p)
        radix = layout.digit[i]
        first = cycle
        if i > 0:
            latency = radix + 8
            order = READ_ORDER[radix]
            slots, used = upper_pass_items(layout, p, pairs, block)
            stride = layout.uweight[i]
            for k, slot in enumerate(slots):
                start = first + k * radix
                for pair, e, base in slot:
                    group = Group("upper", p, pair)
                    for position, s in enumerate(order):
                        word = e + 2 * (base + s * stride)
                        group.reads.append((start + position, word))
                        group.writes.append((start + position + latency, word))
                    low = base % layout.uweight[i]
                    group.lanes = [(2 * e, low), (2 * e + 1, low)]
                    groups.append(group)
            last = first + len(slots) * radix - 1
        else:
            latency = LAST_PASS_LATENCY
            used = pairs
            rows_per_pair = (layout.rows + pairs - 1) // pairs
            for pair in range(pairs):
                mask = LAST_PASS_MASK[pair]
                for k in range(rows_per_pair):
                    row = k * pairs + pair
                    if row >= layout.rows:
                        continue
                    start = first + 8 * k
                    for half in range(4):
                        taus = [t for t in range(8) if (t & 1) == (half & 1)
                                and (t >> 2) == (half >> 1)]
                        bank0 = LAST_PASS_PATTERN[taus[0]] ^ mask
                        u = layout.u_at(row, bank0 & 3)
                        if u is None:
                            continue
                        group = Group("last", p, pair)
                        for t in taus:
                            bank = LAST_PASS_PATTERN[t] ^ mask
                            word = (bank >> 2) + 2 * u
                            group.reads.append((start + t, word))
                            group.writes.append((start + t + latency, word))
                        group.lanes = [(half & 1, 0)]
                        groups.append(group)
            last = first + 8 * rows_per_pair - 1
        passes.append({"first": first, "last": last, "latency": latency,
                       "pairs": used, "radix": radix})
        cycle = last + latency + 1
    end = cycle - 1
    return groups, end, passes


def digit_steps(layout, p):
    """Phase step of each digit below the pass digit, in 2^-24 turn: the step of
    the pass times the digit's weight, kept to 32 bits and then cut to 24."""
    step = layout.pass_step(p)
    return {j: (layout.weight[j] * step % 2 ** 32) >> 8 for j in range(1, layout.pass_digit(p))}


def base_phases(layout, p):
    """Phase of each base of the Gray walk as the pass control accumulates it,
    one signed step per moved digit below the pass digit."""
    i = layout.pass_digit(p)
    walk_digits = [j for j in range(1, layout.passes) if j != i]
    walk_radices = [layout.digit[j] for j in walk_digits]
    steps = digit_steps(layout, p)
    theta = 0
    phases = []
    for _, moved, direction in gray_walk(walk_radices):
        if moved is not None and walk_digits[moved] < i:
            theta = (theta + direction * steps[walk_digits[moved]]) % 2 ** PHASE_BITS
        phases.append(theta)
    return phases


def twiddle_phase(layout, p, k_value, m):
    """16-bit twiddle phase of output m of the butterfly at position K: the
    digits of K above digit 0 weight the digit steps, and the lane of digit 0
    adds its own multiple of the pass step."""
    steps = digit_steps(layout, p)
    theta = 0
    rest = k_value // 4
    for j in range(1, layout.pass_digit(p)):
        theta += rest % layout.digit[j] * steps[j]
        rest //= layout.digit[j]
    lane = k_value % 4 * (layout.pass_step(p) >> 8)
    theta = (theta + lane) % 2 ** PHASE_BITS
    return ((m * theta + (1 << 7)) % 2 ** PHASE_BITS) >> 8


def booth_sum(x, value, digits, drop, flip=False):
    """x times value from the radix-4 Booth digits of value. Each row is floored
    below column drop before its sign is applied, as the rows are formed in
    hardware; with flip, every nonzero digit changes sign."""
    total = 0
    for i in range(digits):
        high = (value >> (2 * i + 1)) & 1
        middle = (value >> (2 * i)) & 1
        low = (value >> (2 * i - 1)) & 1 if i else 0
        one = middle ^ low
        two = (high & (1 - middle) & (1 - low)) | ((1 - high) & middle & low)
        negative = high & (1 - (middle & low))
        if flip and (one or two):
            negative ^= 1
        magnitude = x if one else (2 * x if two else 0)
        part = (magnitude << (2 * i)) >> drop
        total += -part if negative else part
    return total


def constant_product(x, name):
    return booth_sum(x, CONSTANT[name], 8, CONSTANT_FRACTION - BUTTERFLY_FRACTION)


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def cshift(x, bits):
    return (x[0] << bits, x[1] << bits)


def cturn(x):
    return (-x[1], x[0])


def cconstant(x, name):
    return (constant_product(x[0], name), constant_product(x[1], name))


def butterfly(radix, a):
    """Butterfly outputs y[m] in 2^-4 of an input step, as the lane forms them."""
    if radix == 2:
        return [cshift(cadd(a[0], a[1]), BUTTERFLY_FRACTION), cconstant(csub(a[0], a[1]), "one")]
    if radix == 4:
        sum_a, difference_a = cadd(a[0], a[2]), csub(a[0], a[2])
        sum_b, difference_b = cadd(a[1], a[3]), csub(a[1], a[3])
        plain = [cadd(sum_a, sum_b), cadd(difference_a, cturn(difference_b)),
                 csub(sum_a, sum_b), csub(difference_a, cturn(difference_b))]
        return [cshift(value, BUTTERFLY_FRACTION) for value in plain]
    if radix == 3:
        total, difference = cadd(a[1], a[2]), csub(a[1], a[2])
        centre = cshift(csub(cshift(a[0], 1), total), BUTTERFLY_FRACTION - 1)
        side = cturn(cconstant(difference, "k3"))
        return [cshift(cadd(a[0], total), BUTTERFLY_FRACTION), cadd(centre, side), csub(centre, side)]
    # radix 5, Winograd form: t1 = a1 + a4, t3 = a1 - a4, t2 = a3 + a2, t4 = a3 - a2
    t1, t3 = cadd(a[1], a[4]), csub(a[1], a[4])
    t2, t4 = cadd(a[3], a[2]), csub(a[3], a[2])
    centre = cshift(csub(csub(cshift(a[0], 2), t1), t2), BUTTERFLY_FRACTION - 2)
    k = cconstant(csub(t1, t2), "k5")
    p = cconstant(csub(t3, t4), "p")
    q = cconstant(t3, "q")
    r = cconstant(t4, "r")
    plus, minus = cadd(centre, k), csub(centre, k)
    first, second = cturn(cadd(p, q)), cturn(cadd(p, r))
    return [cshift(cadd(cadd(a[0], t1), t2), BUTTERFLY_FRACTION),
            cadd(plus, first), cadd(minus, second), csub(minus, second), csub(plus, first)]


def _table_entry(index):
    step = 2 * math.pi / 65536
    angle = step * ((index << RESIDUAL_BITS) + (1 << (RESIDUAL_BITS - 1)))
    scale = 1 - (step * (1 << (RESIDUAL_BITS - 1))) ** 2 / 6
    return (int(math.floor(65536 * math.cos(angle) * scale + 0.5)),
            int(math.floor(65536 * math.sin(angle) * scale + 0.5)))


TWIDDLE_TABLE = [_table_entry(index) for index in range(1 << TABLE_BITS)]
RESIDUAL_TABLE = [int(math.floor(4 * math.pi * (rho - (1 << (RESIDUAL_BITS - 1))) + 0.5))
                  for rho in range(1 << RESIDUAL_BITS)]


@functools.lru_cache(maxsize=None)
def generator(phase):
    """Quadrant, and cosine and sine in Q14 within the quadrant: a table at
    the centre of each of 64 steps of the first octant, turned by the residual
    angle to first order with 2^-18 of precision. The second octant reads the
    table mirrored, turns the other way and swaps cosine and sine. The axes
    are exact."""
    quadrant = phase >> 14
    angle = phase & 0x3FFF
    if angle == 0:
        return quadrant, 1 << TWIDDLE_FRACTION, 0
    mirror = angle >> 13
    index = (angle >> RESIDUAL_BITS) & ((1 << TABLE_BITS) - 1)
    if mirror:
        index ^= (1 << TABLE_BITS) - 1
    x, y = TWIDDLE_TABLE[index]
    residual = RESIDUAL_TABLE[angle & ((1 << RESIDUAL_BITS) - 1)]
    half = 1 << (GENERATOR_GUARD - 1)
    cosine = (4 * x + booth_sum(y, residual, 6, GENERATOR_DROP, flip=not mirror) + half) >> GENERATOR_GUARD
    sine = (4 * y + booth_sum(x, residual, 6, GENERATOR_DROP, flip=bool(mirror)) + half) >> GENERATOR_GUARD
    if mirror:
        cosine, sine = sine, cosine
    return quadrant, cosine, sine


@functools.lru_cache(maxsize=None)
def twiddle_operands(phase):
    """Operands of (a + b) c, a (s - c) and -b (c + s), each with its sign."""
    quadrant, cosine, sine = generator(phase)
    total, difference = cosine + sine, sine - cosine
    return [((cosine, False), (difference, False), (total, True)),
            ((sine, True), (total, False), (difference, False)),
            ((cosine, True), (difference, True), (total, False)),
            ((sine, False), (total, True), (difference, True))][quadrant]


def twiddle(phase):
    """The twiddle as cosine and sine in Q14."""
    quadrant, cosine, sine = generator(phase)
    return [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][quadrant]


def scale_output(value, shift):
    """Butterfly output floored to GUARD_BITS fraction bits of the output step
    and held to OPERAND_BITS."""
    value >>= BUTTERFLY_FRACTION - GUARD_BITS + shift
    limit = 1 << (OPERAND_BITS - 1)
    return max(-limit, min(limit - 1, value))


def twiddle_multiply(a, b, phase):
    """Sums of the three multipliers' rows, in 2^-4 of the output step, with
    half a step added for the rounding."""
    first, second, third = twiddle_operands(phase)
    shared = booth_sum(a + b, first[0], 8, PRODUCT_DROP, first[1])
    real = shared + booth_sum(b, third[0], 8, PRODUCT_DROP, third[1])
    imaginary = shared + booth_sum(a, second[0], 8, PRODUCT_DROP, second[1])
    half = 1 << (ROUND_FRACTION - 1)
    return real + half, imaginary + half


class Stats:
    def __init__(self):
        self.saturated = 0
        self.peak = []
        self.power = []


def round_output(value, half_even):
    """The lane's rounding of a sum that already holds half an output step:
    half up (revision A), or half to even (revisions B and C)."""
    if half_even:
        return round_shift_even(value - (1 << (ROUND_FRACTION - 1)), ROUND_FRACTION)
    return value >> ROUND_FRACTION


def lane_outputs(layout, p, radix, points, k_value, stats):
    """The lane's outputs for one butterfly, one rounding per output."""
    shift = layout.pass_shift[p]
    last = layout.pass_digit(p) == 0
    result = []
    for m, (yr, yi) in enumerate(butterfly(radix, points)):
        phase = 0 if last else twiddle_phase(layout, p, k_value, m)
        sums = twiddle_multiply(scale_output(yr, shift), scale_output(yi, shift), phase)
        out = []
        for value in sums:
            rounded = round_output(value, layout.half_even)
            clamped = saturate(rounded, 16)
            if clamped != rounded:
                stats.saturated += 1
            out.append(clamped)
        result.append(tuple(out))
    return result


def compute_group(layout, group, stats):
    p = group.pass_index
    i = layout.pass_digit(p)
    radix = layout.digit[i]
    words = [group.values[position] for position in range(len(group.reads))]
    if group.kind == "upper":
        order = READ_ORDER[radix]
        by_digit = [None] * radix
        for position, s in enumerate(order):
            by_digit[s] = words[position]
        out_words = [[None, None] for _ in range(radix)]
        for half, (s0, low) in enumerate(group.lanes):
            points = [by_digit[s][half] for s in range(radix)]
            k_value = s0 + 4 * low
            outputs = lane_outputs(layout, p, radix, points, k_value, stats)
            for m in range(radix):
                out_words[m][half] = outputs[m]
        return [tuple(out_words[s]) for s in order]
    first_e = group.reads[0][1] & 1
    points = [None] * 4
    for position in range(2):
        e = first_e ^ position
        points[2 * e] = words[position][0]
        points[2 * e + 1] = words[position][1]
    outputs = lane_outputs(layout, p, 4, points, 0, stats)
    result = []
    for position in range(2):
        e = first_e ^ position
        result.append((outputs[2 * e], outputs[2 * e + 1]))
    return result


def direct(layout, spectrum, stats=None):
    """The same transform pass by pass in storage order, without the bank
    schedule: points in storage order out."""
    stats = stats or Stats()
    data = [tuple(point) for point in spectrum]
    for p in range(layout.passes):
        i = layout.pass_digit(p)
        radix = layout.digit[i]
        weight = layout.weight[i]
        span = weight * radix
        for top in range(0, layout.points, span):
            for low in range(weight):
                first = top + low
                points = [data[first + s * weight] for s in range(radix)]
                outputs = lane_outputs(layout, p, radix, points, low, stats)
                for s in range(radix):
                    data[first + s * weight] = outputs[s]
    return data


class Memory:
    """One buffer of eight banks, a word being two 32-bit points."""

    def __init__(self):
        self.cells = {}

    def read(self, bank, row):
        return self.cells.get((bank, row), ((0, 0), (0, 0)))

    def write(self, bank, row, value):
        self.cells[(bank, row)] = value


def run(layout, lanes, spectrum, stats=None, block=False):
    """Load, transform in place through the cycle schedule, and unload.

    Returns (storage-order points, output indices, access log, schedule).
    """
    stats = stats or Stats()
    memory = Memory()
    for s in range(0, layout.points, 2):
        word = s >> 1
        memory.write(layout.bank(word), layout.row(word),
                     (tuple(spectrum[s]), tuple(spectrum[s + 1])))
    groups, end, passes = schedule(layout, lanes, block)
    events = []
    for group in groups:
        for position, (cycle, word) in enumerate(group.reads):
            events.append((cycle, 0, group, position, word))
        for position, (cycle, word) in enumerate(group.writes):
            events.append((cycle, 1, group, position, word))
    events.sort(key=lambda event: (event[0], event[1]))
    log = []
    current = -1
    for cycle, kind, group, position, word in events:
        if group.pass_index != current:
            current = group.pass_index
            values = [memory.read(b, r) for b in range(BANKS) for r in range(ROWS)
                      if (b, r) in memory.cells]
            flat = [pt for value in values for pt in value]
            stats.peak.append(max(math.hypot(*pt) for pt in flat))
            stats.power.append(sum(pt[0] ** 2 + pt[1] ** 2 for pt in flat) / len(flat))
        bank = layout.bank(word)
        row = layout.row(word)
        log.append((cycle, kind, bank, row, word, group.pass_index, group.pair))
        if kind == 0:
            group.values[position] = memory.read(bank, row)
        else:
            if group.done is None:
                group.done = compute_group(layout, group, stats)
            memory.write(bank, row, group.done[position])
    result = []
    index = []
    for s in range(layout.points):
        word = s >> 1
        result.append(memory.read(layout.bank(word), layout.row(word))[s & 1])
        index.append(layout.output_index(s))
    return result, index, log, {"groups": groups, "end": end, "passes": passes}


def transform_cycles(sched):
    """Cycles from one transform start to the next, symbols back to back."""
    return sched["end"] + DONE_CYCLES


def idle_cycles(layout):
    """The idle buffer's unload of M points, one word in two cycles, with the
    load of the next symbol behind it."""
    return layout.points + layout.passes + UNLOAD_START_CYCLES


def symbol_cycles(layout, sched):
    return max(transform_cycles(sched), idle_cycles(layout))


def pack(point):
    return (point[0] & 0xFFFF) | ((point[1] & 0xFFFF) << 16)


def unpack(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)
