# evm_slice

`evm_slice` is one slice of the uplink DFT-s-OFDM EVM analyzer in an NR
handset conformance tester's measurement ASIC. It takes a captured slot from
the tester's FFT front end, despreads the DMRS, estimates the channel and the
frequency error, equalizes, runs the mixed-radix IDFT (12 x 2^a x 3^b x 5^c
points, up to 3,240, four lanes), and reports EVM per symbol and per slot
with the in-band emission of every resource block. It is hardened as one flat
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 21 SRAMs.

![Placed layout, run r09 (RTL 407468a): macros grey, cells coloured by unit](runs/place.png)

The specification is in `doc/`: `doc/plan.rst` (design, floorplan, clocking,
budgets, revisions), `doc/interface.rst` (ports, registers, records, resets),
`doc/datapath.rst` (bit-exact arithmetic), `doc/idft.rst` (bank mapping and
pass schedule), `doc/model.rst` (reference model), `doc/design_review.rst`
(both reviews of the plan) and `doc/integration.rst`.

## State

Revision A is in its first implementation pass, and is not signed off. The RTL
is not frozen. The latest run, r09 (RTL of commit 407468a, flow of commits
ec4c3db to b52b825), went through the clock tree, its repair and global
routing with no overflow. Its detailed routing was stopped at the end of the
session after three of its iterations, with 2,376 violations left, so no run
has yet a routed database, GDS, hand-off views or a whole `signoff run`. The
RTL at the head of the branch adds to r09's the lanes' select copies of commit
68e4811, which r10 placed (-60.8 ps, a fifth of r09's total negative slack)
and took through the tree stage, but not further.
Each figure below names the run or commit it comes from.

| Target (the specification's) | Required | Measured | Source |
|---|---|---|---|
| Full-band symbol (M = 3,240) at 4 lanes | at most 6,000 cycles | 5,767 cycles | `signoff run --only bench`, run `test=workload,case=workload` |
| Full-band symbol within the 120 kHz symbol | at most 8,900 cycles | 5,767 cycles | same run |
| Bench runs bit-exact against the model | every run passes | 12 runs of `design.json` and 6 directed runs pass | `signoff run --only lock,design,bench,coverage,mutants`, commit 407468a |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches (98.2% by the twelve runs alone) | same run |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 75% (86.7% and 75% by the twelve runs alone), eight survivors (below) | same run |
| Core clock at SS, placed, ideal clock | WNS no worse than -50 ps | -60.8 ps, 216 endpoints, TNS -2.78 ns (r10, RTL 68e4811); -64.9 ps, 470 endpoints, TNS -14.5 ns in r09 | `runs/r10_lane_selects.rst`, `runs/r09_balanced_tree.rst` |
| Core clock at SS after the clock tree | no negative slack at sign-off | -96.7 ps, 552 endpoints, after 400 iterations of repair (r09; r06: -100.1 ps) | `runs/r09_balanced_tree.rst` |
| Hold after the clock tree | no negative slack at sign-off | 1 endpoint, -0.4 ps, after 10,577 hold buffers (r09; r06: 948 endpoints left) | same |
| Clock tree | clock gates balanced with their free branches | registers from 533 to 586 ps at SS, mean 565.2 ps (r09, the flow's estimate, `runs/r09_clock_branches.txt`; r06: 655 ps, r08: branches 180 ps apart) | same |
| SRAM clock lead over the mean register arrival | at least 40 ps, banks within 30 ps | 55.7 to 92.0 ps at SS, IDFT banks within 25.3 ps (r09, the flow's estimate); not yet measured on extracted parasitics at every corner | same |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes | `constraints/` |
| SLVT share | at most 32% of cells | 2.1% (r09 placement) | same |
| Starting utilization | 46% | 46.0% at floorplan, 47.6% placed (r09) | same |
| Cells | about 50,000; at most 100,000 as placed | 108,667 at synthesis (r09); 119,556 placed and 134,471 after the tree's repair (r09) | `runs/synth_cells.txt`, `runs/r09_balanced_tree.rst` |
| Scan | 16 chains within one flop, lockup latch into `clk_core` | 16 chains of 1,022 (r09), `scan_lockup_15`; the shift simulation passes on r09's clock-tree netlist, and fails with chain 15 broken (CI) | `scripts/scan_shift.sh` |
| Crossings and structure | sign-off checks pass | pass on r05's clock-tree database; not run on r09 | `signoff run --only crossings,structure` |
| Signals on M1 to M7, M8 and M9 for power | | global route on M2 to M7 with no overflow, 15.6% of the resource (r09); congestion picture `runs/r09_congestion.png`; detailed routing stopped after three iterations with 2,376 violations (35,040 after the first, mostly on M2 and M3) | `runs/r09_balanced_tree.rst` |
| Static IR drop per rail | at most 3% | not run; feed points at the plan's bumps are in `signoff/evm_slice.bumps.toml` | |
| Cells added or moved per ECO | at most 400 | not run | |

### Open

- **Timing.** The clock tree is no longer the blocker: in r09 the registers'
  arrivals lie within 50 ps of each other at SS (mean 565 ps), and hold after
  the tree's repair is clean but for one endpoint. Setup is not: -96.7 ps
  after the tree and -225.5 ps at global route (1,289 endpoints, before any repair of that stage). The limiting paths are
  `cap_tready` (`ready & rst_n`, with the synchronized core reset coming from
  the middle of the core through its buffer tree) and, in the IDFT lanes, each
  lane's `control` register into its `operand_re` and `operand_im` registers (a
  select with a fanout of about forty), with the lanes' output sums behind them.
  The lanes' output-sum selects are now registered in three kept copies
  (commit 68e4811: proven equal to the old lane by Yosys for two of its four
  parameter sets, equal over 8 million random cycles in all four, and passing
  the bench, the unit benches, the four-state simulation, coverage and mutants), and r10
  placed it at -60.8 ps with a fifth of r09's total negative slack; the lanes'
  butterfly registers are now the worst. For `cap_tready`,
  a version driven by a flop of `cap_if` with the same value in every cycle
  needs the reset synchronizer's first stage as its next value, and that
  stage may feed nothing but the second (the sign-off crossings check fails
  it), so it was not taken; a third synchronizer stage would allow it at the
  cost of one more cycle of reset latency, a change to the interface. With global-route
  parasitics the tree's balance, made on the flow's M5 estimate, loosens, and
  hold misses return: 1,584 endpoints, worst -89.9 ps, in the database that
  went to detailed routing, whose repair now falls to the ECO stage.
- **Placed timing.** The placed margin is not held: -34.3 ps (r06), -76.2 ps
  (r07), -64.9 ps (r09), -60.8 ps (r10), on RTL that differs little;
  placement moves by some 20 ps with the thread count alone (r08).
- **Size.** About 108,700 cells at synthesis against the planned 50,000 (the
  IDFT 53,450 of them, `LANES` = 4, the smallest value allowed). The
  specification's ceiling is 100,000 cells as placed (twice the plan); r09
  placed 119,556 and had 134,471 after the tree's repair, over it. The plan's
  50,000 rested on estimates of 5,000 cells a lane and 12,000 for the channel
  estimate, equalizer and frequency error, which the function at 1.0 GHz does
  not fit; the planned size is being corrected rather than the function.
  `scripts/layout_report.py` reports the miss.
- **Not yet run:** detailed routing to the end (it needs about 44 GB at
  13 threads, and peaked at 46.3 GB of the machine's 47), the ECO stage on the routed database
  (`make eco`, written, never run), fill, the stream and the hand-off views of
  a routed design (`make finish gds views` ran to the end only on a placed
  database, as a trial of the scripts), the clock report on extracted
  parasitics at each corner, the static IR drop, power, DRC, LVS and a whole
  `signoff run`. RTL freeze is not declared.
- **Surviving mutants.** Eight survive the draw of commit 407468a, the same as
  at a7c0ee9: a reset constant of `u_dmrs_gen.outstanding`, the reset of
  `u_idft.u_unload.read_valid`, `out_last` stuck at 1 into `u_evm.sr_tag`, the
  start condition of `u_idft.u_sequencer.usize`, `zs_start_early` into
  `u_seq.ctx_carrier_rb`, a term of `u_emis_acc.u_store.busy`, `rst_n_q` stuck
  at 1 in a clock gate of `chest`'s weight addresses, and `u_cfo.norm_take`'s
  idle condition. Reading the RTL, none of these changes what the ports see
  (they add idle clock edges, or change a register that is reloaded before it
  is read); no proof of that has been run, so they stay listed.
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

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
KLayout, Verilator 5, Icarus Verilog, and Python 3 with NumPy. The ASAP7
platform is read from `$FLOW_HOME`.

## Build and test

- `make synth floorplan place tree cts grt route eco finish gds` runs the flow
  stage by stage into `build/evm_slice/` (`NUM_CORES`, default 8); each stage
  runs again only when the content of its inputs changes. `make` builds the
  hand-off views (`views`: SPEF, Liberty at SS, TT and FF one corner a
  session, LEF abstract, netlist, SDC and GDS), and `make signoff` runs
  `signoff run` in full with the project's own checks (scan shift, four-state
  reset, clock report at each corner, layout report). Detailed routing of this
  design needs about 44 GB at 13 threads (r09), nearly all of this machine's
  memory: run nothing else beside it.
- `scripts/clock_branches.tcl` prints a built tree's register arrivals by
  the chain of clock gates above them, `scripts/congestion_map.py` draws the
  routing usage from the global route's guides, and `scripts/gds_picture.py`
  draws a streamed layout.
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
  The CI run of the last landing (commit 6276fc0) passed in 76 minutes. The
  tree stage now also splits and balances the tree (about three minutes more).
