#!/usr/bin/env python3
import argparse
import math
import os

import evm_slice_model as slice_model
import stimulus
from stimulus import SlotSpec

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
SQRT2 = math.sqrt(2.0)
REVIEW_CASES = ("cfo_r1", "gain_r2", "edges_r3")
EVM_FLOOR = 0.1

# each revision's records; res_rc.hex repeats res_rb.hex wherever MODE is never written
RECORD_FILES = {"A": "res.hex", "B": "res_rb.hex", "C": "res_rc.hex"}


def data_positions(l1, l2):
    return tuple(l for l in range(14) if l not in (l1, l2))


def degrees(magnitude, phase):
    return magnitude * complex(math.cos(math.radians(phase)), math.sin(math.radians(phase)))


FLAT = ((0.0, degrees(0.9, 40.0)),)
FR2_TAPS = ((0.0, 1.0), (20.0, degrees(0.35, 60.0)), (55.0, degrees(0.2, -100.0)))
FR1_TAPS = ((0.0, 1.0), (100.0, degrees(0.3, 45.0)), (250.0, degrees(0.1, -30.0)))


def case_list():
    cases = {}

    fr2 = dict(scs_khz=120.0, carrier_ghz=28.0)
    fr1 = dict(scs_khz=30.0, carrier_ghz=3.5)

    cases["workload"] = [
        SlotSpec(275, 3, 270, 3, l1=2, l2=11, positions=data_positions(2, 11), groups=((3, 0), (17, 1)),
                 beta=SQRT2, taps=FR2_TAPS, cfo_ppm=0.03, snr_db=35.0, seed=101, **fr2),
        SlotSpec(275, 3, 270, 3, l1=2, l2=11, positions=data_positions(2, 11), groups=((22, 1), (8, 0)),
                 beta=SQRT2, taps=FR2_TAPS, cfo_ppm=0.03, snr_db=35.0, seed=102, **fr2),
        SlotSpec(275, 3, 270, 3, l1=2, l2=7, positions=(3, 4, 5), groups=((14, 0), (29, 1)),
                 beta=SQRT2, taps=FR2_TAPS, cfo_ppm=0.03, snr_db=35.0, seed=103, **fr2),
    ]

    cases["sizes_mixed"] = [
        SlotSpec(275, 5, 270, 3, l1=2, l2=11, positions=(3, 12), groups=((7, 0), (19, 1)),
                 beta=SQRT2, taps=FR2_TAPS, cfo_ppm=0.02, snr_db=35.0, seed=201, **fr2),
        SlotSpec(275, 200, 1, 0, l1=0, l2=7, comb=1, positions=(1, 8), groups=((1, 0), (3, 0)),
                 taps=FR2_TAPS, cfo_ppm=0.02, snr_db=30.0, seed=202, **fr2),
        SlotSpec(275, 37, 6, 2, l1=2, l2=9, positions=(3, 4, 10), groups=((12, 0), (25, 0)),
                 beta=SQRT2, taps=FR2_TAPS, cfo_ppm=0.02, snr_db=35.0, seed=203, **fr2),
        SlotSpec(275, 270, 5, 1, l1=3, l2=11, comb=1, positions=(4, 12), groups=((4, 0), (28, 0)),
                 taps=FR2_TAPS, cfo_ppm=0.02, snr_db=30.0, seed=204, **fr2),
    ]

    cases["modulations"] = [
        SlotSpec(24, 2, 3, 0, l1=2, l2=11, positions=data_positions(2, 11), groups=((0, 0), (2, 0)),
                 taps=FR1_TAPS, cfo_ppm=0.05, snr_db=25.0, seed=301, **fr1),
        SlotSpec(24, 10, 8, 1, l1=3, l2=11, positions=data_positions(3, 11), groups=((5, 0), (11, 0)),
                 taps=FR1_TAPS, cfo_ppm=0.05, snr_db=28.0, seed=302, **fr1),
        SlotSpec(24, 0, 4, 2, l1=0, l2=10, comb=1, positions=data_positions(0, 10), groups=((1, 0), (3, 0)),
                 taps=FR1_TAPS, cfo_ppm=0.05, snr_db=31.0, seed=303, **fr1),
        SlotSpec(24, 4, 20, 3, l1=2, l2=11, positions=data_positions(2, 11), groups=((9, 1), (21, 0)),
                 beta=SQRT2, taps=FR1_TAPS, cfo_ppm=0.05, snr_db=34.0, seed=304, **fr1),
    ]

    cases["cfo_r1"] = [
        SlotSpec(66, 3, 60, 3, l1=2, l2=11, positions=data_positions(2, 11), groups=((9, 0), (9, 0)),
                 beta=SQRT2, taps=FLAT, cfo_ppm=0.1, seed=401, **fr2),
    ]

    # the M = 12 and M = 24 slots sit apart, so that no phase table is rewritten while a slot reads it
    clean = dict(l1=2, l2=11, positions=(0, 3, 7, 13), taps=FLAT, **fr2)
    cases["gain_r2"] = [
        SlotSpec(275, 100, 1, 3, groups=((2, 0), (2, 0)), seed=501, **clean),
        SlotSpec(275, 60, 150, 3, groups=((6, 0), (6, 0)), seed=502, **clean),
        SlotSpec(275, 137, 2, 3, groups=((3, 0), (3, 0)), beta=SQRT2, seed=503, **clean),
        SlotSpec(275, 0, 270, 3, groups=((10, 1), (10, 1)), beta=SQRT2, seed=504, **clean),
    ]

    # group 18 with the (+1, -1) cover of DMRS port 1 at M = 12 gives the first six
    # phase table entries of group 0 at M = 24, so the tables stay valid back to back
    edge = dict(l1=2, l2=11, positions=(0, 5, 9, 13), taps=FLAT, **fr1)
    cases["edges_r3"] = [
        SlotSpec(52, 0, 1, 3, comb=1, groups=((18, 0), (18, 0)), cyclic_shift=0.5, seed=601, **edge),
        SlotSpec(52, 51, 1, 3, comb=0, groups=((18, 0), (18, 0)), cyclic_shift=0.5, seed=602, **edge),
        SlotSpec(52, 0, 2, 3, comb=0, groups=((0, 0), (0, 0)), seed=603, **edge),
        SlotSpec(52, 50, 2, 3, comb=1, groups=((0, 0), (0, 0)), seed=604, **edge),
    ]

    emission = dict(l1=2, l2=11, taps=FR1_TAPS, cfo_ppm=0.05, snr_db=25.0, **fr1)
    cases["emission_r4"] = [
        SlotSpec(106, 5, 96, 2, positions=(5, 12), groups=((2, 0), (15, 1)), seed=701, **emission),
        SlotSpec(106, 5, 96, 2, positions=(6,), groups=((20, 0), (4, 0)), seed=702, **emission),
        SlotSpec(106, 5, 96, 2, positions=(3, 8, 13), groups=((27, 1), (13, 0)), seed=703, **emission),
        SlotSpec(106, 5, 96, 2, positions=(4, 9), groups=((6, 0), (24, 1)), seed=704, **emission),
    ]

    cases["short"] = [
        SlotSpec(6, 1, 4, 0, l1=2, l2=11, positions=(3, 4, 5, 6), groups=((1, 0), (1, 0)),
                 taps=FR1_TAPS, snr_db=30.0, seed=801, **fr1),
    ]

    # every slot changes size, gain, shifts, modulation, symbols and roots against the one before
    cases["half_set"] = [
        SlotSpec(106, 3, 100, 2, l1=2, l2=11, positions=(4, 9), groups=((5, 0), (21, 1)),
                 taps=FR1_TAPS, cfo_ppm=0.05, snr_db=30.0, seed=901, **fr1),
        SlotSpec(106, 40, 50, 1, l1=3, l2=10, comb=1, positions=(5, 12), groups=((12, 1), (2, 0)),
                 beta=SQRT2, taps=FR1_TAPS, cfo_ppm=0.05, snr_db=28.0, seed=902, **fr1),
        SlotSpec(106, 0, 100, 3, l1=2, l2=9, positions=(3,), groups=((27, 0), (8, 1)),
                 beta=SQRT2, taps=FR1_TAPS, cfo_ppm=0.05, snr_db=34.0, seed=903, **fr1),
        SlotSpec(106, 56, 50, 0, l1=0, l2=7, positions=(1, 13), groups=((16, 1), (29, 0)),
                 taps=FR1_TAPS, cfo_ppm=0.05, snr_db=25.0, seed=904, **fr1),
    ]

    # one data symbol a slot, so that each slot's emission table falls due while the next slot
    # is still in its capture
    fullband = dict(taps=FR2_TAPS, cfo_ppm=0.03, **fr2)
    cases["emission_stall"] = [
        SlotSpec(275, 5, 270, 3, l1=2, l2=11, positions=(6,), groups=((4, 0), (19, 1)),
                 beta=SQRT2, snr_db=35.0, seed=1001, **fullband),
        SlotSpec(275, 0, 270, 2, l1=2, l2=9, positions=(12,), groups=((11, 1), (26, 0)),
                 snr_db=30.0, seed=1002, **fullband),
        SlotSpec(275, 3, 270, 1, l1=3, l2=11, positions=(0,), groups=((23, 0), (1, 0)),
                 snr_db=25.0, seed=1003, **fullband),
        SlotSpec(275, 5, 270, 3, l1=2, l2=7, positions=(13,), groups=((28, 1), (9, 1)),
                 beta=SQRT2, snr_db=35.0, seed=1004, **fullband),
    ]

    # group hopping on 24-element sequences: each DMRS symbol has its own phase table, and each
    # slot's tables differ from the slot before; the allocation sits late in a wide carrier, so
    # that its DMRS is read after software has written the next slot's tables
    hopping = dict(l1=2, l2=11, taps=FR2_TAPS, cfo_ppm=0.02, snr_db=30.0, **fr2)
    cases["hopping_short"] = [
        SlotSpec(275, 200, 4, 2, positions=(7,), groups=((3, 0), (1, 0)), seed=1101, **hopping),
        SlotSpec(275, 230, 4, 1, comb=1, positions=(5, 13), groups=((0, 0), (2, 0)), seed=1102, **hopping),
        SlotSpec(275, 190, 4, 3, positions=(4,), groups=((2, 0), (3, 0)), seed=1103, **hopping),
    ]

    # a noisy 256QAM slot whose seed puts two equalized points at Q = -627, one above the decision
    # threshold -2D = -628, so that a threshold off by one changes the error sums
    cases["decision_edge"] = [
        SlotSpec(106, 3, 100, 3, l1=2, l2=11, positions=(4, 6, 9, 13), groups=((9, 1), (21, 0)),
                 beta=SQRT2, taps=FR1_TAPS, cfo_ppm=0.05, snr_db=20.0, seed=1204, **fr1),
    ]

    # the allocation fills the carrier, so the first data subcarrier follows the last DMRS element
    # by one or two subcarriers and reaches the equalizer before the despreader has finished. The
    # first data symbol must still be rotated by its own slot's phi, not by the phi of the slot before
    full = dict(l1=2, l2=11, taps=FR1_TAPS, cfo_ppm=0.05, snr_db=30.0, **fr1)
    cases["full_carrier"] = [
        SlotSpec(4, 0, 4, 1, comb=1, positions=(3,), groups=((0, 0), (0, 0)), seed=1401, **full),
        SlotSpec(4, 0, 4, 1, comb=1, positions=(4, 5), groups=((0, 0), (0, 0)), seed=1402, **full),
        SlotSpec(4, 0, 4, 1, comb=0, positions=(0, 13), groups=((0, 0), (0, 0)), seed=1403, **full),
    ]

    # three identical clean slots that fill the carrier, so every slot measures the same phi. The
    # rotation of each later slot's first data symbol starts from the phi of the slot before, which
    # is the same here, and the slot's own correlation arrives while it runs and must wait for it
    repeat = dict(l1=2, l2=11, comb=1, positions=(3, 6), groups=((0, 0), (0, 0)), taps=FR1_TAPS,
                  cfo_ppm=0.05, seed=1501, **fr1)
    cases["phi_repeat"] = [SlotSpec(4, 0, 4, 1, **repeat) for _ in range(3)]

    # revision C: noisy pi/2-BPSK slots at M = 12, 48 and 3,240. At M = 12 the storage order's parity
    # differs from the output index's, and two M = 48 slots write MOD as 64QAM and 16QAM, which the
    # mode bit overrides. The 5 dB slots have a flat channel, since the equalizer's noise gain in a
    # fade would saturate points there
    narrow = dict(l1=2, l2=11, cfo_ppm=0.03, pi2_bpsk=True, **fr2)
    cases["pi2_bpsk"] = [
        SlotSpec(32, 5, 1, 0, positions=(0, 4, 8, 13), groups=((1, 0), (1, 0)), taps=FLAT, snr_db=5.0,
                 seed=1601, **narrow),
        SlotSpec(32, 20, 4, 2, positions=(3, 6, 9, 12), groups=((2, 0), (2, 0)), taps=FR2_TAPS, snr_db=10.0,
                 seed=1602, **narrow),
        SlotSpec(275, 3, 270, 0, positions=(5, 9), groups=((6, 0), (21, 1)), beta=SQRT2, taps=FR2_TAPS,
                 snr_db=15.0, seed=1603, **narrow),
        SlotSpec(32, 31, 1, 0, comb=1, positions=(1, 7), groups=((3, 0), (3, 0)), taps=FR2_TAPS, snr_db=15.0,
                 seed=1604, **narrow),
        SlotSpec(32, 0, 4, 1, comb=1, positions=(0, 13), groups=((0, 0), (0, 0)), taps=FLAT, snr_db=5.0,
                 seed=1605, **narrow),
        SlotSpec(275, 0, 270, 0, positions=(4,), groups=((17, 0), (3, 1)), beta=SQRT2, taps=FLAT, snr_db=5.0,
                 seed=1606, **narrow),
    ]

    # revision C: a 16QAM, a pi/2-BPSK and a QPSK slot back to back, so that each set is written
    # while the slot before still has symbols in the IDFT. The last two differ in MODE alone, and the
    # pi/2-BPSK slot is at 6 dB because its points are QPSK points, which only noise across the QPSK
    # thresholds tells apart
    change = dict(l1=2, l2=11, positions=(3, 7, 12), taps=FR1_TAPS, cfo_ppm=0.05, **fr1)
    cases["mode_change"] = [
        SlotSpec(106, 3, 100, 1, groups=((5, 0), (19, 1)), pi2_bpsk=False, snr_db=20.0, seed=1701, **change),
        SlotSpec(106, 3, 100, 0, groups=((8, 1), (26, 0)), pi2_bpsk=True, snr_db=6.0, seed=1702, **change),
        SlotSpec(106, 3, 100, 0, groups=((13, 0), (2, 1)), pi2_bpsk=False, snr_db=20.0, seed=1703, **change),
    ]
    return cases


