# evm_slice

`evm_slice` is one slice of the uplink DFT-s-OFDM EVM analyzer in an NR
handset conformance tester's measurement ASIC. It takes a captured slot from
the tester's FFT front end, despreads the DMRS, estimates the channel and the
frequency error, equalizes, runs the mixed-radix IDFT (12 x 2^a x 3^b x 5^c
points, up to 3,240, four lanes), and reports EVM per symbol and per slot
with the in-band emission of every resource block. It is hardened as one flat
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 21 SRAMs.

![Final routed database of run r19 (`make final-picture`): cells coloured by unit, SRAMs outlined, wiring and the power grid not drawn](runs/r19_final_units.png)

The specification is in `doc/`: `doc/plan.rst` (design, floorplan, clocking,
budgets, revisions), `doc/interface.rst` (ports, registers, records, resets),
`doc/datapath.rst` (bit-exact arithmetic), `doc/idft.rst` (bank mapping and
pass schedule), `doc/model.rst` (reference model), `doc/design_review.rst`
(both reviews of the plan) and `doc/integration.rst`.

## State

Run r22 (`runs/r22_release.rst`, `make signoff NUM_CORES=12` in a clean
clone of commit 3f20f86) routed revision A with every fix above: sign-off
setup +3.5 ps and hold +7.2 ps, 25 checks passed, and slack, clocks and
electrical fail only because their pending rows (r19's) have nothing left
under them. The rows are still in `signoff/pending`, and sign-off has not
run again without them, so revision A is not signed off yet. The project's
clock report misses the IDFT bank spread at SS (37.9 ps against 30 ps);
the other own checks pass.

Revision A is not signed off. The last build from a clean checkout is r19
(`make signoff NUM_CORES=12` in a fresh clone: commit c2929e1 to the tree's
repair, ae7d870 for global and detailed routing, a86bd47 from the ECO
stage on, which changed no input of the stages before it). Its sign-off
gave SIGNOFF FAIL with 24 checks passed: setup misses by 4.5 ps on one
input path and 14.7 ps on the output `cap_tready`, hold by 1.0 ps at FF on
one endpoint, 12 pins exceed the slew limit, and 30 clock pins exceed the
clock slew limit at TT. The rtl check compared every register of the final
netlist with the RTL and failed only on its stale pending row, which is now
removed. Routing, DRC, LVS, equivalence, crossings, IR drop, the bench on
the netlists, coverage and mutants pass. Record `runs/r19_release.rst`,
check lines `runs/r19_signoff.txt`; the figures below come from r19 unless
they name another run.

Since r19 the causes of its misses have been worked on, and the fixes were
run together through global route in r21 (`runs/r21_integration.rst`), but
not yet routed or signed off. The capture port is a register slice, so
`cap_tready` and `cap_tvalid` no longer meet the reset tree or the handshake
logic (placed WNS -2.3 ps against r19's -64.5 ps). Scan chains are stitched
by clock gate, and the tree stage buffers registers that an SRAM column cuts
off from their leaf driver and balances the SRAM taps for SS and FF
together. Up to global route the flow then needs 5,692 hold buffers where
r19 needed 16,733, global route takes 23.5 minutes instead of 72 and ends at
setup -27.2 ps with hold +9.6 ps and no overflow, and the clock report
passes at SS and FF on the first route's parasitics. The flow's post-route
timing read TT and FF on other wire values than sign-off, since `read_spef`
without a corner annotates the first corner alone; with every corner read
by name it matches sign-off within 1.6 ps on r19's database
(`runs/r20_correlation.rst`), and the ECO's margins come from that. The ECO
repairs slew as well as timing. Synthesis and placement now rebuild byte for
byte (`runs/r20_repeatability.rst`). Revisions B and C exist as patches in
`eco/` with their tests, and pass sign-off's function checks; their
physical ECO is not finished (below).

![Routed layout of r19: M2 to M7, with the M5 to M7 straps of the grid; SRAMs white](runs/r19_layout.png)

| Target (the specification's) | Required | Measured | Source |
|---|---|---|---|
| Full-band symbol (M = 3,240) at 4 lanes | at most 6,000 cycles | 5,767 cycles | r19 sign-off, run `test=workload,case=workload` |
| Full-band symbol within the 120 kHz symbol | at most 8,900 cycles | 5,767 cycles | same |
| Bench runs bit-exact against the model | every run passes | 12 runs of `design.json` and 6 directed runs pass, on the RTL and (gatesim) on the synthesized and the final netlist | r19 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.2% of branches by the twelve runs alone | same |
| Mutants | 26 of 30, 14 of 20 in control | 86.7% of all and 75.0% of control caught by the twelve runs alone; eight survivors, the same as since r11, traced in `tests/tb/survivors.rst`: four proved unobservable, one proved within its unit, three argued and not proved | r19 sign-off; `make formal-survivors` |
| Core clock at SS, placed, ideal clock | WNS no worse than -50 ps | r21: -2.3 ps, TNS -0.01 ns (met; r19: -64.5 ps on `cap_tready`, before the capture port's register slice) | `runs/r21_integration.rst` |
| Setup at SS after routing (extracted) | no negative slack | r19: -4.5 ps on 1 endpoint (`cap_tvalid` into `u_cap_if.ready`) and -14.7 ps on the output `cap_tready`; -31.8 ps on 117 endpoints on the flow's extraction before the ECO stage, -9.7 ps on 2 after it. r15: -6.2 ps on 2 | r19 and r15 sign-off |
| Hold after routing (extracted) | no negative slack | r19: -1.0 ps at FF on 1 endpoint (`u_evm.sr_tag[7]` into `u_res_if.skid_data[101]`), both modes; TT and SS pass. r15: -15.2 ps at FF on 25 | r19 and r15 sign-off |
| Clock tree | clock gates balanced with their free branches; clock-pin slew at most 60 ps at TT | port registers within 13.1 ps of the mean at SS, 11.5 at TT and 11.6 at FF; clock-pin slew up to 74.4 ps at TT on 30 of 16,435 pins (miss; r15: 65.4 ps on 18); since r19 the tree stage keeps leaf nets from crossing SRAM columns, 47.1 ps at TT on the first global route's parasitics, not yet routed | r19 sign-off and `runs/r19_clock_TT.txt`; `runs/r20_clock_tree.rst` |
| SRAM clock lead over the mean register arrival | at least 40 ps, banks within 30 ps, every corner | SS: every SRAM 51.4 ps or more ahead, IDFT banks within 39.3 ps (miss); TT: every SRAM 40.4 ps or more ahead, banks within 29.9 ps; FF: eight SRAMs under 40 ps, the least 29.4 ps (`u_idft.u_buf1_bank0`, miss), banks within 28.8 ps. r21 on the first global route's parasitics: least lead 95.3 ps at SS and 51.9 ps at FF, banks within 10.4 and 26.7 ps (TT not reported); not yet routed | `runs/r19_clock_SS.txt` and the TT and FF reports; `runs/r21_integration.rst` |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes; sign-off's sdc check passes | r19 sign-off |
| SLVT share | at most 32% of cells | 2.3% of 140,193 | r19, `runs/r19_layout_report.txt` |
| Starting utilization | 46% | 46.0% at floorplan, 46.7% placed; 49.8% final | same |
| Cells | the requirements' "about 50,000", corrected in the plan to about 111,000 at synthesis (`LANES` = 4) | 110,839 at synthesis (sign-off's size check and the layout report pass); 140,193 at the end of r19, of which about 18,400 hold buffers | r19; layout report rerun on r19's databases with the planned 111,000 |
| Scan | 16 chains within one flop, lockup latch into `clk_core` | 16 chains of 1,027 or 1,028; the shift simulation passes on the final netlist (and in CI fails with a chain broken) | r19, `scripts/scan_shift.sh` |
| Crossings, structure, equivalence, LVS, gatesim, rtl | sign-off checks pass | pass (rtl failed only on its stale pending row: no compared register differs) | r19 sign-off |
| Signals on M1 to M7, M8 and M9 for power | no overflow, no routing violation | r19: global route without overflow (M2 34%, M3 29%, M4 18%); detailed routing 28,517 markers in its first iteration and none after its seventh; the ECO's routing of the whole design 28,720 in its first and none after its fifth; sign-off's routing check passes | `runs/r19_release.rst`, `runs/r19_congestion.png` |
| DRC | clean | pass on the 161 windows of 805 that the deck samples; no router marker | r19 sign-off |
| Static IR drop per rail | at most 3% | 1.85% on VDD, 1.70% on VSS | r19 sign-off, feed points at the plan's bumps |
| Electrical | Liberty's limits | 12 pins over the 320 ps slew limit, up to 347.2 ps at SS (miss; r15 passed); since r19 placement bounds fanout at 24 and the ECO repairs slew, with no pin over 320 ps before its routing on r19's database | r19 sign-off; `runs/r20_correlation.rst` |
| Cells added or moved per ECO | at most 400 | the timing ECO of the base revision: 1,701 in r19 at 10 ps margins (1,687 buffers, 14 resized), 535 with the slew repair and the correlated margins on r19's database (not routed). Revision B's physical ECO on r19's database: 163 added, 23 removed, none moved, two of three routing windows done, 4 shorts left. Revision C: 106 added (10 flops), none moved, placed, not routed | `runs/r19_release.rst`, `runs/r20_correlation.rst`, `runs/r21_functional_eco.rst` |

### Open

- **Not signed off since r19.** Every fix below is run through global
  route at most (r21). Detailed routing, the ECO, extraction and sign-off
  of the fixed flow are the next run.
- **Timing.** r19 misses setup by 4.5 ps on `cap_tvalid` and 14.7 ps on
  `cap_tready`, both now registered at the pins, and hold by 1.0 ps at FF
  on `u_evm.sr_tag[7]` into `u_res_if.skid_data[101]`, which the flow's
  fast corner had read on the wrong parasitics (+13.7 ps; -0.98 ps with
  every corner read, as sign-off). At r21's global route the worst setup
  endpoints are lane 3's `operand_im` register in the IDFT (-27.2 ps),
  whose launch register hangs under a clone of the IDFT clock gate on a
  later branch than its capture register (107 ps later on wire estimates
  from placement; the registers' late arrivals spread over 51.9 ps on the
  first route's parasitics), on a twenty-gate path, and the capture port's
  new data registers
  (-20.2 ps), where six hold buffers meet the ports' minimum input delay of
  0 against the derated clock and take the setup margin. The tree's
  changes cost setup after its repair (TNS -0.99 ns against -0.55 ns
  without them), and a trial of a shallower tree lost more
  (`runs/r21_tree_depth.rst`).
- **Electrical and clock slew on routed parasitics.** The causes of r19's
  two misses are traced and fixed (placement's repair drove 34 loads 46 um
  apart from one buffer with no fanout bound; a leaf net crossed an SRAM
  column with 105 um of wire for a 48 um span), and judged on estimated and
  global-route parasitics only.
- **Tree depth.** Mean late arrival is 638.2 ps at SS on r21's first
  route. Two-gate branches, `u_eq`'s deepest branch and two late bank taps
  set the target (`runs/r20_clock_tree.rst`).
- **ECO stage of the base revision.** It still routes the whole design
  again (71 minutes, 48.7 GB in r19). Its repair adds 535 cells on r19's
  database, over the 400 that the specification allows a functional ECO,
  and hold repair stops at its buffer bound 2 ps short of its margin.
- **Functional ECOs.** Revisions B and C pass lock, design, size, bench,
  coverage and mutants at function level (`runs/r21_revisions_function.rst`),
  and their unit benches run in CI. The ECO engine (`make eco-rb`,
  `make eco-rc`, `flow/eco_functional.sh`) finds the changed registers by
  function, copies in only what differs with every old cell locked, and
  routes only the changed nets, in windows. On r19's database (with r19's
  RTL and B's patch, since the RTL has changed since r19) revision B adds
  163 cells and removes 23; two of its three windows routed, the second
  leaving 4 shorts at pin access over new cells. Revision C adds 106 cells
  with its 10 flops joined to existing clock leaves and chains (chains
  still within one flop), placed and not routed
  (`runs/r21_functional_eco.rst`). The likely cause of the DRT-1231 stops,
  access points derived once per cell group from its first member, is read
  from the router's source and not reproduced
  (`runs/r20_incremental_eco.rst`). No revision has a routed database,
  views or sign-off.
- **Hand-off views.** Built and read back for revision A from r19's
  database (`make views-check`), not for B and C. The Liberty views are
  optimistic on inputs against flat timing, so the top must be timed flat
  (`doc/integration.rst`).
- **Shift mode in the flow's timer.** With `test_mode` held at 1 the kit's
  clock-gate views stop the clock, so the flow times only the ungated
  registers in shift mode; sign-off times all of them.
- **Size.** The requirements ask for about 50,000 cells. The block has
  111,031 at synthesis (r21), about half of them in the IDFT, with `LANES`
  at 4, the smallest value that the bank mapping allows. The first estimate
  left out control and storage flops and the pipeline stages that 1.0 GHz
  needs, so the plan's size was corrected to about 111,000 cells at
  synthesis rather than cutting the function (`doc/plan.rst`, Synthesized
  size).

Closed since r19: the placed target (-2.3 ps in r21), the repeatability of
synthesis and placement (two syntheses byte-identical across checkouts,
folders, environments and thread counts; placements identical at two and
four threads), and the planned size.

### RTL freeze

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
  reset, clock report at each corner, layout report), and renews
  `runs/signoff.csv`, which the command writes and its record check reads
  (`SIGNOFF_ARGS=` compares with the committed file instead). `SKIP_ECO=1`
  finishes the routed database without the ECO stage. At 12 threads r19
  took about five and a half hours: synthesis to the tree's repair 37
  minutes, global route 72 (most of it hold repair), detailed routing 86
  (48.4 GB), the ECO stage 78 (its repair 7 minutes, then the whole design
  routed again in a session of its own, `flow/eco_route.tcl`, 48.7 GB),
  finishing and views 7, the sign-off 41 and the project's checks 10.
  Detailed routing and the ECO's routing peak at 45 to 49 GB, all of this
  machine's memory and some swap: run nothing else beside them. In r21,
  with scan stitched by clock gate, the tree's repair took 6.7 minutes and
  global route 23.5 (5.4 GB).
- `make views` builds the hand-off views of the routed database in
  `BUILD_DIR` into `BUILD_DIR/views/`: the GDS, the netlist, the LEF
  abstract, a Liberty timing view at SS, TT and FF (`evm_slice_SS.lib` and
  so on, each written in a session with its corner alone), SPEF for each
  corner (one extraction, since the kit's rules hold one corner), and the
  constraints of each mode at each corner (`evm_slice_func_TT.sdc` and so
  on), which read no other file. Revision A's views come from
  `build/evm_slice/`, after the flow where its inputs have changed.
  `make views BUILD_DIR=build/evm_slice_rb` (or `_rc`) builds an ECO
  revision's views from the `6_final.odb` and `6_final.gds` that its ECO
  stage writes there, and `VIEW_DB_FROM_FLOW=0` does the same for a copy of
  any run's database. `make views-check` reads the views back
  (`scripts/views_check.sh`: the abstract in OpenROAD, the three Liberty
  views in a four-slice top in OpenSTA with the port budgets, and the GDS
  in KLayout), `make views-all` builds and checks the views of every
  revision whose database exists, `make views-check-broken` shows the check
  failing on broken copies, and `make views-flat` times one slice flat from
  its views. The views of run r19 took 11 minutes at two threads. They are
  built, not committed, and `doc/integration.rst` describes them.
- `scripts/clock_branches.tcl` prints a built tree's register arrivals by
  the chain of clock gates above them, `scripts/congestion_map.py` draws the
  routing usage from the global route's guides, and `scripts/gds_picture.py`
  draws the signal layers of a streamed layout.
- `make check-floorplan` holds the placed design to the floorplan and scan
  targets.
- Revisions B and C: `make eco-rb-src` (and `eco-rc-src`, built on B)
  copies the sources with the patches of `eco/rb` (`eco/rc`) applied into
  `build/evm_slice_rb/src`, `make eco-rb-synth` synthesizes the copy with
  the frozen synthesis script, `make eco-rb-units` runs the unit benches in
  it, and `make eco-rb` runs the physical ECO on the routed database of the
  revision before (or `ECO_BASE_DB`), writing `build/evm_slice_rb/6_final.odb`
  for `signoff/evm_slice_rb.toml`.
- `make formal-survivors` runs the SymbiYosys proofs of the surviving
  mutants in `tests/formal/` (about 7 minutes, outside CI).
- `python3 model/make_cases.py` regenerates the test cases in
  `tests/cases/` from the model.
- The test command is `scripts/check.sh`, which CI runs through `.ci/run`:
  the lock, the model checks (the IDFT model's also with revision B's
  rounding), every unit testbench, the four-state reset
  simulation (`tb/reset_4state/run.sh`, Icarus), the unit testbenches of
  revisions B and C inside their source copies (`make eco-rb-units` and
  `make eco-rc-units`), `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement, the
  floorplan check and its failure on a mis-oriented macro, the clock tree
  stage, the scan shift simulation of its netlist and its failure on a broken
  chain, and `signoff run --early` on the placed database. It ends in a line
  `N passed, N failed` with the run's time. The function checks and the
  flow run side by side, eight threads each, and the run fails unless all 19
  steps report. A local run of the CI script on commit 536010f passed its
  19 steps in 16 minutes (the function group's two
  revision steps take about 3 minutes); the CI run of the last landing,
  commit cf97c5c, took 24 minutes.
