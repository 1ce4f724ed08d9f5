#!/usr/bin/env python3
import argparse
import math
import os
import sys
import time

import numpy as np

import evm_slice_model as slice_model
import idft
import make_cases
import stimulus
from numerics import round_shift, round_shift_even, saturate, sincos

# limits, EVM in percent and phases in rad
FLOOR_LIMIT = make_cases.EVM_FLOOR
AGREEMENT_LIMIT = 0.1
SEQUENCE_LIMIT = 0.002
PHI_LIMIT_CLEAN = 0.002
PHI_LIMIT_NOISY = 0.05
PHI_LIMIT_FLOAT = 0.01
NOISY_SNR_DB = 20.0

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)
    return condition


# primitives against the scalar definitions

def check_primitives():
    rng = np.random.default_rng(7)

    phases = np.arange(1 << 16)
    cos_array, sin_array = slice_model.sincos_array(phases)
    mismatches = sum(1 for p in range(0, 1 << 16) if sincos(p) != (int(cos_array[p]), int(sin_array[p])))
    expect(mismatches == 0, "sincos table differs from the scalar definition at %d phases" % mismatches)

    hi = rng.integers(-32768, 32768, 4000)
    hq = rng.integers(-32768, 32768, 4000)
    hi[:40] = rng.integers(-3, 4, 40)
    hq[:40] = rng.integers(-3, 4, 40)
    gain = 23170
    wi, wq = slice_model.weights(hi, hq, gain)
    bad = 0
    for n in range(len(hi)):
        d = int(hi[n]) ** 2 + int(hq[n]) ** 2
        if d == 0:
            expected = (0, 0)
        else:
            e = d.bit_length() - 16
            m = d >> e if e >= 0 else d << -e
            p = gain * ((1 << 31) // m)
            expected = (saturate(round_shift(p * int(hi[n]), 21 + e), 16),
                        saturate(round_shift(-p * int(hq[n]), 21 + e), 16))
        bad += expected != (int(wi[n]), int(wq[n]))
    expect(bad == 0, "weights differ from the scalar definition at %d of %d points" % (bad, len(hi)))

    values = rng.integers(-(1 << 40), 1 << 40, 20000)
    values[:2000] = (values[:2000] >> 5 << 5) + 16
    values[2000:2100] = np.arange(-50, 50)
    for shift in (1, 5, 11):
        array = slice_model.round_shift_even_array(values, shift)
        bad = sum(1 for v, a in zip(values, array) if round_shift_even(int(v), shift) != int(a))
        expect(bad == 0, "half-to-even rounding on arrays differs from its definition at %d values, shift %d"
               % (bad, shift))
    expect([round_shift_even(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2],
           "half-to-even rounding of the ties -1.5, -0.5, 0.5, 1.5 and 2.5")

    fields = {"q": 17, "nzc": 1619, "table_mode": 0, "recip": round(2 ** 27 / 1619), "cs": 32768}
    psi = slice_model.dmrs_phases(fields, 1620, None)
    u = t = 0
    bad = 0
    for n in range(1620):
        expected = (n * fields["cs"] - round_shift(t * fields["recip"], 11)) & 0xFFFF
        bad += expected != int(psi[n])
        u = (u + fields["q"]) % fields["nzc"]
        t = (t + u) % fields["nzc"]
    expect(bad == 0, "DMRS phases differ from the modulo accumulators at %d elements" % bad)

    for size in (12, 24):
        for comb in (0, 1):
            h = rng.integers(-20000, 20000, size // 2)
            full, _ = slice_model.interpolate_comb(h, h, size, comb)
            first = full[1] if comb == 1 else None
            last = full[size - 2] if comb == 0 else None
            if first is not None:
                expect(full[0] == first, "M = %d, comb 1: first subcarrier is not a copy" % size)
            if last is not None:
                expect(full[size - 1] == last, "M = %d, comb 0: last subcarrier is not a copy" % size)
            for j in range(1 - comb, size, 2):
                if 0 < j < size - 1:
                    expect(full[j] == round_shift(int(full[j - 1]) + int(full[j + 1]), 1),
                           "M = %d, comb %d: subcarrier %d is not the mean of its neighbours" % (size, comb, j))


# whole-array IDFT against the IDFT model's own transform

def check_transform():
    rng = np.random.default_rng(11)
    bad = {False: [], True: []}
    for size in idft.sizes():
        registers = idft.registers(size)
        spectrum = np.clip(np.rint(rng.normal(0.0, 2900.0, (size, 2))), -32768, 32767).astype(np.int64)
        for half_even in (False, True):
            layout = idft.Layout(**registers, half_even=half_even)
            stored, index, _, _ = idft.run(layout, 4, [tuple(int(v) for v in p) for p in spectrum])
            expected_i = np.zeros(size, dtype=np.int64)
            expected_q = np.zeros(size, dtype=np.int64)
            for s, n in enumerate(index):
                expected_i[n], expected_q[n] = stored[s]
            transform = slice_model.Transform(size, registers["IDFT_RADIX"], registers["IDFT_SHIFT"],
                                              (registers["IDFT_AUX0"], registers["IDFT_AUX1"]), half_even)
            out_i, out_q, _ = transform(spectrum[:, 0], spectrum[:, 1])
            if not (np.array_equal(out_i, expected_i) and np.array_equal(out_q, expected_q)):
                bad[half_even].append(size)
    expect(not bad[False], "IDFT rounding half up differs from the IDFT model at M = %s" % bad[False])
    expect(not bad[True], "IDFT rounding half to even differs from the IDFT model at M = %s" % bad[True])
    return len(idft.sizes())


# format errors and the register file

def check_format_errors(case):
    reference = case["results"]
    beats = case["beats"]
    per_symbol = 3 * case["specs"][0].carrier_rb

    variants = {
        "missing tlast": [(u, 0 if i == per_symbol - 1 else l, d) for i, (u, l, d) in enumerate(beats)],
        "early tlast": [(u, 1 if i == 2 else l, d) for i, (u, l, d) in enumerate(beats)],
        "tuser inside a slot": [(1 if i == per_symbol else u, l, d) for i, (u, l, d) in enumerate(beats)],
        "beat outside a slot": [(0, 0, 0x1234)] + list(beats) + [(0, 1, 0x5678)],
    }
    for label, variant in variants.items():
        model = slice_model.SliceModel()
        results = model.run(case["writes"], variant)
        expect(model.format_errors >= 1 and model.irq_status & slice_model.IRQ_FORMAT_ERROR,
               "%s does not set FORMAT_ERROR" % label)
        expect(results == reference, "%s changes the results" % label)

    model = slice_model.SliceModel()
    model.run(case["writes"], beats)
    expect(model.format_errors == 0, "a well-formed capture sets FORMAT_ERROR")
    expect(model.read(slice_model.ID) == slice_model.ID_VALUE, "ID reads 0x%08x" % model.read(slice_model.ID))
    expect(model.read(slice_model.STATUS) >> 16 == 1, "STATUS does not count the completed slot")
    expect(model.irq(), "SLOT_DONE does not raise the interrupt")
    model.write(slice_model.IRQ_STATUS, slice_model.IRQ_SLOT_DONE)
    expect(not model.irq(), "writing 1 to SLOT_DONE does not clear it")
    expect(model.irq_status & slice_model.IRQ_SET_TAKEN and model.read(slice_model.ARM) == 0,
           "the slot start does not take the arm and set SET_TAKEN")
    model.write(slice_model.ARM, 0)
    expect(model.read(slice_model.ARM) == 0, "writing 0 to ARM arms the set")
    model.write(slice_model.ARM, 1)
    expect(model.read(slice_model.ARM) == 1, "writing 1 to ARM does not arm the set")
    model.write(0x0006, 0xFFFFFFFF)
    model.write(slice_model.MODE, 1)
    expect(model.read(0x0006) == 0 and model.read(slice_model.MODE) == 0,
           "an unmapped or read-only register keeps a write")
    model.write(slice_model.GAIN, 0xFFFFFFFF)
    expect(model.read(slice_model.GAIN) == 0xFFFF, "unused GAIN bits do not read as zero")


# revision C decision: a sent (1, 1) / sqrt(2) received as (0.9, -0.1) at an even index, the same
# turned by 90 degrees at an odd one, then random points against the nearer of their two legal points

def check_pi2_bpsk():
    unit_power = 4096 ** 2
    xi = np.array([3686, 410])
    xq = np.array([-410, 3686])
    index = np.array([6, 7])
    ref_i, ref_q = slice_model.decide_pi2_bpsk(xi, xq, index)
    error = (xi - ref_i) ** 2 + (xq - ref_q) ** 2
    qpsk = (xi - slice_model.decide(xi, 0)) ** 2 + (xq - slice_model.decide(xq, 0)) ** 2
    for n, parity in enumerate(("even", "odd")):
        expect(error[n] == 11553736, "pi/2-BPSK, %s index: error power %d (%.3f), wanted 11553736 (0.689)"
               % (parity, error[n], error[n] / unit_power))
        expect(qpsk[n] == 6804296, "pi/2-BPSK, %s index: QPSK decision gives %d, wanted 6804296 (0.406)"
               % (parity, qpsk[n]))
    print("pi/2-BPSK worked points: error power %.3f even, %.3f odd, %.3f with a QPSK decision"
          % (error[0] / unit_power, error[1] / unit_power, qpsk[0] / unit_power))

    # the floating-point receiver's decision, in units of the level spacing
    received = np.array([0.9 - 0.1j, 0.1 + 0.9j]) * math.sqrt(2)
    for pi2_bpsk, wanted in ((True, 0.69), (False, 0.41)):
        power = np.abs(received - float_decision(received, 0, pi2_bpsk)) ** 2 / 2
        expect(np.all(np.abs(power - wanted) < 0.005),
               "floating-point receiver, %s decision: error power %s, wanted %.2f"
               % ("pi/2-BPSK" if pi2_bpsk else "QPSK", np.round(power, 3), wanted))

    rng = np.random.default_rng(13)
    xi = rng.integers(-32768, 32768, 4096)
    xq = rng.integers(-32768, 32768, 4096)
    xi[:8] = (0, 5, -5, 7, 0, 5, -5, 7)
    xq[:8] = (0, -5, 5, 7, 0, 5, -5, -7)
    index = rng.integers(0, 3240, 4096)
    index[:8] = (0, 2, 4, 6, 1, 3, 5, 7)
    odd = index % 2 == 1
    ref_i, ref_q = slice_model.decide_pi2_bpsk(xi, xq, index)
    step = slice_model.DECISION_STEP[0]
    legal = (np.abs(ref_q) == step) & (ref_i == np.where(odd, -ref_q, ref_q))
    expect(np.all(legal), "pi/2-BPSK decision leaves the legal points at %d of 4096 points" % np.sum(~legal))
    # the nearer of +p and -p is the one with a positive product with the point, and a tie takes Q > 0
    product = ref_i * xi + ref_q * xq
    nearest = (product > 0) | ((product == 0) & (ref_q > 0))
    expect(np.all(nearest), "pi/2-BPSK decision misses the nearer legal point at %d of 4096 points"
           % np.sum(~nearest))


# MODE: read-only zero before revision C, then bit 0 read and written, and cleared by a core reset

def check_mode_register():
    for revision in slice_model.REVISIONS:
        model = slice_model.SliceModel(revision)
        model.write(slice_model.MODE, 0xFFFFFFFF)
        wanted = 1 if revision == "C" else 0
        expect(model.read(slice_model.MODE) == wanted, "revision %s: MODE reads %08x after a write of all ones"
               % (revision, model.read(slice_model.MODE)))
        model.write(slice_model.MODE, 0xFFFFFFFE)
        expect(model.read(slice_model.MODE) == 0, "revision %s: MODE keeps bit 0 after a write of 0"
               % revision)
        model.write(slice_model.MODE, 1)
        model.reset()
        expect(model.read(slice_model.MODE) == 0, "revision %s: MODE survives a core reset" % revision)


# committed files

def check_files(name, case):
    folder = os.path.join(make_cases.CASE_DIR, name)
    wanted = make_cases.file_lines(case)
    for filename, lines in wanted.items():
        path = os.path.join(folder, filename)
        if not expect(os.path.exists(path), "%s/%s is missing" % (name, filename)):
            continue
        with open(path) as handle:
            stored = handle.read().split("\n")
        expect(stored[:-1] == lines and stored[-1] == "",
               "%s/%s differs from the generator's output" % (name, filename))
    for filename in make_cases.RECORD_FILES.values():
        if filename not in wanted:
            expect(not os.path.exists(os.path.join(folder, filename)),
                   "%s/%s is left from a revision that cannot run the case" % (name, filename))
    runs = case["runs"]
    if "B" in runs:
        expect(runs["C"]["results"] == runs["B"]["results"],
               "%s: revision C's records differ from revision B's with MODE never written" % name)


# records against the parameters that made them

def check_records(name, case, revision):
    decoded = slice_model.decode_results(case["runs"][revision]["results"])
    name = "%s (%s)" % (name, revision)
    if not expect(len(decoded) == len(case["specs"]), "%s: %d slots decoded" % (name, len(decoded))):
        return decoded
    for index, (slot, spec, stim) in enumerate(zip(decoded, case["specs"], case["stimuli"])):
        where = "%s slot %d" % (name, index)
        expect(slot["slot"] == index, "%s: slot number %d" % (where, slot["slot"]))
        expect((slot["carrier_rb"], slot["rb_start"], slot["rb_num"])
               == (spec.carrier_rb, spec.rb_start, spec.rb_num), "%s: allocation fields" % where)
        expect(slot["data_symbols"] == len(spec.positions), "%s: data symbol count" % where)
        expect(all(value == 0 for value in slot["emission_padding"]), "%s: emission padding not zero" % where)

        symbols = slot["symbols"]
        expect([s["position"] for s in symbols] == list(spec.positions), "%s: symbol positions" % where)
        expect([s["data_symbol"] for s in symbols] == list(range(len(spec.positions))),
               "%s: data symbol numbers" % where)
        expect(all(s["slot"] == index and s["size"] == spec.size and s["modulation"] == spec.modulation
                   and s["peak_index"] < spec.size for s in symbols), "%s: symbol record fields" % where)
        expect(sum(s["error"] for s in symbols) == slot["error"]
               and sum(s["reference"] for s in symbols) == slot["reference"],
               "%s: slot sums are not the sum of the symbol sums" % where)

        # below 20 dB phi is held to the floating-point receiver's instead
        phi = 2 * math.pi * slot["phi"] / 65536
        limit = PHI_LIMIT_CLEAN if spec.snr_db is None else PHI_LIMIT_NOISY
        expected = 2 * math.pi * spec.expected_phi()
        expect(spec.snr_db is not None and spec.snr_db < NOISY_SNR_DB or abs(phi - expected) <= limit,
               "%s: phi %.4f rad against %.4f rad" % (where, phi, expected))

        emission = [0] * spec.carrier_rb
        for part_i, part_q in stim.symbols:
            for k in range(12 * spec.carrier_rb):
                emission[k // 12] += int(part_i[k]) ** 2 + int(part_q[k]) ** 2
        expect(slot["emission"] == emission, "%s: emission table" % where)

        registers = stim.registers
        context = slice_model.SlotContext(registers)
        tables = [[registers.get(slice_model.DMRS_TABLE[d] + n, 0) for n in range(slice_model.TABLE_ENTRIES)]
                  for d in range(2)]
        for d, (group, sequence) in enumerate(spec.groups):
            psi = slice_model.dmrs_phases(context.dmrs[d], spec.size // 2, tables[d])
            exact = stimulus.dmrs_sequence(spec.size // 2, group, sequence, spec.cyclic_shift)
            error = np.max(np.abs(np.angle(np.exp(2j * np.pi * psi / 65536) * np.conj(exact))))
            expect(error <= SEQUENCE_LIMIT, "%s: DMRS %d registers are %.4f rad off the sequence of group %d"
                   % (where, d, error, group))
        layout = slice_model.Transform(spec.size, registers[slice_model.IDFT_RADIX],
                                       registers[slice_model.IDFT_SHIFT],
                                       (registers[slice_model.IDFT_AUX0], registers[slice_model.IDFT_AUX1])).layout
        expect(sum(layout.pass_shift) == spec.shift, "%s: IDFT shifts add up to %d" % (where, sum(layout.pass_shift)))
        c = registers[slice_model.GAIN] / 2 ** 14
        c_wanted = 2 ** spec.shift * spec.beta / math.sqrt(spec.size)
        expect(abs(c - c_wanted) <= 2 ** -15, "%s: GAIN gives c = %.5f, wanted %.5f" % (where, c, c_wanted))
        expect(registers[slice_model.MOD] == spec.modulation
               and registers[slice_model.ALLOC] == spec.rb_start | spec.rb_num << 16
               and registers[slice_model.SYMBOLS] == spec.l1 | spec.l2 << 4 | spec.comb << 8,
               "%s: slot registers" % where)
    return decoded


# floating-point receiver on the same capture

def float_decision(points, modulation, pi2_bpsk):
    """Ideal points in units of the level spacing, so that they are odd integers."""
    if pi2_bpsk:
        legal = np.where(np.arange(len(points)) % 2 == 1, -1 + 1j, 1 + 1j)
        return np.where(np.real(points * np.conj(legal)) >= 0, legal, -legal)
    levels = slice_model.DECISION_LEVELS[modulation]
    ideal = []
    for part in (points.real, points.imag):
        level = np.minimum(np.floor(np.abs(part) / 2), levels - 1)
        ideal.append(np.where(part < 0, -1, 1) * (2 * level + 1))
    return ideal[0] + 1j * ideal[1]


def float_receiver(stim):
    spec = stim.spec
    size = spec.size
    first = 12 * spec.rb_start
    received = [part_i + 1j * part_q.astype(float) for part_i, part_q in stim.symbols]

    comb = first + spec.comb + 2 * np.arange(size // 2)
    local = [stimulus.dmrs_sequence(size // 2, group, sequence, spec.cyclic_shift)
             for group, sequence in spec.groups]
    z1 = received[0][comb] * np.conj(local[0])
    z2 = received[1][comb] * np.conj(local[1])
    phi = np.angle(np.sum(z2 * np.conj(z1)))
    h = np.zeros(size, dtype=complex)
    h[spec.comb::2] = (z1 + z2 * np.exp(-1j * phi)) / 2
    empty = np.arange(1 - spec.comb, size, 2)
    below = np.where(empty - 1 >= 0, empty - 1, empty + 1)
    above = np.where(empty + 1 < size, empty + 1, empty - 1)
    h[empty] = (h[below] + h[above]) / 2

    # points in units of the constellation's level spacing
    modulation = 0 if spec.pi2_bpsk else spec.modulation
    scale = math.sqrt(size) * spec.beta * math.sqrt(stimulus.NORMALIZATION[modulation])
    error = reference = 0.0
    for number, position in enumerate(spec.positions):
        theta = phi * (position - spec.l1) / (spec.l2 - spec.l1)
        x = received[2 + number][first:first + size] * np.exp(-1j * theta) / h
        points = np.fft.ifft(x) * scale
        ideal = float_decision(points, modulation, bool(spec.pi2_bpsk))
        error += np.sum(np.abs(points - ideal) ** 2)
        reference += np.sum(np.abs(ideal) ** 2)
    return 100.0 * math.sqrt(error / reference), phi


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inverted-beta", action="store_true",
                        help="write GAIN as 2^S / (sqrt(M) beta) instead of 2^S beta / sqrt(M)")
    parser.add_argument("--open-ends", action="store_true",
                        help="interpolate the allocation's end subcarriers with a zero from outside it")
    parser.add_argument("--average-first", action="store_true",
                        help="average the DMRS symbols before removing the phase between them")
    parser.add_argument("--rotated-qpsk", action="store_true",
                        help="decide pi/2-BPSK points by a QPSK decision turned by 90 degrees on odd indices")
    parser.add_argument("--live-mode", action="store_true",
                        help="decide each slot in the mode bit that MODE holds when the slot ends, not its own")
    arguments = parser.parse_args()

    if arguments.inverted_beta:
        stimulus.gain_value = lambda size, shift, beta: int(
            math.floor(2 ** shift / (math.sqrt(size) * beta) * 2 ** 14 + 0.5))
    if arguments.open_ends:
        def open_ends(h_comb_i, h_comb_q, size, comb):
            padded_i = np.zeros(size + 2, dtype=np.int64)
            padded_q = np.zeros(size + 2, dtype=np.int64)
            padded_i[1 + comb:size + 1:2] = h_comb_i
            padded_q[1 + comb:size + 1:2] = h_comb_q
            empty = np.arange(1 - comb, size, 2) + 1
            padded_i[empty] = slice_model.round_shift_array(padded_i[empty - 1] + padded_i[empty + 1], 1)
            padded_q[empty] = slice_model.round_shift_array(padded_q[empty - 1] + padded_q[empty + 1], 1)
            return padded_i[1:size + 1], padded_q[1:size + 1]
        slice_model.interpolate_comb = open_ends
    if arguments.rotated_qpsk:
        def rotated_qpsk(xi, xq, index):
            odd = (np.asarray(index) & 1) == 1
            turned_i = np.where(odd, xq, xi)
            turned_q = np.where(odd, -xi, xq)
            ref_i = slice_model.decide(turned_i, 0)
            ref_q = slice_model.decide(turned_q, 0)
            return np.where(odd, -ref_q, ref_i), np.where(odd, ref_i, ref_q)
        slice_model.decide_pi2_bpsk = rotated_qpsk
    if arguments.live_mode:
        finish = slice_model.SliceModel._finish_slot

        def finish_live(model):
            model._slot["context"].pi2_bpsk = bool(model.registers.get(slice_model.MODE, 0) & 1)
            finish(model)
        slice_model.SliceModel._finish_slot = finish_live
    if arguments.average_first:
        estimate = slice_model.channel_estimate
        slice_model.channel_estimate = lambda z1, z2, phi, context: estimate(z1, z2, 0, context)

    start = time.time()
    check_primitives()
    check_pi2_bpsk()
    check_mode_register()
    sizes = check_transform()
    print("IDFT equal to the IDFT model at all %d sizes" % sizes)

    cases = make_cases.case_list()
    print("%-12s %4s %3s %5s %-9s %10s %10s %10s %6s  %s" % (
        "case", "slot", "rev", "M", "mod", "model (%)", "float (%)", "diff (%)", "sat", "floor"))
    for name, specs in cases.items():
        case = make_cases.build_case(specs)
        check_files(name, case)
        if name == "short":
            check_format_errors(case)
        receiver = [float_receiver(stim) for stim in case["stimuli"]]
        for revision, run in case["runs"].items():
            decoded = check_records(name, case, revision)
            for index, (slot, stim, trace) in enumerate(zip(decoded, case["stimuli"], run["trace"])):
                spec = stim.spec
                where = "%s (%s) slot %d" % (name, revision, index)
                model_evm = slice_model.evm_percent(slot["error"], slot["reference"])
                float_evm, float_phi = receiver[index]
                saturated = sum(s["idft_saturated"] + s["equalizer_saturated"] for s in trace["symbols"])
                expect(saturated == 0, "%s: %d saturated points" % (where, saturated))
                floor_text = ""
                if name in make_cases.REVIEW_CASES:
                    floor_text = "at most %.2f" % FLOOR_LIMIT
                    expect(model_evm <= FLOOR_LIMIT, "%s: EVM %.4f%% above the floor of %.2f%%"
                           % (where, model_evm, FLOOR_LIMIT))
                expect(abs(model_evm - float_evm) <= AGREEMENT_LIMIT,
                       "%s: model EVM %.4f%% against floating point %.4f%%" % (where, model_evm, float_evm))
                if spec.snr_db is not None and spec.snr_db < NOISY_SNR_DB:
                    phi = 2 * math.pi * slot["phi"] / 65536
                    expect(abs(phi - float_phi) <= PHI_LIMIT_FLOAT,
                           "%s: phi %.4f rad against %.4f rad in floating point" % (where, phi, float_phi))
                modulation = "pi/2-BPSK" if spec.pi2_bpsk else slice_model.MODULATION_NAMES[spec.modulation]
                print("%-12s %4d %3s %5d %-9s %10.4f %10.4f %10.4f %6d  %s" % (
                    name, index, revision, spec.size, modulation, model_evm, float_evm,
                    model_evm - float_evm, saturated, floor_text))

    print("run time %.1f s" % (time.time() - start))
    if failures:
        print("MODEL CHECK FAIL: %d failures" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
