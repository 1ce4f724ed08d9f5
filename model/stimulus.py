import math
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

import evm_slice_model as slice_model
import idft


# phi(n) of the low-PAPR base sequences of TS 38.211, clause 5.2.2.2, Tables 5.2.2.2-1 to 5.2.2.2-4,
# for the groups the cases use
SHORT_SEQUENCE_PHI = {
    6: {
        0: [-3, -1, 3, 3, -1, -3],
        1: [-3, 3, -1, -1, 3, -3],
        2: [-3, -3, -3, 3, 1, -3],
        3: [1, 1, 1, 3, -1, -3],
        18: [-3, -3, -3, 1, -3, -1],
    },
    12: {
        0: [-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3],
        1: [-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3],
        2: [-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3],
        3: [-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3],
    },
    18: {
        0: [-1, 3, -1, -3, 3, 1, -3, -1, 3, -3, -1, -1, 1, 1, 1, -1, -1, -1],
        1: [3, -3, 3, -1, 1, 3, -3, -1, -3, -3, -1, -3, 3, 1, -1, 3, -3, 3],
        2: [-3, 3, 1, -1, -1, 3, -3, -1, 1, 1, 1, 1, 1, -1, 3, -1, -3, -1],
        3: [-3, -3, 3, 3, 3, 1, -3, 1, 3, 3, 1, -3, -3, 3, -1, -3, -1, 1],
    },
    24: {
        0: [-1, -3, 3, -1, 3, 1, 3, -1, 1, -3, -1, -3, -1, 1, 3, -3, -1, -3, 3, 3, 3, -3, -3, -3],
        1: [-1, -3, 3, 1, 1, -3, 1, -3, -3, 1, -3, -1, -1, 3, -3, 3, 3, 3, -3, 1, 3, 3, -3, -3],
        2: [-1, -3, -3, 1, -1, -1, -3, 1, 3, -1, -3, -1, -1, -3, 1, 1, 3, 1, -3, -1, -1, 3, -3, -3],
        3: [1, -3, 3, -1, -3, -1, 3, 3, 1, -1, 1, 1, 3, -3, -1, -3, -3, -3, -1, 3, -3, -1, -3, -3],
    },
}

NORMALIZATION = (2, 10, 42, 170)
HEADROOM = 1 << 14


def largest_prime_below(value):
    candidate = value - 1
    while candidate > 1:
        if all(candidate % d for d in range(2, int(math.isqrt(candidate)) + 1)):
            return candidate
        candidate -= 1
    raise ValueError("no prime below %d" % value)


def zadoff_chu_root(length, group, sequence):
    if sequence and length < 72:
        raise ValueError("sequence number %d needs 72 elements or more" % sequence)
    nzc = largest_prime_below(length)
    q_bar = Fraction(nzc * (group + 1), 31)
    q = math.floor(q_bar + Fraction(1, 2)) + sequence * (-1) ** math.floor(2 * q_bar)
    return q, nzc


