#!/usr/bin/env python3
"""Vectors and expected results for the back-end unit benches (regs, rp_if, evm, res_if).

Register values follow the register table of the interface specification, and
EVM results the decision rule of the datapath specification. Every file is
written into the folder given on the command line.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from numerics import saturate  # noqa: E402

SEED = 20260219

# register map: address -> (write mask, read-only value or None)
ID_VALUE = 0x4C455631
CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, ARM, MODE = 0x0001, 0x0002, 0x0003, 0x0004, 0x0005, 0x0019
TABLE = 0x0040
WRITE_MASK = {
    CTRL: 0x1,
    IRQ_ENABLE: 0x7,
    0x0010: 0x1FF,
    0x0011: 0x01FF01FF,
    0x0012: 0x1FF,
    0x0013: 0x3FFF,
    0x0014: 0x1FFFF,
    0x0015: 0xFFFF,
    0x0016: 0xFFFFF,
    0x0017: 0xFFFF,
    0x0018: 0x3,
    0x001E: 0xFFFFFFFF,
    0x001F: 0xFFFFFFFF,
    0x0020: 0x87FF07FF,
    0x0021: 0x7FFFFF,
    0x0022: 0xFFFF,
    0x0024: 0x87FF07FF,
    0x0025: 0x7FFFFF,
    0x0026: 0xFFFF,
}
for _entry in range(64):
    WRITE_MASK[TABLE + _entry] = 0xFFF
GAIN = 0x0015

# event bits of the bench: slot done, format error, slot start
SLOT_START = 4


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        """A core reset; the slot copy of the phase tables is not reset."""
        self.value = {address: 0 for address in WRITE_MASK}
        self.irq_status = 0
        self.armed = 0
        self.slots = 0
        self.busy = 0
        if not hasattr(self, "slot_table"):
            self.slot_table = [None] * 64

    def write(self, address, data, events=0):
        """A write, with the events of the same cycle. A slot start copies the tables as they were
        before the write, and a write of 1 to ARM in its cycle is lost."""
        clear = data & 0x7 if address == IRQ_STATUS else 0
        start = events & SLOT_START
        self.event(events, clear)
        if address in WRITE_MASK:
            self.value[address] = data & WRITE_MASK[address]
        if address == ARM and data & 1 and not start:
            self.armed = 1

    def event(self, events, clear=0):
        self.irq_status = (self.irq_status & ~clear) | (events & 0x7)
        if events & 1:
            self.slots = (self.slots + 1) & 0xFFFF
        if events & SLOT_START:
            self.slot_table = [self.value[TABLE + entry] for entry in range(64)]
            self.armed = 0

    def table(self, select, index):
        return self.slot_table[32 * select + index]

    def read(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == STATUS:
            return self.slots << 16 | self.busy
        if address == IRQ_STATUS:
            return self.irq_status
        if address == ARM:
            return self.armed
        return self.value.get(address, 0)

    def irq(self):
        return int(bool(self.irq_status & self.value[IRQ_ENABLE]))

    def flat(self):
        """The register outputs in the bench's concatenation order, most significant first."""
        v = self.value
        fields = [
            (v[CTRL] & self.armed, 1),
            (v[0x0010], 9),
            (v[0x0011] & 0x1FF, 9),
            (v[0x0011] >> 16, 9),
            (v[0x0012] & 0xF, 4),
            ((v[0x0012] >> 4) & 0xF, 4),
            (v[0x0012] >> 8, 1),
            (v[0x0013], 14),
            (v[0x0014], 17),
            (v[0x0015], 16),
            (v[0x0016] & 0xFFFF, 16),
            (v[0x0016] >> 16, 4),
            (v[0x0017], 16),
            (v[0x0018], 2),
            (v[0x001F] << 32 | v[0x001E], 64),
            (v[0x0024] & 0x7FF, 11),
            (v[0x0020] & 0x7FF, 11),
            ((v[0x0024] >> 16) & 0x7FF, 11),
            ((v[0x0020] >> 16) & 0x7FF, 11),
            (v[0x0024] >> 31, 1),
            (v[0x0020] >> 31, 1),
            (v[0x0025], 23),
            (v[0x0021], 23),
            (v[0x0026], 16),
            (v[0x0022], 16),
            (self.irq(), 1),
        ]
        word = 0
        for value, width in fields:
            assert 0 <= value < (1 << width)
            word = word << width | value
        return word


