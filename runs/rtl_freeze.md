# RTL changes after the freeze, and verification notes

The RTL is frozen at commit 68e4811, the RTL of r10, r11 and r13. From here
an RTL change names in its commit the report, review finding or failing test
that calls for it. Two have been made: commit 69676a1 loads `chest`'s
high-piece sign as one register, for the rtl check of r11 and r13, and
commit 0298dc5 stores only the upper ten bits of `seq`'s `active_last`,
whose low two bits synthesis held as constants, for the rtl check of r15
(above). The bench passes on the new RTL (16 of 16). A third, commit
4351fce, makes the capture port a register slice for r19's timing report:
`cap_tready` had run from the core reset synchronizer through the reset's
test bypass and buffer tree (-14.7 ps at sign-off, -64.5 ps placed), and
`cap_tvalid` through the handshake logic into the ready flop (-4.5 ps).
Every `cap_*` pin now drives a flop and `cap_tready` is a flop's output.
So that no beat is taken while the logic behind the port is in reset, the
synchronizer's output clears only the port's ready flop, and a pipeline
flop after it resets the rest of the core a cycle later. The core reset
therefore takes effect and ends three cycles after its pin instead of two
(`doc/interface.rst`, Resets). An earlier try had loaded the ready flop
from the synchronizer's first stage, which sign-off's crossings check
rejects, since a first stage may feed only the second. The bench passes
(16 of 16, workload 5,767 cycles as before), and the capture interface's
unit benches check at every edge that `cap_tready` is low while the core
reset is asserted, with directed resets at each phase of a slot.
The IDFT lanes' setup, which r11's report pointed at, is addressed in synthesis
instead.

- **Surviving mutants.** Eight survive the draw, the same at commits a7c0ee9,
  407468a and 68e4811 (the sign-off runs of r11 and r13): a reset constant of
  `u_dmrs_gen.outstanding`, the reset of `u_idft.u_unload.read_valid`,
  `out_last` stuck at 1 into `u_evm.sr_tag`, the start condition of
  `u_idft.u_sequencer.usize`, `zs_start_early` into `u_seq.ctx_carrier_rb`, a
  term of `u_emis_acc.u_store.busy`, `rst_n_q` stuck at 1 in a clock gate of
  `chest`'s weight addresses, and `u_cfo.norm_take`'s idle condition.
  `tests/tb/survivors.rst` traces each to the ports. Four are proved
  unobservable by k-induction (SymbiYosys) on the unit that holds them, or
  on the unit and its reader: the `outstanding`, `sr_tag`, `usize` and
  `busy` mutants. The `read_valid` mutant is proved within the unload and a
  model of the bank output registers. Each proof leaves a few facts about
  the units outside it to the RTL, and `tests/tb/survivors.rst` lists them.
  `make formal-survivors` runs the proofs (7 minutes at commit 2ebab1b,
  every task passing; not in CI), and each has a variant that was run once
  and seen to fail. Three stay open. The weight-address gate's proof holds
  only while no weight fetch meets a DMRS read, which `chest` asserts and
  which rests on slot timing across units (a bounded search in `chest`
  alone finds the merge write at another address in 11 steps). The
  `ctx_carrier_rb` and `norm_take` arguments rest on timing across six
  units over several slots, which no unit wrapper holds.
- **Fault found and fixed.** The directed run `full_carrier` (slots whose
  allocation fills a 4 RB carrier) found that a slot's first data symbol
  could be rotated by the previous slot's angle when it reached `cfo` before
  the slot's last DMRS element. `cfo` now counts the symbols that each angle
  serves (commit 1daf85c); the run and the unit bench's new orderings pass.
  Runs r05 and r06 were made before this fix.
- **Known weaknesses.** The emission-table run of the second review stalls the
  capture inside the next slot, so the wait for the table of two slots before
  is not exercised by it. After a core reset the IDFT sequencer's write
  latency is unknown until the first transform, so one stray write can reach
  an empty IDFT bank; every word is written before it is read. The tree's
  balance is made on the flow's placement estimate of the clock wires, and
  loosens with routed parasitics (r09). The tree builder's own latency
  balancing cannot be turned off (`-delay_buffer_derate 0` left 214 delay
  buffers in r08), so the flow takes its delay buffers out by name.
- **Tool finding.** Yosys's Verilog for a variable part-select write in
  `chest` read back wrongly under Verilator (zeros in the written lanes), so
  every bench run failed on the RTL as Yosys reads it, which is the first
  step of the mutants check. The RTL writes named lanes instead.
