#!/usr/bin/env python3
import argparse
import cmath
import math
import sys
from collections import defaultdict

import numpy as np

import idft

LEVEL = 4096
RMS_MARGIN = 1.5
ROUNDING_MARGIN = 1.1
BIAS_LIMIT = 0.1
MIN_SAMPLES = 4096
MAX_TRIALS = 64


def twiddle_errors(layout):
    """Largest and RMS error of a twiddle against the exact unit phasor, with
    the phase errors included: the rounding to 16 bits, the 24-bit digit steps
    (up to four times their sum for output 4) and the reciprocal's error."""
    worst = 0.0
    power = 0.0
    one = 1 << idft.TWIDDLE_FRACTION
    phases = 1 << 16
    for phase in range(phases):
        c, s = idft.twiddle(phase)
        exact = cmath.exp(2j * math.pi * phase / phases)
        error = abs(complex(c, s) / one - exact)
        worst = max(worst, error)
        power += error * error
    steps = sum(radix - 1 for radix in layout.digit[1:]) + 3
    turns = 0.5 / phases + 4 * steps * 2.0 ** -idft.PHASE_BITS + layout.m * 2.0 ** -33
    angle = 2 * math.pi * turns
    return worst + angle, math.sqrt(power / phases + angle * angle / 3)


def butterfly_error(radix):
    """Largest error of the butterfly's effective roots of unity, as the Q14
    constants combine in the Winograd form."""
    one = 1 << idft.CONSTANT_FRACTION
    constant = {name: value / one for name, value in idft.CONSTANT.items()}
    if radix == 3:
        roots = [complex(-0.5, constant["k3"])]
    elif radix == 5:
        roots = [complex(-0.25 + constant["k5"], constant["p"] + constant["q"]),
                 complex(-0.25 - constant["k5"], constant["p"])]
    else:
        return 0.0
    return max(abs(root - cmath.exp(2j * math.pi * k / radix)) for k, root in enumerate(roots, start=1))


# errors of one output in the lane, apart from the rounding: the floor to the
# guard bits, the rows cut in the twiddle multiply (two multipliers per part)
# and in the constant products (three products per part)
CUT_ROWS = (idft.PRODUCT_DROP + 1) // 2
CONSTANT_CUT_ROWS = (idft.CONSTANT_FRACTION - idft.BUTTERFLY_FRACTION + 1) // 2
FLOOR_ERROR = math.sqrt(2) * 2.0 ** -idft.GUARD_BITS
ROW_ERROR = 2.0 ** -idft.ROUND_FRACTION
MULTIPLY_ERROR = math.sqrt(2) * 2 * CUT_ROWS * ROW_ERROR
CONSTANT_ERROR = math.sqrt(2) * 3 * CONSTANT_CUT_ROWS * 2.0 ** -idft.BUTTERFLY_FRACTION
NOISE = 2 * 2.0 ** (-2 * idft.GUARD_BITS) / 12 + 2 * 2 * CUT_ROWS * ROW_ERROR ** 2 / 12
CONSTANT_NOISE = 2 * 3 * CONSTANT_CUT_ROWS * 2.0 ** (-2 * idft.BUTTERFLY_FRACTION) / 12


def bounds(layout, stats, eps_tw_max, eps_tw_rms):
    """Worst-case error bound from the measured pass peaks, the expected RMS
    error from the rounding noise, the lane's other errors and the coefficient
    errors, and the RMS that one rounding per pass alone gives."""
    passes = layout.passes
    gain_max = [0.0] * passes
    gain_power = [0.0] * passes
    for p in range(passes):
        gain_max[p] = 1.0
        gain_power[p] = 1.0
        for q in range(p + 1, passes):
            radix = layout.pass_radix[q]
            gain_max[p] *= radix / 2 ** layout.pass_shift[q]
            gain_power[p] *= radix / 4 ** layout.pass_shift[q]
    worst = 0.0
    variance = 0.0
    rounding = 0.0
    for p in range(passes):
        radix = layout.pass_radix[p]
        scale = 2 ** layout.pass_shift[p]
        eps_bf = butterfly_error(radix)
        odd = radix in (3, 5)
        peak = stats.peak[p]
        injected = ((radix - 1) * peak * eps_bf * (1 + eps_tw_max) + radix * peak * eps_tw_max
                    + (CONSTANT_ERROR if odd else 0.0)) / scale
        injected += FLOOR_ERROR + MULTIPLY_ERROR + math.sqrt(0.5)
        worst += injected * gain_max[p]
        coefficient = (radix * stats.power[p] * (eps_tw_rms ** 2 + eps_bf ** 2)
                       + (CONSTANT_NOISE if odd else 0.0)) / scale ** 2
        variance += (1.0 / 6.0 + NOISE + coefficient) * gain_power[p]
        rounding += gain_power[p] / 6.0
    return worst, math.sqrt(variance), math.sqrt(rounding)