# regs bench operations: op addr data aux expected
OP_WRITE, OP_READ, OP_FLAT, OP_TABLE, OP_RESET, OP_EVENT, OP_STATUS, OP_HELD = range(8)


def regs_vectors(rng):
    model = Registers()
    ops = []

    def write(address, data, events=0):
        model.write(address, data, events)
        ops.append((OP_WRITE, address, data, events, 0))

    def read(address):
        ops.append((OP_READ, address, 0, 0, model.read(address)))

    def flat():
        ops.append((OP_FLAT, 0, 0, 0, model.flat()))

    def table(select, index):
        assert model.table(select, index) is not None
        ops.append((OP_TABLE, select, index, 0, model.table(select, index)))

    def event(events):
        model.event(events)
        ops.append((OP_EVENT, 0, 0, events, 0))

    # slot starts and arm writes between the random operations, from their own generator so that
    # the vectors of the other benches stay as they were
    extra = random.Random(SEED + 1)

    mapped = sorted(WRITE_MASK) + [0x0000, STATUS, IRQ_STATUS, MODE]

    # reset state
    for address in mapped:
        read(address)
    flat()

    # every writable register with random data, then all ones, read back
    for fill in ("random", "ones"):
        for address in sorted(WRITE_MASK):
            write(address, rng.getrandbits(32) if fill == "random" else 0xFFFFFFFF)
        for address in mapped:
            read(address)
        flat()
        event(SLOT_START)
        for select in range(2):
            for index in range(32):
                table(select, index)

    # read-only and unmapped addresses ignore writes
    for address in [0x0000, STATUS, MODE, 0x0006, 0x000F, 0x001A, 0x001D, 0x0023, 0x0027, 0x003F,
                    0x0080, 0x0100, 0x0410, 0x8011, 0xFFFF, 0xC040]:
        write(address, rng.getrandbits(32))
        read(address)
    flat()

    # the read data holds across writes
    read(0x001E)
    write(0x0015, 0x1234)
    ops.append((OP_HELD, 0, 0, 0, model.read(0x001E)))

    # interrupts: events, enable, write-one-to-clear, and set-wins
    write(IRQ_ENABLE, 0x3)
    write(IRQ_STATUS, 0x7)
    read(IRQ_STATUS)
    flat()
    model.event(1)
    ops.append((OP_EVENT, 0, 0, 1, 0))
    read(IRQ_STATUS)
    flat()
    model.event(2)
    ops.append((OP_EVENT, 0, 0, 2, 0))
    read(IRQ_STATUS)
    write(IRQ_STATUS, 0x1)
    read(IRQ_STATUS)
    flat()
    write(IRQ_STATUS, 0x2, events=2)
    read(IRQ_STATUS)
    write(IRQ_STATUS, 0x3, events=1)
    read(IRQ_STATUS)
    flat()
    write(IRQ_STATUS, 0x3)
    read(IRQ_STATUS)
    flat()
    write(IRQ_ENABLE, 0x0)
    model.event(3)
    ops.append((OP_EVENT, 0, 0, 3, 0))
    flat()
    write(IRQ_ENABLE, 0x2)
    flat()

    # slots completed and busy bits
    for count in range(37):
        model.event(1)
        ops.append((OP_EVENT, 0, 0, 1, 0))
    read(STATUS)
    for busy in range(8):
        model.busy = busy
        ops.append((OP_STATUS, 0, busy, 0, 0))
        read(STATUS)

    arm_vectors(model, ops, write, read, flat, table, event, extra)

    # random traffic
    for _ in range(600):
        choice = rng.random()
        address = rng.choice(mapped + [rng.getrandbits(16)])
        if choice < 0.45:
            events = rng.getrandbits(2) if rng.random() < 0.2 else 0
            if extra.random() < 0.1:
                events |= SLOT_START
            write(address, rng.getrandbits(32), events)
        elif choice < 0.9:
            read(address)
        elif choice < 0.95:
            table(rng.getrandbits(1), rng.getrandbits(5))
        else:
            event(rng.getrandbits(2))
        step = extra.random()
        if step < 0.05:
            write(ARM, extra.getrandbits(32), SLOT_START if extra.random() < 0.3 else 0)
        elif step < 0.1:
            event(SLOT_START)
        elif step < 0.15:
            read(ARM)
        elif step < 0.2:
            write(IRQ_STATUS, extra.getrandbits(32), extra.getrandbits(3))
    flat()

    # reset clears everything but ID, and the first access after it is served
    model.reset()
    model.busy = 7
    ops.append((OP_RESET, 0, 0, 0, 0))
    write(0x0015, 0xBEEF)
    for address in mapped + [ARM]:
        read(address)
    flat()
    event(SLOT_START)
    for select in range(2):
        for index in range(32):
            table(select, index)
    return ops