def case_revisions(specs):
    """Revisions whose records a case has: a case that writes MODE needs revision C."""
    if any(spec.pi2_bpsk is not None for spec in specs):
        return ("C",)
    return slice_model.REVISIONS


def register_writes(stimuli):
    """Every slot register for slot 0, then only what changes, each slot's writes tagged with its index."""
    current = {address: 0 for address in slice_model.write_mask("C")}
    writes = []
    for index, slot in enumerate(stimuli):
        values = {address: 0 for address in slice_model.SLOT_REGISTERS} if index == 0 else {}
        values.update(slot.registers)
        for address in sorted(values):
            if index == 0 or current[address] != values[address]:
                writes.append((index, address, values[address]))
                current[address] = values[address]
        if index == 0:
            writes.append((0, slice_model.IRQ_ENABLE, slice_model.IRQ_SLOT_DONE | slice_model.IRQ_FORMAT_ERROR))
            writes.append((0, slice_model.CTRL, 1))
    return writes


def build_case(specs):
    """The case's stimulus and each revision's records; results and trace are the first revision's."""
    stimuli = [stimulus.make_slot(spec) for spec in specs]
    writes = register_writes(stimuli)
    beats = []
    for slot in stimuli:
        beats.extend(stimulus.slot_beats(slot.symbols))
    runs = {}
    for revision in case_revisions(specs):
        model = slice_model.SliceModel(revision)
        results = model.run(writes, beats)
        if model.format_errors:
            raise slice_model.ModelError("the generated capture has format errors")
        runs[revision] = {"results": results, "trace": model.trace}
    first = runs[min(runs)]
    return {"specs": specs, "stimuli": stimuli, "writes": writes, "beats": beats, "runs": runs,
            "results": first["results"], "trace": first["trace"]}