def check_layout(layout):
    faults = []
    seen = {}
    for word in range(layout.words):
        place = (layout.bank(word), layout.row(word))
        if place[1] >= idft.ROWS:
            faults.append(f"word {word} in row {place[1]}")
        if place in seen:
            faults.append(f"words {seen[place]} and {word} share bank {place[0]} row {place[1]}")
        seen[place] = word
    return faults


def check_schedule(layout, log, sched):
    faults = []
    per_cycle = defaultdict(list)
    for cycle, kind, bank, row, word, pass_index, pair in log:
        per_cycle[cycle].append((bank, kind, word))
    for cycle, accesses in per_cycle.items():
        banks = [bank for bank, _, _ in accesses]
        if len(set(banks)) != len(banks):
            faults.append(f"cycle {cycle}: banks {sorted(banks)} used more than once")
    reads = defaultdict(list)
    writes = defaultdict(list)
    for cycle, kind, bank, row, word, pass_index, pair in log:
        (writes if kind else reads)[(pass_index, word)].append(cycle)
    for p in range(layout.passes):
        for word in range(layout.words):
            r = reads.get((p, word), [])
            w = writes.get((p, word), [])
            if len(r) != 1 or len(w) != 1:
                faults.append(f"pass {p} word {word}: {len(r)} reads, {len(w)} writes")
                continue
            if w[0] - r[0] > idft.MAX_LATENCY or w[0] <= r[0]:
                faults.append(f"pass {p} word {word}: read {r[0]}, write-back {w[0]}")
            if p > 0:
                previous = writes.get((p - 1, word), [None])[0]
                if previous is not None and r[0] <= previous:
                    faults.append(f"pass {p} word {word}: read at {r[0]} before the write at {previous}")
    for record in sched["passes"]:
        if record["latency"] > idft.MAX_LATENCY:
            faults.append(f"pass latency {record['latency']}")
    for p in range(layout.passes):
        if layout.pass_digit(p) == 0:
            continue
        direct = []
        i = layout.pass_digit(p)
        walk = [j for j in range(1, layout.passes) if j != i]
        steps = idft.digit_steps(layout, p)
        for values, _, _ in idft.gray_walk([layout.digit[j] for j in walk]):
            theta = sum(v * steps[j] for v, j in zip(values, walk) if j < i)
            direct.append(theta % 2 ** idft.PHASE_BITS)
        if direct != idft.base_phases(layout, p):
            faults.append(f"pass {p}: accumulated twiddle phase differs")
    return faults


def reference(spectrum, total_shift):
    values = np.array([complex(re, im) for re, im in spectrum])
    return np.fft.ifft(values) * len(values) / 2 ** total_shift


