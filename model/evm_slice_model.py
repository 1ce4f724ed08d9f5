import numpy as np

import idft
from numerics import ATAN_TABLE, CORDIC_STAGES, CORDIC_X0, SINCOS_MAX, angle, round_shift, wrap


# register map
ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
IRQ_STATUS = 0x0003
IRQ_ENABLE = 0x0004
ARM = 0x0005
CARRIER_RB = 0x0010
ALLOC = 0x0011
SYMBOLS = 0x0012
DATA_POS = 0x0013
GAP_RECIP = 0x0014
GAIN = 0x0015
IDFT_RADIX = 0x0016
IDFT_SHIFT = 0x0017
MOD = 0x0018
MODE = 0x0019
IDFT_AUX0 = 0x001E
IDFT_AUX1 = 0x001F
DMRS_ZC = (0x0020, 0x0024)
DMRS_RECIP = (0x0021, 0x0025)
DMRS_CS = (0x0022, 0x0026)
DMRS_TABLE = (0x0040, 0x0060)
TABLE_ENTRIES = 32

ID_VALUE = 0x4C455631
IRQ_SLOT_DONE = 1
IRQ_FORMAT_ERROR = 2
IRQ_SET_TAKEN = 4

WRITE_MASK = {
    CTRL: 0x1,
    IRQ_ENABLE: 0x7,
    CARRIER_RB: 0x1FF,
    ALLOC: 0x01FF01FF,
    SYMBOLS: 0x1FF,
    DATA_POS: 0x3FFF,
    GAP_RECIP: 0x1FFFF,
    GAIN: 0xFFFF,
    IDFT_RADIX: 0xFFFFF,
    IDFT_SHIFT: 0xFFFF,
    MOD: 0x3,
    IDFT_AUX0: 0xFFFFFFFF,
    IDFT_AUX1: 0xFFFFFFFF,
}
for _symbol in range(2):
    WRITE_MASK[DMRS_ZC[_symbol]] = 0x87FF07FF
    WRITE_MASK[DMRS_RECIP[_symbol]] = 0x7FFFFF
    WRITE_MASK[DMRS_CS[_symbol]] = 0xFFFF
    for _entry in range(TABLE_ENTRIES):
        WRITE_MASK[DMRS_TABLE[_symbol] + _entry] = 0xFFF
SLOT_REGISTERS = [address for address in WRITE_MASK if CARRIER_RB <= address <= DMRS_CS[1]]

# revision B rounds the IDFT lanes half to even, and revision C adds the pi/2-BPSK mode bit to B
REVISIONS = ("A", "B", "C")
MODE_MASK = 0x1


def write_mask(revision):
    if revision not in REVISIONS:
        raise ValueError("revision %r is not one of %s" % (revision, ", ".join(REVISIONS)))
    mask = dict(WRITE_MASK)
    if revision == "C":
        mask[MODE] = MODE_MASK
    return mask

# decision steps and levels per modulation
DECISION_STEP = (2896, 1295, 632, 314)
DECISION_LEVELS = (1, 2, 4, 8)
MODULATION_NAMES = ("QPSK", "16QAM", "64QAM", "256QAM")

# record types
RECORD_SYMBOL = 0
RECORD_SLOT = 1
RECORD_EMISSION = 2

MASK48 = (1 << 48) - 1
MASK42 = (1 << 42) - 1


class ModelError(Exception):
    pass


def _sincos_all_phases():
    phase = np.arange(1 << 16, dtype=np.int64)
    shifted = (phase + 0x2000) & 0xFFFF
    quadrant = shifted >> 14
    z = ((shifted & 0x3FFF) - 0x2000) << 4
    x = np.full(phase.shape, CORDIC_X0, dtype=np.int64)
    y = np.zeros(phase.shape, dtype=np.int64)
    for i in range(CORDIC_STAGES):
        ahead = z >= 0
        step_x = y >> i
        step_y = x >> i
        x = np.where(ahead, x - step_x, x + step_x)
        y = np.where(ahead, y + step_y, y - step_y)
        z = np.where(ahead, z - ATAN_TABLE[i], z + ATAN_TABLE[i])
    cos_value = np.clip((x + 2) >> 2, -SINCOS_MAX, SINCOS_MAX)
    sin_value = np.clip((y + 2) >> 2, -SINCOS_MAX, SINCOS_MAX)
    cos_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                        [cos_value, -sin_value, -cos_value], sin_value)
    sin_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                        [sin_value, cos_value, -sin_value], -cos_value)
    return cos_out, sin_out