def file_lines(case):
    regs = ["%016x" % (slot << 56 | address << 32 | data) for slot, address, data in case["writes"]]
    cap = ["%033x" % (tuser << 129 | tlast << 128 | tdata) for tuser, tlast, tdata in case["beats"]]
    counts = {len(run["results"]) for run in case["runs"].values()}
    if len(counts) != 1:
        raise slice_model.ModelError("the revisions give different numbers of result beats")
    lines = {"count.hex": ["%08x" % len(regs), "%08x" % len(cap), "%08x" % counts.pop()],
             "regs.hex": regs, "cap.hex": cap}
    for revision, run in case["runs"].items():
        lines[RECORD_FILES[revision]] = ["%033x" % (tuser << 129 | tlast << 128 | tdata)
                                         for tuser, tlast, tdata in run["results"]]
    return lines


def write_case(name, case, directory):
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    lines = file_lines(case)
    for filename, content in lines.items():
        with open(os.path.join(folder, filename), "w") as handle:
            handle.write("\n".join(content) + "\n")
    return {filename: len(content) for filename, content in lines.items()}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def describe_dmrs(spec):
    length = spec.size // 2
    mode = "table" if length < 36 else "ZC"
    groups = "/".join("%d,%d" % group for group in spec.groups)
    text = "%s %s" % (mode, groups)
    if spec.cyclic_shift:
        text += " cs %g" % spec.cyclic_shift
    return text


