#!/bin/bash
# unit bench of the IDFT against the model, its twiddle generator and the shared sine/cosine generator over all phases
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/idft
mkdir -p "$out"
lanes=${LANES:-4}

python3 tests/idft/make_vectors.py --revision A --clean "$out/clean.txt" "$out/vectors.txt"
python3 - <<'PY'
import sys
sys.path.insert(0, "model")
import idft
from numerics import sincos
with open("build/idft/sincos_expected.hex", "w") as handle:
    for phase in range(65536):
        c, s = sincos(phase)
        handle.write("%08x\n" % (((s & 0xFFFF) << 16) | (c & 0xFFFF)))
with open("build/idft/twiddle_expected.hex", "w") as handle:
    for phase in range(65536):
        value = 0
        for k, (operand, flip) in enumerate(idft.twiddle_operands(phase)):
            value |= (operand & 0xFFFF) << (16 * k) | int(flip) << (48 + k)
        handle.write("%013x\n" % value)
PY

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sincos_tb -Mdir "$out/obj_sincos" -o sincos_tb \
  rtl/sincos.sv tests/idft/sincos_tb.sv > "$out/verilate_sincos.log" 2>&1
"$out/obj_sincos/sincos_tb"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module twiddle_tb -Mdir "$out/obj_twiddle" -o twiddle_tb \
  rtl/idft_twiddle.sv tests/idft/twiddle_tb.sv > "$out/verilate_twiddle.log" 2>&1
"$out/obj_twiddle/twiddle_tb"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module idft_tb -GLANES="$lanes" -Mdir "$out/obj_idft" -o idft_tb \
  tests/idft/fakeram_256x64.sv tests/idft/icg_model.sv \
  rtl/sram_256x64.sv rtl/clock_gate.sv rtl/idft_twiddle.sv rtl/idft_round.sv rtl/idft_lane.sv \
  rtl/idft_storage.sv rtl/idft_load.sv rtl/idft_unload.sv rtl/idft_sequencer.sv rtl/idft.sv \
  tests/idft/idft_tb.sv > "$out/verilate_idft.log" 2>&1
"$out/obj_idft/idft_tb"