def arm_vectors(model, ops, write, read, flat, table, event, rng):
    """ARM, SET_TAKEN and the slot copy of the phase tables."""

    # arming: 0 has no effect, 1 arms, ENABLE and ARM together let a slot start
    write(IRQ_ENABLE, 0x4)
    write(IRQ_STATUS, 0x7)
    read(ARM)
    flat()
    write(CTRL, 1)
    write(ARM, 0xFFFFFFFE)
    read(ARM)
    flat()
    write(ARM, 1)
    read(ARM)
    flat()
    write(ARM, 0xFFFFFFFF)
    write(ARM, 0)
    read(ARM)
    write(CTRL, 0)
    read(ARM)
    flat()
    write(CTRL, 1)
    flat()

    # the slot start takes the arm and sets SET_TAKEN
    event(SLOT_START)
    read(ARM)
    read(IRQ_STATUS)
    flat()
    write(IRQ_STATUS, 0x3)
    read(IRQ_STATUS)
    write(IRQ_STATUS, 0x4)
    read(IRQ_STATUS)
    flat()

    # a start without the arm still sets SET_TAKEN
    event(SLOT_START)
    read(ARM)
    read(IRQ_STATUS)

    # SET_TAKEN set-wins, and a write of 1 to ARM in the cycle of the start is lost
    write(IRQ_STATUS, 0x4, SLOT_START)
    read(IRQ_STATUS)
    write(ARM, 1)
    read(ARM)
    write(ARM, 1, SLOT_START)
    read(ARM)
    flat()
    write(ARM, 1)
    write(IRQ_STATUS, 0x7)
    flat()
    write(ARM, 1)
    read(ARM)
    event(SLOT_START | 1)
    read(ARM)
    read(IRQ_STATUS)
    flat()

    # the copy follows the tables at the start and ignores later writes
    for address in range(TABLE, TABLE + 64):
        write(address, rng.getrandbits(32))
    event(SLOT_START)
    for select in range(2):
        for index in range(32):
            table(select, index)
    for address in range(TABLE, TABLE + 64):
        write(address, rng.getrandbits(32))
    for select in range(2):
        for index in range(32):
            table(select, index)
    for address in range(TABLE, TABLE + 64):
        read(address)

    # a table write in the cycle of the start reaches only the live table
    for entry in (0, 17, 31, 32, 45, 63):
        write(TABLE + entry, rng.getrandbits(32), SLOT_START)
        table(entry // 32, entry % 32)
        read(TABLE + entry)
        write(TABLE + entry, rng.getrandbits(32))
        event(SLOT_START)
        table(entry // 32, entry % 32)
        read(TABLE + entry)

    # a register write in the cycle of a start still reaches the register
    write(GAIN, 0x5A5A, SLOT_START)
    read(GAIN)
    flat()


def rp_vectors(rng):
    """Random transfers through the register port: op addr data expected."""
    model = Registers()
    ops = []
    mapped = sorted(WRITE_MASK) + [0x0000, STATUS, IRQ_STATUS, MODE]
    for _ in range(300):
        address = rng.choice(mapped + [rng.getrandbits(16)])
        if address == IRQ_STATUS:
            continue
        if rng.random() < 0.5:
            data = rng.getrandbits(32)
            model.write(address, data)
            ops.append((1, address, data, 0))
        else:
            ops.append((0, address, 0, model.read(address)))
    return ops


# EVM decisions
DECISION_STEP = (2896, 1295, 632, 314)
DECISION_LEVELS = (1, 2, 4, 8)


def decide(value, modulation):
    step = DECISION_STEP[modulation]
    level = min(abs(value) // (2 * step), DECISION_LEVELS[modulation] - 1)
    reference = (2 * level + 1) * step
    return -reference if value < 0 else reference


def symbol_result(points, modulation):
    """Error and reference sums, peak error power and its index; points are (index, i, q)."""
    error_sum = 0
    reference_sum = 0
    peak = -1
    peak_index = 0
    for index, value_i, value_q in points:
        ref_i = decide(value_i, modulation)
        ref_q = decide(value_q, modulation)
        error = (value_i - ref_i) ** 2 + (value_q - ref_q) ** 2
        error_sum += error
        reference_sum += ref_i ** 2 + ref_q ** 2
        if error > peak or (error == peak and index < peak_index):
            peak = error
            peak_index = index
    assert error_sum < 1 << 48 and reference_sum < 1 << 48 and peak < 1 << 32
    return error_sum, reference_sum, peak, peak_index


def random_point(rng, modulation, noise):
    step = DECISION_STEP[modulation]
    levels = DECISION_LEVELS[modulation]
    part = []
    for _ in range(2):
        ideal = (2 * rng.randrange(levels) + 1) * step * rng.choice((-1, 1))
        if rng.random() < 0.02:
            value = rng.choice((-32768, 32767, 0, -1, 2 * step, -2 * step, 2 * step - 1, 1 - 2 * step))
        elif rng.random() < 0.05:
            value = rng.randrange(-32768, 32768)
        else:
            value = ideal + int(rng.gauss(0, noise))
        part.append(saturate(value, 16))
    return part


EVM_POINT, EVM_RESET = 0, 1


def flush_carries(powers):
    """True where the sums' 16-bit parts, with carries a cycle late, carry into the top part
    only in the second cycle after the last point."""
    part = [0, 0, 0]
    carry = [0, 0]
    for value in powers:
        low = part[0] + (value & 0xFFFF)
        middle = part[1] + (value >> 16) + carry[0]
        part = [low & 0xFFFF, middle & 0xFFFF, (part[2] + carry[1]) & 0xFFFF]
        carry = [low >> 16, middle >> 16]
    middle = part[1] + carry[0]
    return middle >> 16 == 1


def flush_symbols(rng):
    """Two symbols whose sums settle only in the last flush cycle: error sum (QPSK) and reference sum (256QAM)."""
    symbols = []

    # error: three points whose error powers add to just above 2^32 with a carry from the low part
    step = DECISION_STEP[0]
    while True:
        values = [[rng.randrange(-32768, -24000), rng.randrange(-32768, -24000)] for _ in range(3)]
        powers = [(v[0] + step) ** 2 + (v[1] + step) ** 2 for v in values]
        if flush_carries(powers):
            symbols.append((0, values))
            break

    # reference: ideal 256QAM points whose reference powers add to just above 3 * 2^32
    step = DECISION_STEP[3]
    target = 130684
    corner = 15 * 15 + 15 * 15
    levels = [(a, b) for a in range(8) for b in range(8)]
    while True:
        count = 280 + rng.randrange(20)
        picks = [(7, 7)] * count
        remainder = target - corner * count
        while remainder > 0:
            a, b = rng.choice(levels)
            term = (2 * a + 1) ** 2 + (2 * b + 1) ** 2
            if term <= remainder:
                picks.append((a, b))
                remainder -= term
        rng.shuffle(picks)
        powers = [step * step * ((2 * a + 1) ** 2 + (2 * b + 1) ** 2) for a, b in picks]
        if remainder == 0 and flush_carries(powers):
            points = [[(2 * a + 1) * step * rng.choice((-1, 1)), (2 * b + 1) * step * rng.choice((-1, 1))]
                      for a, b in picks]
            symbols.append((3, points))
            break
    return symbols


def evm_vectors(rng):
    """Symbols for the evm bench: stream lines and expected results."""
    stream = []
    results = []
    sizes = [12, 24, 36, 60, 3240, 12, 180, 1200, 96, 12, 24, 480, 300, 2, 1, 12, 720, 48]
    abort_at = 9
    for number, size in enumerate(sizes):
        modulation = number % 4 if number < 8 else rng.randrange(4)
        noise = rng.choice((0, 3, 40, 300, 2000))
        values = [random_point(rng, modulation, noise) for _ in range(size)]

        # ties: copies of one point at several indices, the largest index sent first
        if size >= 12 and number % 3 != 2:
            worst = max(range(size), key=lambda k: (values[k][0] - decide(values[k][0], modulation)) ** 2
                        + (values[k][1] - decide(values[k][1], modulation)) ** 2)
            for copy in rng.sample(range(size), min(4, size)):
                values[copy] = list(values[worst])
        order = list(range(size))
        if number % 4 == 1:
            order.reverse()
        elif number % 4 != 0:
            rng.shuffle(order)
        if size >= 12 and number % 3 != 2:
            tied = sorted(k for k in range(size) if values[k] == values[worst])
            for position, index in enumerate(sorted(tied, reverse=True)):
                order.remove(index)
                order.insert(position * 2, index)

        position = rng.randrange(14)
        final = int(rng.random() < 0.3)
        tag = modulation | (number % 13) << 2 | position << 6 | final << 10
        if number == abort_at:
            for index in order[:size // 2]:
                stream.append((EVM_POINT, tag, 0, index, values[index][1] << 16 & 0xFFFF0000
                               | values[index][0] & 0xFFFF))
            stream.append((EVM_RESET, 0, 0, 0, 0))
            continue
        for count, index in enumerate(order):
            stream.append((EVM_POINT, tag, int(count == size - 1), index,
                           (values[index][1] & 0xFFFF) << 16 | values[index][0] & 0xFFFF))
        error_sum, reference_sum, peak, peak_index = symbol_result(
            [(index, values[index][0], values[index][1]) for index in order], modulation)
        results.append((error_sum, reference_sum, peak, peak_index, tag))

    # sums that settle only in the last cycle before the result
    for modulation, values in flush_symbols(rng):
        tag = modulation | 2 << 2
        points = [(index, value[0], value[1]) for index, value in enumerate(values)]
        for count, (index, value_i, value_q) in enumerate(points):
            stream.append((EVM_POINT, tag, int(count == len(points) - 1), index,
                           (value_q & 0xFFFF) << 16 | value_i & 0xFFFF))
        results.append(symbol_result(points, modulation) + (tag,))

    # every decision boundary of every modulation, one symbol each
    for modulation in range(4):
        step = DECISION_STEP[modulation]
        edges = sorted({2 * step * k + delta for k in range(-8, 9) for delta in (-1, 0, 1)
                        if -32768 <= 2 * step * k + delta <= 32767} | {-32768, 32767})
        points = [(k, edges[k], edges[-1 - k]) for k in range(len(edges))]
        tag = modulation | 1 << 10
        for count, (index, value_i, value_q) in enumerate(points):
            stream.append((EVM_POINT, tag, int(count == len(points) - 1), index,
                           (value_q & 0xFFFF) << 16 | value_i & 0xFFFF))
        results.append(symbol_result(points, modulation) + (tag,))
    return stream, results


# result stream
RECORD_SYMBOL, RECORD_SLOT, RECORD_EMISSION = 0, 1, 2


def res_vectors(rng):
    """Slots for the res_if bench: slot information, symbol results, tables and the expected beats."""
    slots = []
    symbols = []
    tables = []
    beats = []
    carriers = [4, 275, 1, 2, 3, 273, 274, 100, 5, 6, 51, 275, 7, 12, 8, 9]
    number = 0xFFFC
    for position, carrier in enumerate(carriers):
        rb_num = rng.randrange(1, carrier + 1)
        rb_start = rng.randrange(0, carrier - rb_num + 1)
        n_data = 0 if position in (4, 13) else rng.randrange(1, 13)
        phi = rng.getrandbits(16)
        reset_beat = 0
        slot_beats = []
        slot_error = 0
        slot_reference = 0
        for data_symbol in range(n_data):
            # sums near a carry out of the low 24 bits, so the split adders carry
            error = rng.choice((rng.getrandbits(44), (1 << 24) - rng.randrange(1, 300), rng.getrandbits(24)))
            reference = rng.choice((rng.getrandbits(44), (1 << 24) - rng.randrange(1, 300), (1 << 44) - 1))
            peak = rng.getrandbits(32)
            peak_index = rng.getrandbits(12)
            modulation = rng.randrange(4)
            symbol_position = rng.randrange(14)
            tag = modulation | data_symbol << 2 | symbol_position << 6 | int(data_symbol == n_data - 1) << 10
            symbols.append((error, reference, peak, peak_index, tag))
            slot_error += error
            slot_reference += reference
            slot_beats.append((RECORD_SYMBOL, 0, error | reference << 48 | data_symbol << 96
                               | symbol_position << 100 | number << 104))
            slot_beats.append((RECORD_SYMBOL, 1, peak | peak_index << 32 | 12 * rb_num << 44 | modulation << 56))
        assert slot_error < 1 << 48 and slot_reference < 1 << 48
        slot_beats.append((RECORD_SLOT, 0, slot_error | slot_reference << 48 | number << 96 | n_data << 112))
        slot_beats.append((RECORD_SLOT, 1, phi | carrier << 16 | rb_start << 32 | rb_num << 48))
        sums = [rng.choice((rng.getrandbits(42), (1 << 42) - 1, 0)) for _ in range(carrier)]
        words = (carrier + 2) // 3
        sums += [0] * (3 * words - carrier)
        for w in range(words):
            field = sums[3 * w] | sums[3 * w + 1] << 42 | sums[3 * w + 2] << 84
            # bits 127:126 of the memory word carry no field and must not reach the stream
            tables.append((field | 3 << 126,))
            slot_beats.append((RECORD_EMISSION, int(w == words - 1), field))
        if position == 11:
            reset_beat = len(slot_beats) - words + words // 2
        slots.append((number, phi, n_data, carrier, rb_start, rb_num, reset_beat, len(beats)))
        beats.extend(slot_beats)
        number = (number + 1) & 0xFFFF
    return slots, symbols, tables, beats


def write_lines(path, rows, widths):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join("%0*x" % ((width + 3) // 4, value) for value, width in zip(row, widths)) + "\n")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(SEED)
    write_lines(os.path.join(out, "regs_ops.hex"), regs_vectors(rng), (4, 16, 32, 4, 320))
    write_lines(os.path.join(out, "rp_ops.hex"), rp_vectors(rng), (4, 16, 32, 32))
    stream, results = evm_vectors(rng)
    write_lines(os.path.join(out, "evm_stream.hex"), stream, (4, 16, 4, 12, 32))
    write_lines(os.path.join(out, "evm_results.hex"), results, (48, 48, 32, 12, 16))
    slots, symbols, tables, beats = res_vectors(rng)
    write_lines(os.path.join(out, "res_slots.hex"), slots, (16, 16, 4, 12, 12, 12, 16, 16))
    write_lines(os.path.join(out, "res_symbols.hex"), symbols, (48, 48, 32, 12, 16))
    write_lines(os.path.join(out, "res_tables.hex"), tables, (128,))
    write_lines(os.path.join(out, "res_beats.hex"), beats, (4, 4, 128))


if __name__ == "__main__":
    main()