def readme(built, counts):
    out = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder but ``floorplan/`` and ``four_slice/`` is generated",
        "by ``python3 model/make_cases.py`` from fixed seeds, and the generator is",
        "committed with its output. The file format and the stimulus are described in",
        "the slice specification, section Reference model. ``floorplan/`` holds a",
        "hand-written script that turns one macro of a copy of the placed design, the",
        "bad input on which the floorplan check must fail. ``four_slice/`` holds a",
        "hand-written top of four slices and its functional constraints, in which the",
        "views check times the slices' Liberty views.",
        "",
        "Each case holds the records of every revision that can run it: ``res.hex`` for",
        "revision A, ``res_rb.hex`` for revision B and ``res_rc.hex`` for revision C. The",
        "testbench reads the file of the revision under test. A case that writes ``MODE``",
        "needs revision C and has only ``res_rc.hex``, and every other case has the same",
        "records in ``res_rc.hex`` as in ``res_rb.hex``.",
        "",
        "The columns give, per slot, the carrier and allocation in resource blocks, the",
        "IDFT size, the modulation, the DMRS positions ``L1/L2``, the data symbol count,",
        "the comb offset, the DMRS sequence (table or ZC mode, group and sequence number",
        "of each DMRS symbol, and any cyclic shift in turns per element), the DMRS",
        "amplitude ``beta`` relative to the data, the frequency error, and the SNR",
        "(``clean`` for none). The frequency error is given in ppm with the carrier",
        "frequency and the subcarrier spacing, and as the phase ``phi`` that it makes",
        "between the two DMRS symbols.",
        "",
    ]
    header = ["Slot", "Carrier", "RB_START", "RB_NUM", "M", "Modulation", "L1/L2", "Data", "Comb",
              "DMRS", "beta", "CFO", "phi (rad)", "SNR (dB)"]
    for name, case in built.items():
        out += [name, "-" * len(name), ""]
        rows = []
        for index, spec in enumerate(case["specs"]):
            cfo = "%g ppm, %g GHz, %g kHz" % (spec.cfo_ppm, spec.carrier_ghz, spec.scs_khz) if spec.cfo_ppm \
                else "0"
            modulation = slice_model.MODULATION_NAMES[spec.modulation]
            if spec.pi2_bpsk:
                modulation = "pi/2-BPSK" + ("" if spec.modulation == 0 else " (MOD %s)" % modulation)
            rows.append([index, spec.carrier_rb, spec.rb_start, spec.rb_num, spec.size,
                         modulation, "%d/%d" % (spec.l1, spec.l2),
                         len(spec.positions), spec.comb, describe_dmrs(spec),
                         "1" if spec.beta == 1.0 else "%.4f" % spec.beta, cfo,
                         "%.3f" % (2 * math.pi * spec.expected_phi()),
                         "clean" if spec.snr_db is None else "%g" % spec.snr_db])
        out += table(header, rows) + [""]
        count = counts[name]
        records = RECORD_FILES[min(case["runs"])]
        out += ["Lines: %d in regs.hex, %d in cap.hex, %d in %s." % (
            count["regs.hex"], count["cap.hex"], count[records], records), ""]
        if name in REVIEW_CASES:
            decoded = slice_model.decode_results(case["results"])
            rows = [[index, "%.4f" % slice_model.evm_percent(slot["error"], slot["reference"])]
                    for index, slot in enumerate(decoded)]
            out += ["The model's EVM of each slot, against the floor of %.1f%%:" % EVM_FLOOR, ""]
            out += table(["Slot", "EVM (%)"], rows) + [""]
        elif "A" not in case["runs"]:
            decoded = slice_model.decode_results(case["runs"]["C"]["results"])
            rows = [[index, "%.2f" % slice_model.evm_percent(slot["error"], slot["reference"])]
                    for index, slot in enumerate(decoded)]
            out += ["The model's EVM of each slot in revision C:", ""]
            out += table(["Slot", "EVM (%)"], rows) + [""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    cases = case_list()
    names = arguments.names or list(cases)
    built = {}
    counts = {}
    for name in names:
        built[name] = build_case(cases[name])
        counts[name] = write_case(name, built[name], arguments.out)
        print("%-12s %s" % (name, " ".join("%s %d" % item for item in counts[name].items())))
    if set(names) == set(cases):
        with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
            handle.write(readme(built, counts))


if __name__ == "__main__":
    main()