def base_sequence_turns(length, group, sequence):
    """Phase of each element of the base sequence, in turns."""
    n = np.arange(length)
    if length in SHORT_SEQUENCE_PHI:
        if group not in SHORT_SEQUENCE_PHI[length]:
            raise ValueError("group %d of length %d is not typed in" % (group, length))
        return np.array(SHORT_SEQUENCE_PHI[length][group], dtype=float) / 8.0
    if length == 30:
        return -((group + 1) * (n + 1) * (n + 2) % 62) / 62.0
    q, nzc = zadoff_chu_root(length, group, sequence)
    m = n % nzc
    return -((q * m * (m + 1) // 2) % nzc) / nzc


def dmrs_sequence(length, group, sequence, cyclic_shift):
    """Low-PAPR type 1 sequence with delta = 1, cyclic shift in turns per element."""
    turns = base_sequence_turns(length, group, sequence) + cyclic_shift * np.arange(length)
    return np.exp(2j * np.pi * turns)


def dmrs_registers(symbol, length, group, sequence, cyclic_shift):
    """Register values for one DMRS symbol: ZC, RECIP and CS, or the phase table."""
    registers = {}
    if length < 36:
        turns = base_sequence_turns(length, group, sequence) + cyclic_shift * np.arange(length)
        registers[slice_model.DMRS_ZC[symbol]] = 1 << 31
        registers[slice_model.DMRS_RECIP[symbol]] = 0
        registers[slice_model.DMRS_CS[symbol]] = 0
        for n, value in enumerate(turns):
            registers[slice_model.DMRS_TABLE[symbol] + n] = int(math.floor(value * 4096 + 0.5)) & 0xFFF
        return registers
    q, nzc = zadoff_chu_root(length, group, sequence)
    registers[slice_model.DMRS_ZC[symbol]] = q | nzc << 16
    registers[slice_model.DMRS_RECIP[symbol]] = int(math.floor(2 ** 27 / nzc + 0.5))
    registers[slice_model.DMRS_CS[symbol]] = int(math.floor(cyclic_shift * 65536 + 0.5)) & 0xFFFF
    return registers


def constellation(rng, modulation, count, pi2_bpsk=False):
    """Random points of QPSK to 256QAM, or of pi/2-BPSK, at unit average power."""
    if pi2_bpsk:
        # TS 38.211, clause 5.1.1: symbol i is turned by pi/2 when i is odd
        sign = 1 - 2 * rng.integers(0, 2, count)
        turn = np.where(np.arange(count) % 2 == 1, 1j, 1.0)
        return sign * (1 + 1j) * turn / math.sqrt(2)
    levels = slice_model.DECISION_LEVELS[modulation]
    level_i = 2 * rng.integers(-levels, levels, count) + 1
    level_q = 2 * rng.integers(-levels, levels, count) + 1
    points = (level_i + 1j * level_q) / math.sqrt(NORMALIZATION[modulation])
    return points


def symbol_duration(scs_khz):
    return (2048 + 144) / 2048 / (scs_khz * 1e3)


def gain_value(size, total_shift, beta):
    """GAIN as c * 2^14 with c = 2^S * beta / sqrt(M)."""
    return int(math.floor(2 ** total_shift * beta / math.sqrt(size) * 2 ** 14 + 0.5))


@dataclass
class SlotSpec:
    carrier_rb: int
    rb_start: int
    rb_num: int
    modulation: int
    l1: int = 2
    l2: int = 11
    comb: int = 0
    positions: tuple = tuple(l for l in range(14) if l not in (2, 11))
    groups: tuple = ((0, 0), (0, 0))
    cyclic_shift: float = 0.0
    beta: float = 1.0
    taps: tuple = ((0.0, 1.0),)
    scs_khz: float = 30.0
    carrier_ghz: float = 3.5
    cfo_ppm: float = 0.0
    snr_db: float = None
    seed: int = 1
    # revision C's mode bit; None leaves MODE unwritten, as the cases of revisions A and B do
    pi2_bpsk: bool = None

    @property
    def size(self):
        return 12 * self.rb_num

    @property
    def shift(self):
        return idft.default_shift(self.size)

    def phase_step(self):
        """Common phase per symbol from the frequency error, in turns."""
        offset_hz = self.cfo_ppm * 1e-6 * self.carrier_ghz * 1e9
        return offset_hz * symbol_duration(self.scs_khz)

    def expected_phi(self):
        return self.phase_step() * (self.l2 - self.l1)


@dataclass
class SlotStimulus:
    spec: SlotSpec
    registers: dict
    symbols: list


def slot_registers(spec):
    size = spec.size
    registers = {
        slice_model.CARRIER_RB: spec.carrier_rb,
        slice_model.ALLOC: spec.rb_start | spec.rb_num << 16,
        slice_model.SYMBOLS: spec.l1 | spec.l2 << 4 | spec.comb << 8,
        slice_model.DATA_POS: sum(1 << l for l in spec.positions),
        slice_model.GAP_RECIP: int(math.floor(65536 / (spec.l2 - spec.l1) + 0.5)),
        slice_model.GAIN: gain_value(size, spec.shift, spec.beta),
        slice_model.MOD: spec.modulation,
    }
    if spec.pi2_bpsk is not None:
        registers[slice_model.MODE] = int(spec.pi2_bpsk)
    transform = idft.registers(size, spec.shift)
    for name in ("IDFT_RADIX", "IDFT_SHIFT", "IDFT_AUX0", "IDFT_AUX1"):
        registers[getattr(slice_model, name)] = transform[name]
    for symbol in range(2):
        group, sequence = spec.groups[symbol]
        registers.update(dmrs_registers(symbol, size // 2, group, sequence, spec.cyclic_shift))
    if registers[slice_model.GAIN] > 0xFFFF:
        raise ValueError("GAIN of %d does not fit 16 bits" % registers[slice_model.GAIN])
    return registers


def channel_response(spec):
    k = np.arange(12 * spec.carrier_rb)
    response = np.zeros(k.shape, dtype=complex)
    for delay_ns, gain in spec.taps:
        response += gain * np.exp(-2j * np.pi * k * spec.scs_khz * 1e3 * delay_ns * 1e-9)
    return response


def make_slot(spec):
    rng = np.random.default_rng(spec.seed)
    size = spec.size
    carrier = 12 * spec.carrier_rb
    first = 12 * spec.rb_start
    allocation = slice(first, first + size)
    channel = channel_response(spec)
    step = spec.phase_step()

    # transmitted symbols in capture order
    transmitted = []
    for symbol in range(2):
        group, sequence = spec.groups[symbol]
        grid = np.zeros(carrier, dtype=complex)
        dmrs = dmrs_sequence(size // 2, group, sequence, spec.cyclic_shift)
        grid[first + spec.comb:first + size:2] = spec.beta * dmrs
        transmitted.append((spec.l1 if symbol == 0 else spec.l2, grid))
    for position in spec.positions:
        points = constellation(rng, spec.modulation, size, bool(spec.pi2_bpsk))
        grid = np.zeros(carrier, dtype=complex)
        grid[allocation] = np.fft.fft(points) / math.sqrt(size)
        transmitted.append((position, grid))

    # channel, frequency error and noise
    received = []
    for position, grid in transmitted:
        received.append(grid * channel * np.exp(2j * np.pi * step * position))
    if spec.snr_db is not None:
        data_power = np.mean([np.mean(np.abs(y[allocation]) ** 2) for y in received[2:]])
        sigma = math.sqrt(data_power / 10 ** (spec.snr_db / 10) / 2)
        received = [y + sigma * (rng.standard_normal(carrier) + 1j * rng.standard_normal(carrier))
                    for y in received]

    # 16-bit capture with the largest part at half of full scale
    peak = max(max(np.max(np.abs(y.real)), np.max(np.abs(y.imag))) for y in received)
    scale = HEADROOM / peak
    symbols = []
    for y in received:
        part_i = np.clip(np.floor(y.real * scale + 0.5), -32768, 32767).astype(np.int64)
        part_q = np.clip(np.floor(y.imag * scale + 0.5), -32768, 32767).astype(np.int64)
        symbols.append((part_i, part_q))

    return SlotStimulus(spec=spec, registers=slot_registers(spec), symbols=symbols)


def slot_beats(symbols):
    beats = []
    for number, (part_i, part_q) in enumerate(symbols):
        words = (part_i & 0xFFFF) | (part_q & 0xFFFF) << 16
        count = len(words) // 4
        for b in range(count):
            tdata = 0
            for i in range(4):
                tdata |= int(words[4 * b + i]) << (32 * i)
            beats.append((int(number == 0 and b == 0), int(b == count - 1), tdata))
    return beats
