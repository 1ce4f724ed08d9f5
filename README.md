# evm_slice

`evm_slice` is one slice of the uplink DFT-s-OFDM EVM analyzer in an NR
handset conformance tester's measurement ASIC. It takes a captured slot from
the tester's FFT front end, despreads the DMRS, estimates the channel and the
frequency error, equalizes, runs the mixed-radix IDFT (12 x 2^a x 3^b x 5^c
points, up to 3,240, four lanes), and reports EVM per symbol and per slot
with the in-band emission of every resource block. It is hardened as one flat
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 21 SRAMs.

![Placed layout, run r06 (RTL 83dcb69): macros grey, cells coloured by unit](runs/place.png)

The specification is in `doc/`: `doc/plan.rst` (design, floorplan, clocking,
budgets, revisions), `doc/interface.rst` (ports, registers, records, resets),
`doc/datapath.rst` (bit-exact arithmetic), `doc/idft.rst` (bank mapping and
pass schedule), `doc/model.rst` (reference model), `doc/design_review.rst`
(both reviews of the plan) and `doc/integration.rst`.

## State

Revision A is in its first implementation pass, and is not signed off. The RTL
is not frozen. The flow has run from synthesis through the clock tree, its
repair and global routing (run r06, no overflow); detailed routing, fill, the
stream and the hand-off views are scripted (`make route finish gds views`,
`make signoff`) but have not run, because no run has yet reached a clock tree
whose timing is near its target.
Each figure below names the run or commit it comes from.