SINCOS_COS, SINCOS_SIN = _sincos_all_phases()


def sincos_array(phase):
    index = np.asarray(phase, dtype=np.int64) & 0xFFFF
    return SINCOS_COS[index], SINCOS_SIN[index]


def round_shift_array(value, shift):
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    if np.any(shift <= 0):
        raise ModelError("round_shift_array takes positive shifts only")
    return (value + (np.int64(1) << (shift - 1))) >> shift


def round_shift_even_array(value, shift):
    """round_shift_even on arrays, for one positive shift."""
    if shift <= 0:
        raise ModelError("round_shift_even_array takes positive shifts only")
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def saturate_array(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def cmul_round_array(ai, aq, bi, bq, shift):
    real = ai * bi - aq * bq
    imag = ai * bq + aq * bi
    return round_shift_array(real, shift), round_shift_array(imag, shift)


class SlotContext:
    """Slot registers as copied at the slot's first beat."""

    def __init__(self, registers):
        self.carrier_rb = registers[CARRIER_RB]
        self.rb_start = registers[ALLOC] & 0x1FF
        self.rb_num = (registers[ALLOC] >> 16) & 0x1FF
        self.l1 = registers[SYMBOLS] & 0xF
        self.l2 = (registers[SYMBOLS] >> 4) & 0xF
        self.comb = (registers[SYMBOLS] >> 8) & 1
        self.data_pos = registers[DATA_POS]
        self.gap_recip = registers[GAP_RECIP]
        self.gain = registers[GAIN]
        self.idft_radix = registers[IDFT_RADIX]
        self.idft_shift = registers[IDFT_SHIFT]
        self.idft_aux = (registers[IDFT_AUX0], registers[IDFT_AUX1])
        self.modulation = registers[MOD]
        self.pi2_bpsk = bool(registers.get(MODE, 0) & MODE_MASK)
        self.dmrs = []
        for symbol in range(2):
            zc = registers[DMRS_ZC[symbol]]
            self.dmrs.append({
                "q": zc & 0x7FF,
                "nzc": (zc >> 16) & 0x7FF,
                "table_mode": (zc >> 31) & 1,
                "recip": registers[DMRS_RECIP[symbol]],
                "cs": registers[DMRS_CS[symbol]],
            })
        self.positions = [l for l in range(14) if (self.data_pos >> l) & 1]
        self.size = 12 * self.rb_num
        self.first_subcarrier = 12 * self.rb_start
        self.carrier_subcarriers = 12 * self.carrier_rb
        self.beats_per_symbol = 3 * self.carrier_rb
        self.symbol_count = 2 + len(self.positions)

    def check(self):
        if not 1 <= self.carrier_rb <= 275:
            raise ModelError("CARRIER_RB %d outside 1 to 275" % self.carrier_rb)
        if self.rb_num == 0 or self.rb_start + self.rb_num > self.carrier_rb:
            raise ModelError("allocation %d + %d outside the carrier of %d RBs"
                             % (self.rb_start, self.rb_num, self.carrier_rb))


def dmrs_phases(fields, half_size, table):
    """Phase psi(n) of the local DMRS sequence, in 2^-16 turn."""
    n = np.arange(half_size, dtype=np.int64)
    if fields["table_mode"]:
        if half_size > TABLE_ENTRIES:
            raise ModelError("table mode with %d elements" % half_size)
        return (np.asarray(table[:half_size], dtype=np.int64) << 4) & 0xFFFF
    if fields["nzc"] == 0:
        raise ModelError("NZC is zero in sequence mode")

    # two modulo accumulators give t(n) = Q n (n + 1) / 2 mod NZC
    t = (fields["q"] * (n * (n + 1) // 2)) % fields["nzc"]
    return (n * fields["cs"] - round_shift_array(t * fields["recip"], 11)) & 0xFFFF


def despread(symbol, context, fields, table):
    """Despread values Z(n) of one DMRS symbol, as (re, im) int arrays."""
    half = context.size // 2
    carrier_index = context.first_subcarrier + 2 * np.arange(half) + context.comb
    yi = symbol[0][carrier_index]
    yq = symbol[1][carrier_index]
    ri, rq = sincos_array(dmrs_phases(fields, half, table))
    zi, zq = cmul_round_array(yi, yq, ri, -rq, 15)
    return saturate_array(zi), saturate_array(zq)


def correlate(z1, z2):
    real = int(np.sum(z2[0] * z1[0] + z2[1] * z1[1]))
    imag = int(np.sum(z2[1] * z1[0] - z2[0] * z1[1]))
    limit = 1 << 43
    if not (-limit <= real < limit and -limit <= imag < limit):
        raise ModelError("correlation outside 44 bits")
    return real, imag


def interpolate_comb(h_comb_i, h_comb_q, size, comb):
    """Full-allocation H from the comb values; an end subcarrier copies its one neighbour."""
    hi = np.zeros(size, dtype=np.int64)
    hq = np.zeros(size, dtype=np.int64)
    hi[comb::2] = h_comb_i
    hq[comb::2] = h_comb_q
    empty = np.arange(1 - comb, size, 2)
    below = np.where(empty - 1 >= 0, empty - 1, empty + 1)
    above = np.where(empty + 1 < size, empty + 1, empty - 1)
    hi[empty] = round_shift_array(hi[below] + hi[above], 1)
    hq[empty] = round_shift_array(hq[below] + hq[above], 1)
    return hi, hq


def channel_estimate(z1, z2, phi, context):
    rot_i, rot_q = sincos_array(-phi)
    z2r_i, z2r_q = cmul_round_array(z2[0], z2[1], rot_i, rot_q, 15)
    h_comb_i = saturate_array(round_shift_array(z1[0] + z2r_i, 1))
    h_comb_q = saturate_array(round_shift_array(z1[1] + z2r_q, 1))
    return interpolate_comb(h_comb_i, h_comb_q, context.size, context.comb)


def weights(hi, hq, gain):
    power = hi * hi + hq * hq
    zero = power == 0
    safe = np.where(zero, 1, power)
    _, exponent = np.frexp(safe.astype(np.float64))
    e = exponent.astype(np.int64) - 16
    mantissa = np.where(e >= 0, safe >> np.maximum(e, 0), safe << np.maximum(-e, 0))
    reciprocal = (np.int64(1) << 31) // mantissa
    product = gain * reciprocal
    wi = saturate_array(round_shift_array(product * hi, 21 + e))
    wq = saturate_array(round_shift_array(-product * hq, 21 + e))
    wi[zero] = 0
    wq[zero] = 0
    return wi, wq


def common_phase(phi, position, context):
    return round_shift(phi * (position - context.l1) * context.gap_recip, 16) & 0xFFFF


def equalize(symbol, theta, wi, wq, context):
    index = context.first_subcarrier + np.arange(context.size)
    rot_i, rot_q = sincos_array(-theta)
    yr_i, yr_q = cmul_round_array(symbol[0][index], symbol[1][index], rot_i, rot_q, 15)
    xi, xq = cmul_round_array(yr_i, yr_q, wi, wq, 12)
    out_i = saturate_array(xi)
    out_q = saturate_array(xq)
    return out_i, out_q, int(np.sum(out_i != xi) + np.sum(out_q != xq))


class Transform:
    """The IDFT of one configuration, pass by pass on whole arrays.

    Each pass combines the points whose storage positions differ only in the
    pass digit, and forms the butterfly, the twiddle multiply and the single
    rounding per output with the lane arithmetic of the IDFT model. The order
    of the butterflies within a pass does not change any value, so the bank
    schedule is left out.
    """

    def __init__(self, size, radix_register, shift_register, aux, half_even=False):
        try:
            self.layout = idft.Layout(cfg_m=size, cfg_radix=radix_register & 0xFFFF,
                                      cfg_passes=(radix_register >> 16) & 0xF,
                                      cfg_shift=shift_register, cfg_aux=aux[0], half_even=half_even)
        except (ValueError, KeyError) as error:
            raise ModelError("IDFT registers do not fit M = %d: %s" % (size, error))
        layout = self.layout
        self.size = size
        self.half_even = half_even
        self.passes = []
        for p in range(layout.passes):
            digit = layout.pass_digit(p)
            radix = layout.digit[digit]
            low = np.arange(layout.weight[digit], dtype=np.int64)
            phase = np.zeros((radix, low.size), dtype=np.int64)
            if digit > 0:
                steps = idft.digit_steps(layout, p)
                theta = np.zeros(low.size, dtype=np.int64)
                rest = low // 4
                for j in range(1, digit):
                    theta += rest % layout.digit[j] * steps[j]
                    rest //= layout.digit[j]
                theta = (theta + low % 4 * (layout.pass_step(p) >> 8)) % (1 << idft.PHASE_BITS)
                for m in range(radix):
                    phase[m] = ((m * theta + (1 << 7)) % (1 << idft.PHASE_BITS)) >> 8
            operands = twiddle_operand_table()[:, :, phase]
            self.passes.append((radix, layout.weight[digit], layout.pass_shift[p], operands))
        self.output_index = np.array([layout.output_index(s) for s in range(size)], dtype=np.int64)

    def __call__(self, xi, xq):
        """Points in frequency order in, points in output index order out, and the saturation count."""
        ai = np.asarray(xi, dtype=np.int64).copy()
        aq = np.asarray(xq, dtype=np.int64).copy()
        saturated = 0
        half = 1 << (idft.ROUND_FRACTION - 1)
        for radix, weight, shift, operands in self.passes:
            shape = (self.size // (weight * radix), radix, weight)
            points = [(ai.reshape(shape)[:, d, :], aq.reshape(shape)[:, d, :]) for d in range(radix)]
            out_i = np.empty(shape, dtype=np.int64)
            out_q = np.empty(shape, dtype=np.int64)
            for m, (yi, yq) in enumerate(idft.butterfly(radix, points)):
                a = scale_array(yi, shift)
                b = scale_array(yq, shift)
                first, second, third = [(operands[k, 0, m], operands[k, 1, m]) for k in range(3)]
                shared = booth_sum_array(a + b, *first)
                sum_i = shared + booth_sum_array(b, *third)
                sum_q = shared + booth_sum_array(a, *second)
                if self.half_even:
                    rounded_i = round_shift_even_array(sum_i, idft.ROUND_FRACTION)
                    rounded_q = round_shift_even_array(sum_q, idft.ROUND_FRACTION)
                else:
                    rounded_i = (sum_i + half) >> idft.ROUND_FRACTION
                    rounded_q = (sum_q + half) >> idft.ROUND_FRACTION
                out_i[:, m, :] = saturate_array(rounded_i)
                out_q[:, m, :] = saturate_array(rounded_q)
                saturated += int(np.sum(out_i[:, m, :] != rounded_i) + np.sum(out_q[:, m, :] != rounded_q))
            ai = out_i.reshape(-1)
            aq = out_q.reshape(-1)
        result_i = np.empty(self.size, dtype=np.int64)
        result_q = np.empty(self.size, dtype=np.int64)
        result_i[self.output_index] = ai
        result_q[self.output_index] = aq
        return result_i, result_q, saturated


_operand_table = []


def twiddle_operand_table():
    """Multiplier operands and signs of every twiddle phase, as [operand, value or sign, phase]."""
    if not _operand_table:
        table = np.zeros((3, 2, 1 << 16), dtype=np.int64)
        for phase in range(1 << 16):
            for k, (value, flip) in enumerate(idft.twiddle_operands(phase)):
                table[k, 0, phase] = value
                table[k, 1, phase] = int(flip)
        _operand_table.append(table)
    return _operand_table[0]


def scale_array(value, shift):
    limit = 1 << (idft.OPERAND_BITS - 1)
    return np.clip(value >> (idft.BUTTERFLY_FRACTION - idft.GUARD_BITS + shift), -limit, limit - 1)


def booth_sum_array(x, value, flip):
    """idft.booth_sum of the twiddle multiply on arrays, with the multiplier
    operand and its sign per element."""
    total = np.zeros(np.broadcast(x, value).shape, dtype=np.int64)
    for i in range(8):
        high = (value >> (2 * i + 1)) & 1
        middle = (value >> (2 * i)) & 1
        low = (value >> (2 * i - 1)) & 1 if i else np.zeros_like(value)
        one = middle ^ low
        two = (high & (1 - middle) & (1 - low)) | ((1 - high) & middle & low)
        negative = (high & (1 - (middle & low))) ^ (flip & (one | two))
        magnitude = np.where(one == 1, x, np.where(two == 1, 2 * x, 0))
        part = (magnitude << (2 * i)) >> idft.PRODUCT_DROP
        total += np.where(negative == 1, -part, part)
    return total


_transforms = {}


def idft_transform(xi, xq, context, half_even=False):
    key = (context.size, context.idft_radix, context.idft_shift, context.idft_aux, half_even)
    if key not in _transforms:
        _transforms[key] = Transform(*key)
    return _transforms[key](xi, xq)


def decide(value, modulation):
    step = DECISION_STEP[modulation]
    level = np.minimum(np.abs(value) // (2 * step), DECISION_LEVELS[modulation] - 1)
    reference = (2 * level + 1) * step
    return np.where(value < 0, -reference, reference)


# revision C, for slots whose mode bit is set
def decide_pi2_bpsk(xi, xq, index):
    step = DECISION_STEP[0]
    odd = (np.asarray(index) & 1) == 1
    upper = np.where(odd, xq - xi >= 0, xi + xq >= 0)
    ref_q = np.where(upper, step, -step)
    ref_i = np.where(odd, -ref_q, ref_q)
    return ref_i, ref_q


def evm_sums(xi, xq, modulation, pi2_bpsk=False):
    """Error and reference sums, peak error power and its output index, the points in output index order."""
    if pi2_bpsk:
        ref_i, ref_q = decide_pi2_bpsk(xi, xq, np.arange(len(xi)))
    else:
        ref_i = decide(xi, modulation)
        ref_q = decide(xq, modulation)
    error = (xi - ref_i) ** 2 + (xq - ref_q) ** 2
    reference = ref_i ** 2 + ref_q ** 2
    peak_index = int(np.argmax(error))
    return int(np.sum(error)), int(np.sum(reference)), int(error[peak_index]), peak_index


def emission_sums(symbols, carrier_rb):
    total = np.zeros(carrier_rb, dtype=np.int64)
    for symbol_i, symbol_q in symbols:
        power = symbol_i * symbol_i + symbol_q * symbol_q
        total += power.reshape(carrier_rb, 12).sum(axis=1)
    return [int(value) for value in total]


class SliceModel:
    """The slice seen at its ports: register writes and capture beats in, result beats out."""

    def __init__(self, revision="A"):
        self.revision = revision
        self.write_mask = write_mask(revision)
        self.half_even = revision != "A"
        self.reset()

    def reset(self):
        self.registers = {address: 0 for address in self.write_mask}
        self.irq_status = 0
        self.armed = False
        self.slots_completed = 0
        self.slot_number = 0
        self.format_errors = 0
        self.results = []
        self.trace = []
        self._slot = None

    # register port
    def write(self, address, data):
        if address == IRQ_STATUS:
            self.irq_status &= ~data & 0x7
        elif address == ARM:
            self.armed = self.armed or bool(data & 1)
        elif address in self.write_mask:
            self.registers[address] = data & self.write_mask[address]

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return (self.slots_completed & 0xFFFF) << 16
        if address == IRQ_STATUS:
            return self.irq_status
        if address == ARM:
            return int(self.armed)
        return self.registers.get(address, 0)

    def irq(self):
        return bool(self.irq_status & self.registers[IRQ_ENABLE])

    # capture stream
    def beat(self, tuser, tlast, tdata):
        if self._slot is None:
            if not tuser:
                self._format_error()
                return
            self._start_slot()
        elif tuser:
            self._format_error()

        slot = self._slot
        position = slot["beat"] % slot["context"].beats_per_symbol
        if bool(tlast) != (position == slot["context"].beats_per_symbol - 1):
            self._format_error()
        slot["beats"].append(tdata)
        slot["beat"] += 1
        if slot["beat"] == slot["context"].symbol_count * slot["context"].beats_per_symbol:
            self._finish_slot()

    def _format_error(self):
        self.format_errors += 1
        self.irq_status |= IRQ_FORMAT_ERROR

    def _start_slot(self):
        if not self.registers[CTRL] & 1:
            raise ModelError("a slot is offered while ENABLE is 0, so its first beat is never accepted")
        if not self.armed:
            raise ModelError("a slot is offered while its set is not armed, so its first beat waits")
        self.armed = False
        self.irq_status |= IRQ_SET_TAKEN
        context = SlotContext(self.registers)
        context.check()
        tables = [[self.registers[DMRS_TABLE[symbol] + n] for n in range(TABLE_ENTRIES)]
                  for symbol in range(2)]
        self._slot = {"context": context, "tables": tables, "beats": [], "beat": 0,
                      "number": self.slot_number}
        self.slot_number = (self.slot_number + 1) & 0xFFFF

    def _finish_slot(self):
        slot = self._slot
        self._slot = None
        records, trace = process_slot(slot["context"], slot["tables"], slot["beats"], slot["number"],
                                      half_even=self.half_even)
        self.results.extend(records)
        self.trace.append(trace)
        self.slots_completed += 1
        self.irq_status |= IRQ_SLOT_DONE

    def run(self, writes, beats):
        """Stream the beats, with the writes of slot s made just after slot s - 1 starts and ARM last."""
        pending = sorted(writes, key=lambda write: write[0])
        started = 0

        def apply(slot_index):
            while pending and pending[0][0] <= slot_index:
                _, address, data = pending.pop(0)
                self.write(address, data)

        apply(0)
        for tuser, tlast, tdata in beats:
            starts = self._slot is None and tuser
            if starts:
                self.write(ARM, 1)
            self.beat(tuser, tlast, tdata)
            if starts:
                started += 1
                apply(started)
        if pending:
            raise ModelError("%d register writes are left for slots that never started" % len(pending))
        if self._slot is not None:
            raise ModelError("the capture ends inside a slot")
        return self.results


def unpack_beats(beats, context):
    """Capture beats of one slot as (I, Q) int arrays per symbol."""
    words = np.array([[(tdata >> (32 * i)) & 0xFFFFFFFF for i in range(4)] for tdata in beats],
                     dtype=np.int64).reshape(context.symbol_count, context.carrier_subcarriers)
    i_part = words & 0xFFFF
    q_part = (words >> 16) & 0xFFFF
    i_part = np.where(i_part >= 0x8000, i_part - 0x10000, i_part)
    q_part = np.where(q_part >= 0x8000, q_part - 0x10000, q_part)
    return [(i_part[s], q_part[s]) for s in range(context.symbol_count)]


def process_slot(context, tables, beats, number, half_even=False):
    symbols = unpack_beats(beats, context)

    # emission sums
    emission = emission_sums(symbols, context.carrier_rb)

    # despreading and frequency error
    z1 = despread(symbols[0], context, context.dmrs[0], tables[0])
    z2 = despread(symbols[1], context, context.dmrs[1], tables[1])
    correlation = correlate(z1, z2)
    phi = angle(correlation)

    # channel estimate and weights
    hi, hq = channel_estimate(z1, z2, phi, context)
    wi, wq = weights(hi, hq, context.gain)

    # data symbols
    records = []
    slot_error = 0
    slot_reference = 0
    trace = {"number": number, "phi": phi, "correlation": correlation, "symbols": []}
    for data_symbol, position in enumerate(context.positions):
        theta = common_phase(phi, position, context)
        xi, xq, equalizer_saturated = equalize(symbols[2 + data_symbol], theta, wi, wq, context)
        out_i, out_q, saturated = idft_transform(xi, xq, context, half_even)
        error, reference, peak, peak_index = evm_sums(out_i, out_q, context.modulation, context.pi2_bpsk)
        slot_error += error
        slot_reference += reference
        trace["symbols"].append({"position": position, "theta": theta, "error": error,
                                 "reference": reference, "idft_saturated": saturated,
                                 "equalizer_saturated": equalizer_saturated})
        records.append((RECORD_SYMBOL, 0, error | reference << 48 | data_symbol << 96
                        | position << 100 | number << 104))
        records.append((RECORD_SYMBOL, 1, peak | peak_index << 32 | context.size << 44
                        | context.modulation << 56))

    # slot record and emission table
    if slot_error > MASK48 or slot_reference > MASK48:
        raise ModelError("slot sums outside 48 bits")
    records.append((RECORD_SLOT, 0, slot_error | slot_reference << 48 | number << 96
                    | len(context.positions) << 112))
    records.append((RECORD_SLOT, 1, (phi & 0xFFFF) | context.carrier_rb << 16
                    | context.rb_start << 32 | context.rb_num << 48))
    words = (context.carrier_rb + 2) // 3
    padded = emission + [0] * (3 * words - len(emission))
    for w in range(words):
        if max(padded[3 * w:3 * w + 3]) > MASK42:
            raise ModelError("emission sum outside 42 bits")
        records.append((RECORD_EMISSION, int(w == words - 1),
                        padded[3 * w] | padded[3 * w + 1] << 42 | padded[3 * w + 2] << 84))
    return records, trace


def decode_results(beats):
    """Split a result stream into slots of decoded records."""
    slots = []
    current = {"symbols": []}
    position = 0
    while position < len(beats):
        tuser, tlast, data = beats[position]
        if tuser in (RECORD_SYMBOL, RECORD_SLOT):
            if position + 1 >= len(beats) or tlast or beats[position + 1][0] != tuser \
                    or not beats[position + 1][1]:
                raise ModelError("record at beat %d is not two beats" % position)
            second = beats[position + 1][2]
            position += 2
        if tuser == RECORD_SYMBOL:
            current["symbols"].append({
                "error": data & MASK48,
                "reference": (data >> 48) & MASK48,
                "data_symbol": (data >> 96) & 0xF,
                "position": (data >> 100) & 0xF,
                "slot": (data >> 104) & 0xFFFF,
                "peak": second & 0xFFFFFFFF,
                "peak_index": (second >> 32) & 0xFFF,
                "size": (second >> 44) & 0xFFF,
                "modulation": (second >> 56) & 0x3,
            })
        elif tuser == RECORD_SLOT:
            current.update({
                "error": data & MASK48,
                "reference": (data >> 48) & MASK48,
                "slot": (data >> 96) & 0xFFFF,
                "data_symbols": (data >> 112) & 0xF,
                "phi": wrap(second & 0xFFFF, 16),
                "carrier_rb": (second >> 16) & 0x1FF,
                "rb_start": (second >> 32) & 0x1FF,
                "rb_num": (second >> 48) & 0x1FF,
            })
            words = (current["carrier_rb"] + 2) // 3
            sums = []
            for w in range(words):
                if position + w >= len(beats):
                    raise ModelError("the result stream ends inside an emission table")
                tuser, tlast, data = beats[position + w]
                if tuser != RECORD_EMISSION or bool(tlast) != (w == words - 1):
                    raise ModelError("emission table at beat %d is malformed" % (position + w))
                sums.extend([data & MASK42, (data >> 42) & MASK42, (data >> 84) & MASK42])
            current["emission"] = sums[:current["carrier_rb"]]
            current["emission_padding"] = sums[current["carrier_rb"]:]
            position += words
            slots.append(current)
            current = {"symbols": []}
        else:
            raise ModelError("record type %d at beat %d" % (tuser, position))
    if current["symbols"]:
        raise ModelError("the result stream ends inside a slot")
    return slots


def evm_percent(error, reference):
    if reference == 0:
        return float("nan")
    return 100.0 * (error / reference) ** 0.5