def rounded_reference(layout, spectrum):
    """The same passes with exact butterflies and twiddles, and one rounding
    per pass to 16 bits, half up or half to even as the layout rounds: the
    error floor that the lane approaches. Points come out in storage order."""
    data = np.array([complex(re, im) for re, im in spectrum])
    for p in range(layout.passes):
        i = layout.pass_digit(p)
        radix = layout.digit[i]
        weight = layout.weight[i]
        shape = (layout.m // (weight * radix), radix, weight)
        points = data.reshape(shape)
        low = np.arange(weight)
        out = np.empty(shape, dtype=complex)
        for m in range(radix):
            total = sum(points[:, k, :] * np.exp(2j * np.pi * k * m / radix) for k in range(radix))
            twiddle = np.exp(2j * np.pi * (m * low * layout.upper[i] % layout.m) / layout.m)
            value = total * twiddle / 2 ** layout.pass_shift[p]
            if layout.half_even:
                out[:, m, :] = (np.clip(np.round(value.real), -32768, 32767)
                                + 1j * np.clip(np.round(value.imag), -32768, 32767))
            else:
                out[:, m, :] = (np.clip(np.floor(value.real + 0.5), -32768, 32767)
                                + 1j * np.clip(np.floor(value.imag + 0.5), -32768, 32767))
        data = out.reshape(-1)
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break-bank", action="store_true",
                        help="use the bank function without its digit-sum rotation")
    parser.add_argument("--sizes", type=int, nargs="*")
    parser.add_argument("--revision", choices=("A", "B", "C"), default="A",
                        help="B and C round half to even, and their mean error must stay within the bias limit")
    parser.add_argument("--half-up", action="store_true", help="round half up whatever the revision")
    args = parser.parse_args()
    half_even = args.revision != "A" and not args.half_up
    bias_limit = None if args.revision == "A" else BIAS_LIMIT

    rng = np.random.default_rng(20260101)
    sizes = args.sizes or idft.sizes()
    if len(idft.sizes()) != 53:
        print("FAIL: size list does not hold 53 sizes")
        return 1
    failures = 0
    print(f"{'M':>5} {'radices':<16} {'S':>2} {'idle':>5} {'xform4':>7} {'xform6':>7} "
          f"{'block6':>7} {'max err':>8} {'bound':>7} {'rms err':>8} {'rms exp':>8} {'rms rnd':>8} "
          f"{'bias re':>7} {'bias im':>7} result")
    configurations = [(4, False), (6, False), (6, True)]
    for m in sizes:
        regs = idft.registers(m)
        layout = idft.Layout(**regs, broken_bank=args.break_bank, half_even=half_even)
        faults = check_layout(layout)
        eps_tw_max, eps_tw_rms = twiddle_errors(layout)
        trials = min(MAX_TRIALS, max(1, math.ceil(MIN_SAMPLES / m)))
        cycles = {}
        worst_ratio = 0.0
        max_error = 0.0
        error_power = 0.0
        expected_power = 0.0
        rounding_power = 0.0
        floor_power = 0.0
        bias = 0j
        samples = 0
        first = None
        for trial in range(trials):
            noise = rng.normal(0.0, LEVEL / math.sqrt(2), size=(m, 2))
            spectrum = [tuple(int(v) for v in np.clip(np.rint(pair), -32767, 32767))
                        for pair in noise]
            stats = idft.Stats()
            result, index, log, sched = idft.run(layout, 4, spectrum, stats)
            if trial == 0:
                for lanes, block in configurations:
                    name = f"{lanes} lanes" + (" in blocks" if block else "")
                    if (lanes, block) == (4, False):
                        other, other_log, other_sched = result, log, sched
                    else:
                        other, _, other_log, other_sched = idft.run(layout, lanes, spectrum,
                                                                    block=block)
                    faults += [f"{name}: {f}" for f in check_schedule(layout, other_log, other_sched)]
                    cycles[(lanes, block)] = idft.transform_cycles(other_sched)
                    if other != result:
                        faults.append(f"{name} and 4 lanes give different results")
            if sorted(index) != list(range(m)):
                faults.append("output indices are not a permutation")
            if stats.saturated:
                faults.append(f"{stats.saturated} saturated outputs")
            exact = reference(spectrum, regs["total_shift"])
            differences = np.array([complex(*result[s]) - exact[index[s]] for s in range(m)])
            errors = np.abs(differences)
            bias += complex(np.sum(differences))
            floor = rounded_reference(layout, spectrum)
            floor_power += float(sum(abs(floor[s] - exact[index[s]]) ** 2 for s in range(m)))
            bound, rms_expected, rms_rounding = bounds(layout, stats, eps_tw_max, eps_tw_rms)
            max_error = max(max_error, errors.max())
            worst_ratio = max(worst_ratio, errors.max() / bound)
            error_power += float(np.sum(errors ** 2))
            expected_power += rms_expected ** 2 * m
            rounding_power += rms_rounding ** 2 * m
            samples += m
        rms_error = math.sqrt(error_power / samples)
        rms_expected = math.sqrt(expected_power / samples)
        rms_rounding = math.sqrt(rounding_power / samples)
        rms_floor = math.sqrt(floor_power / samples)
        bias /= samples
        if bias_limit is not None and max(abs(bias.real), abs(bias.imag)) > bias_limit:
            faults.append(f"mean error {bias.real:+.3f} {bias.imag:+.3f} LSB beyond {bias_limit}")
        if worst_ratio > 1.0:
            faults.append(f"error {max_error:.2f} above the bound")
        if rms_error > RMS_MARGIN * rms_expected:
            faults.append(f"RMS error {rms_error:.3f} above {RMS_MARGIN} x {rms_expected:.3f}")
        if rms_error > ROUNDING_MARGIN * rms_floor:
            faults.append(f"RMS error {rms_error:.3f} above {ROUNDING_MARGIN} x {rms_floor:.3f}, "
                          "one rounding per pass")
        bound_shown = max_error / worst_ratio if worst_ratio else 0.0
        radices = "x".join(str(r) for r in layout.pass_radix)
        verdict = "pass" if not faults else "FAIL"
        print(f"{m:>5} {radices:<16} {regs['total_shift']:>2} {idft.idle_cycles(layout):>5} "
              f"{cycles[(4, False)]:>7} {cycles[(6, False)]:>7} {cycles[(6, True)]:>7} "
              f"{max_error:>8.2f} {bound_shown:>7.1f} {rms_error:>8.3f} "
              f"{rms_expected:>8.3f} {rms_floor:>8.3f} {bias.real:>+7.3f} {bias.imag:>+7.3f} {verdict}")
        for fault in faults[:5]:
            print(f"      {fault}")
        if len(faults) > 5:
            print(f"      ... {len(faults) - 5} more")
        failures += bool(faults)
    if failures:
        print(f"FAIL: {failures} of {len(sizes)} sizes")
        return 1
    rounding = "half to even" if half_even else "half up"
    print(f"PASS: {len(sizes)} sizes at 4 and 6 lanes, revision {args.revision}, rounding {rounding}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