| Target (the specification's) | Required | Measured | Source |
|---|---|---|---|
| Full-band symbol (M = 3,240) at 4 lanes | at most 6,000 cycles | 5,767 cycles | `signoff run --only bench`, run `test=workload,case=workload` |
| Full-band symbol within the 120 kHz symbol | at most 8,900 cycles | 5,767 cycles | same run |
| Bench runs bit-exact against the model | every run passes | 12 runs of `design.json` and 6 directed runs pass | `signoff run --only lock,design,bench,coverage,mutants`, commit a7c0ee9 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches (98.2% by the twelve runs alone) | same run |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 75% (86.7% and 75% by the twelve runs alone), eight survivors (below) | same run |
| Core clock at SS, placed, ideal clock | WNS no worse than -50 ps | -34.3 ps, 230 endpoints (r06); -76.2 ps, 519 endpoints, in r07, whose RTL differs only in `cfo` | `runs/r06_gate_reset_and_lane.rst`, `runs/r07_placement_check.rst` |
| Core clock at SS after the clock tree | no negative slack at sign-off | -100.1 ps, 513 endpoints, after 400 iterations of repair (r06); -163.0 ps in r05 | `runs/r06_gate_reset_and_lane.rst` |
| Hold after the clock tree | no negative slack at sign-off | 948 endpoints, worst -92.1 ps, left by hold repair (r06; 7,413 before it) | same |
| SRAM clock lead over the mean register arrival | at least 40 ps, banks within 30 ps | 54 to 110 ps at SS; IDFT banks spread 54.8 ps (r05, the flow's estimate); the clock report at each corner is not run on a routed tree | `runs/r05_first_clock_tree.rst` |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes | `constraints/` |
| SLVT share | at most 32% of cells | 2.9% (r06 placement) | `runs/r06_gate_reset_and_lane.rst` |
| Starting utilization | 46% | 46.0% at floorplan, 47.6% placed (r06) | same |
| Cells | about 50,000 | 108,981 at synthesis (r05, RTL a3e0e95); 107,891 at a later RTL | `runs/synth_cells.txt` |
| Scan | 16 chains within one flop, lockup latch into `clk_core` | 16 chains of 1,007 and 1,008, `scan_lockup_15` (r05); the shift simulation passes on the clock-tree netlist of the clean-clone CI run of 82bf140, and fails there with chain 15 broken | `scripts/scan_shift.sh` |
| Crossings and structure | sign-off checks pass | pass on r05's clock-tree database | `signoff run --only crossings,structure` |
| Signals on M1 to M7, M8 and M9 for power | | global route on M2 to M7 with no overflow, 15.4% of the resource (r06); not routed in detail | `runs/r06_gate_reset_and_lane.rst` |
| Static IR drop per rail | at most 3% | not run; feed points at the plan's bumps are in `signoff/evm_slice.bumps.toml` | |
| Cells added or moved per ECO | at most 400 | not run | |

### Open

- **Clock tree and timing.** In r05 the tree builder balanced the gated
  branches with chains of delay buffers and left a mean register arrival of
  597 ps, with leaf nets from 522 to 690 ps. The unit clock gates are clocked
  250 to 470 ps before their registers, and their enables took the
  synchronized reset through its whole buffer tree, so the gating checks
  missed by up to 364 ps; the gates now take the reset through a flop of their
  own (commit 1f39eab), and in r06 no gating check is among the worst paths.
  The tree is still about 650 ps deep (r06); the skew between its branches and
  the 5% derate on it cost the lanes about 90 ps against placement and leave
  948 hold endpoints after repair. Padding the early leaves, or moving gates
  to other taps, made hold worse (r05 record). The next step is a
  shallower tree (fewer levels of gating), then bounded hold repair, then
  routing.
- **Placed timing.** With the lanes' Booth digits and operand select
  registered (commit aac7a5b), r06 places at -34.3 ps (230 endpoints), inside
  the 5% target, but r07, whose RTL adds only the `cfo` fix, places at
  -76.2 ps (519 endpoints): the margin is not held. `cap_tready`
  (`ready & rst_n`), the register block's phase-table writes, the sequencer's
  `theta` and the lanes' output-sum select are the limiting paths. After the
  tree the lanes lose about 90 ps more to the skew between leaves.
- **Size.** 108,981 cells at synthesis against the planned 50,000 (the IDFT
  53,450 of them, `LANES` = 4, the smallest value allowed). The
  specification's ceiling is 100,000 cells as placed (twice the plan); r06
  placed 118,516 cells and had 136,632 after the tree's hold repair, over it. The plan's 50,000 rested on estimates of 5,000
  cells a lane and 12,000 for the channel estimate, equalizer and frequency
  error, which the function at 1.0 GHz does not fit; the planned size is being
  corrected rather than the function. `scripts/layout_report.py` reports the
  miss.
- **Not yet run:** global and detailed routing, fill, GDS, the hand-off views,
  the clock report at each corner, the static IR drop, power, DRC and LVS, and
  a whole `signoff run`. RTL freeze is not declared.
- **Surviving mutants.** The directed run `decision_edge` (points next to a
  256QAM decision threshold) kills one survivor of the earlier draw. Eight
  survive the draw of commit a7c0ee9: a reset constant of
  `u_dmrs_gen.outstanding`, the reset of `u_idft.u_unload.read_valid`,
  `out_last` stuck at 1 into `u_evm.sr_tag`, the start condition of
  `u_idft.u_sequencer.usize`, `zs_start_early` into `u_seq.ctx_carrier_rb`,
  a term of `u_emis_acc.u_store.busy`, `rst_n_q` stuck at 1 in a clock gate
  of `chest`'s weight addresses, and `u_cfo.norm_take`'s idle condition
  (killed by `phi_repeat` only while the fault below was in the RTL). Reading
  the RTL, none of these changes what the ports see (they add idle clock
  edges, or change a register that is reloaded before it is read); no proof
  of that has been run, so they stay listed.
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
  an empty IDFT bank; every word is written before it is read.
- **Tool finding.** Yosys's Verilog for a variable part-select write in
  `chest` read back wrongly under Verilator (zeros in the written lanes), so
  every bench run failed on the RTL as Yosys reads it, which is the first
  step of the mutants check. The RTL writes named lanes instead.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
KLayout, Verilator 5, Icarus Verilog, and Python 3 with NumPy. The ASAP7
platform is read from `$FLOW_HOME`.

## Build and test

- `make synth floorplan place tree cts grt route finish gds` runs the flow
  stage by stage into `build/evm_slice/` (`NUM_CORES`, default 8); each stage
  runs again only when the content of its inputs changes. `make` builds the
  hand-off views (`views`: SPEF, Liberty at SS, TT and FF one corner a
  session, LEF abstract, netlist, SDC and GDS), and `make signoff` runs
  `signoff run` in full with the project's own checks (scan shift, four-state
  reset, clock report at each corner, layout report).
- `make check-floorplan` holds the placed design to the floorplan and scan
  targets.
- `python3 model/make_cases.py` regenerates the test cases in
  `tests/cases/` from the model.
- The test command is `scripts/check.sh`, which CI runs through `.ci/run`:
  the lock, the model checks, every unit testbench, the four-state reset
  simulation (`tb/reset_4state/run.sh`, Icarus), `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement, the
  floorplan check and its failure on a mis-oriented macro, the clock tree
  stage, the scan shift simulation of its netlist and its failure on a broken
  chain, and `signoff run --early` on the placed database. It ends in a line
  `N passed, N failed`.
  A run of `.ci/run` from a clean clone of commit 82bf140 took 69 minutes
  and passed 15 of its 16 steps; the sign-off function step failed on the
  `full_carrier` run, whose fault is fixed in commit 1daf85c, and that step
  passes on commit a7c0ee9.
