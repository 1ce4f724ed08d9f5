# evm_slice

`evm_slice` is one slice of the uplink DFT-s-OFDM EVM analyzer in an NR
handset conformance tester's measurement ASIC. It takes a captured slot from
the tester's FFT front end, despreads the DMRS, estimates the channel and the
frequency error, equalizes, runs the mixed-radix IDFT (12 x 2^a x 3^b x 5^c
points, up to 3,240, four lanes), and reports EVM per symbol and per slot
with the in-band emission of every resource block. It is hardened as one flat
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 21 SRAMs.

![Final routed database of run r33 (`make final-picture`): cells coloured by unit, SRAMs outlined, wiring and the power grid not drawn](runs/r33_final_units.png)

The specification is in `doc/`: `doc/plan.rst` (design, floorplan, clocking,
budgets, revisions), `doc/interface.rst` (ports, registers, records, resets),
`doc/datapath.rst` (bit-exact arithmetic), `doc/idft.rst` (bank mapping and
pass schedule), `doc/model.rst` (reference model), `doc/design_review.rst`
(both reviews of the plan) and `doc/integration.rst` (hand-off views and
the four-slice top).

## State

Release 1.0 is not made, and nothing is signed off.

- **Latest layout and sign-off: run r33** (`runs/r33_rebuild_routed.rst`),
  main's RTL and flow built from synthesis at commits 712b690 to fa6fab6:
  routed with no marker, through both ECO passes, finished and streamed.
  Its sign-off (`make signoff` with revision A alone, at fa6fab6) gave
  **SIGNOFF FAIL**: 25 checks passed, and crossings, slack and clocks
  failed each on one item alone, its row in `signoff/pending` (set there
  by r29's failures), under which nothing failed. Commit 2313413 takes
  those rows out. No whole sign-off has run since, so none has passed.
  The project's own checks of the same run pass: scan shift through every
  chain, four-state reset, the clock report at SS, TT and FF (IDFT banks
  within 12.6 ps, SRAM lead at least 52.9 ps), the layout report and the
  views read back; so the rows for the clock report go too, and
  `signoff/pending` is empty. A run of the timing and crossings groups
  alone on the same database, with the rows gone, passes all nine of
  its checks (SIGNOFF PARTIAL).
- **Revisions B and C** have no sign-off on main's RTL. Their rows in
  `runs/signoff.csv` are from run r23, on the RTL before the two mends.
- Run r29 (commit b161e11), the layout before, failed crossings, slack
  (-40.2 ps) and port skew (57.3 ps); main's flow mends each cause: the
  scan stitching keeps a synchronizer's first stage off a chain's end, the
  tree stage clocks the IDFT lanes' 160 operand registers two balance
  buffers late (`flow/skew.tcl`), and each ECO pass takes balance buffers
  out above registers on port paths that lie more than 30 ps after the
  clock's mean (`flow/eco_port_clock.tcl`).

## Targets of revision A

Figures are from r33's sign-off (`make signoff NUM_CORES=12
SIGNOFF_REVISIONS=` at commit fa6fab6, on the flow's database) unless the
row names another run. Timing rests on the SRAM macros' typical-only view
with a 10% derate, so timing figures are estimates.

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Every symbol of back-to-back full-band slots (M = 3,240), DMRS and first data symbols included, at 4 lanes | at most 6,000 cycles | 5,768 cycles, the largest time of any one symbol from the accepted last beat of the symbol before it (the IDFT of a data symbol) | r33 sign-off, bench run `workload` |
| The same within the 120 kHz symbol | at most 8,900 cycles | 5,768 cycles | same |
| Bench runs bit-exact against the model | every run passes | the 12 runs of `design.json` in the bench check and the 8 directed runs in the coverage check, on the RTL; gatesim (24 items) on the final netlist | r33 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines (3,099 of 3,114), 98.3% of branches (1,126 of 1,146) | r33 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 14 of 20 caught; ten survivors, each traced in `tests/tb/survivors.rst`: five proved unobservable, one proved within its unit, one proved under an argued bound on the element spacing, three argued and not proved | r33 sign-off |
| Core clock at SS, placed, ideal clock | WNS no worse than -50 ps | -3.4 ps (estimate) | r33 placement |
| Setup at SS, routed and extracted | no negative slack | +12.0 ps (func) | r33 sign-off |
| Hold, routed and extracted | no negative slack | +4.3 ps | r33 sign-off |
| Clock-pin slew at TT | at most 60 ps | 30.1 ps | r33 sign-off |
| Port-path register skew | within 50 ps (5% of the period) of the mean | 30.4, 23.2 and 18.1 ps at SS, TT and FF (`u_evm.index[3][8]`) | r33 sign-off |
| SRAM clock lead over the mean register arrival | at least 40 ps at every corner | least lead 85.1, 65.9 and 52.9 ps at SS, TT and FF | r33 own clock report (`runs/r33_final_clock_*.txt`) |
| IDFT bank spread | at most 30 ps at every corner | 12.6, 11.0 and 10.0 ps at SS, TT and FF | r33 own clock report |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes; the sdc check passes | r33 sign-off |
| Starting utilization | 46% | 46.0% at floorplan | r30 |
| Outline | the specification's 83,000 um2 | 350.622 x 235.170 um, 82,456 um2 | r33 sign-off |
| Cells | the requirements' "about 50,000", corrected in the plan to about 111,000 at synthesis (`LANES` = 4) | 122,080 at synthesis, 10% over the plan's figure | r33 sign-off |
| Scan | 16 chains within one flop, lockup latch into `clk_core` | 16 chains; the lockup follows `u_rp_if.rp_rdata[1]`; the scan shift simulation of the final netlist passes | r33 own checks |
| Electrical | Liberty's limits | pass | r33 sign-off |
| Routing | no overflow, no routing violation, signals and clock on M1 to M7 | pass: no overflow, the routing and drc checks pass, no wire on M8 or M9 | r33 sign-off |
| DRC, LVS, equivalence, RTL match | sign-off checks pass | pass | r33 sign-off |
| Crossings | sign-off check passes | every item but the stale pending row passes | r33 sign-off |
| IR drop | at most 3% per rail | 1.83% on VDD, 2.07% on VSS | r33 sign-off |
| Power | reported | 173.5 mW at TT | r33 sign-off |

## Revisions B and C

Each revision is a functional ECO on the routed database of the revision
before. Their RTL patches and tests apply to main's sources, and their unit
benches pass there (CI). Neither has a sign-off on main's RTL.

| Revision | Change | State |
|---|---|---|
| B, `evm_slice-rb` | butterfly outputs round half to even | RTL patch and tests in `eco/rb`. On r33's database (`make eco-rb ECO_CORES=4`): 112 cells added, 401 nets routed in one window with no marker, filled and streamed; not signed off. Its latest sign-off, on r23's database before the mends (`runs/r23_functional_eco.rst`), failed the rtl check alone (748 registers and the clock pins of 20 SRAMs unmatched against B's RTL, cause not settled) |
| C, `evm_slice-rc` | pi/2-BPSK mode bit, on B | RTL patch and tests in `eco/rc`; function-level sign-off passes (r21). Not read on r29's database; on r23's its first routing window kept 647 markers |

## Open

A sign-off check that fails stands in `signoff/pending` with its figure; none stands there now.

- **Sign-off verdict.** r33's sign-off failed only on three stale pending
  rows, now gone; the next sign-off run has to read the rows as they are
  now and give SIGNOFF PASS before anything is signed off.
- **Repeatability.** At 12 threads detailed routing's first iteration
  found 26,923 markers in r23 against 26,566 in r22 on the same global
  route; r30's global route differed from r26's on the same inputs at 12
  threads. A fresh global-route estimate from written guides reads the
  clock about 150 ps earlier than the flow's own session; not explained.
  r33's tree stage put the useful skew on 31 clock nets (62 buffers) where
  r31's put it on 21 (42 buffers) from the same inputs, on another
  machine; which step first differs was not read.
- **Revisions B and C** on main's RTL (above): B's functional ECO is
  made on r33's database and not signed off; C is neither made nor signed
  off on it. The functional ECO has no timing repair.
- **Capture stream's inputs.** `u_cap_if` is placed 100 um or more from
  the west edge, among the channel estimator's cells (`runs/r33_final_units.png`),
  and its input paths carry hold buffers against the clock's spread
  from the port budgets' reference register: they were the worst setup
  paths of r31 and r32 and among them at r33's global route (-10.5 ps).
  No placement bound holds `u_cap_if` at its ports.
- **Size.** The requirements ask for about 50,000 cells; the block has
  122,080 at synthesis, about 45% of them in the IDFT, with `LANES` at 4,
  the smallest value that the bank mapping allows. The plan's size was
  corrected rather than the function cut (`doc/plan.rst`, Synthesized
  size).
- **Surviving mutants.** Three of the ten rest on arguments about slot
  timing across units, and the proof of `despread.sv:116` (x_last
  inverted) assumes that DMRS elements come at least two cycles apart,
  which is argued from `cap_if` and `seq` and seen in every bench run but
  not proved.

Known weaknesses, each listed with its reason in `runs/rtl_freeze.md`: three
surviving mutants whose arguments rest on slot timing across units, one
stray IDFT write after a core reset, and the flow's shift-mode timing, which
sees only the ungated registers because the kit's clock-gate views stop the
clock with `test_mode` held. The design's assertions are held off in the
top-level bench until the power-on reset has acted, since with random
start-up state the reset synchronizers can start released; an assertion
failure in that window would not be seen.

## Retired scripts

`retired/m8_trunk/` holds the three scripts of the clock trunk on M8 (runs
r27 and r28), which main's flow no longer uses: M8 resistance and
capacitance for the global route's estimates, the detailed router's layer
range, and the M8 obstructions outside the trunk nets' corridors. Neither
the build nor CI reads them. They run in the flow at commit e3c7198, where
they lie in `flow/`.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
KLayout, Verilator 5, Icarus Verilog, and Python 3 with NumPy. The ASAP7
platform is read from `$FLOW_HOME`.

## Build and test

- `make synth floorplan place tree cts grt route eco finish gds` runs the
  flow stage by stage into `build/evm_slice/` (`NUM_CORES`, default 8). A
  stage runs again only when the content of its inputs changes, and
  `SKIP_ECO=1` finishes without the ECO stage.
- `make signoff` builds revision A to its GDS and runs `signoff run` on it,
  while A's views and the functional ECOs of revisions B and C (each on the
  routed database of the revision before, with its views read back) are
  built beside it. Then come A's own checks (scan shift, four-state reset,
  clock report at each corner, layout report, views read back), and the
  sign-off, scan shift and clock report of B and C. It renews
  `runs/signoff.csv` (`SIGNOFF_ARGS=` compares with the committed
  file instead, and `SIGNOFF_REVISIONS=` leaves B and C out). In r22, at 12
  threads, revision A took about four hours to sign-off; in r23, on a
  slower machine, five and a half to the GDS. Detailed routing and the ECO
  stage's routing peak at 46 to 47 GB, so nothing else may run beside them.
  The ECO stage runs in two passes (`flow/settings/eco.tcl`). Pass 1
  repairs the routed database (`eco_1/eco_placed.odb`) and routes the
  changed nets in a window with every other wire kept (`5_3_eco.odb`);
  where they number more than 2,000, or the window stops or leaves a
  marker, it routes the whole design again, and markers left by that
  route fail the stage. Pass 2 repairs what such a whole-design
  route moved, on pass 1's extraction, and routes only its own changes in
  a window (`5_4_eco.odb`), which must end without markers; after a pass 1
  that kept its window it changes nothing.
- `make views` builds the hand-off views of the routed database in
  `BUILD_DIR` into `BUILD_DIR/views/`: GDS, netlist, LEF abstract, a Liberty
  view at SS, TT and FF (each written in a session with its corner alone),
  SPEF for each corner, and the constraints of each mode at each corner,
  which read no other file. `make views BUILD_DIR=build/evm_slice_rb` (or
  `_rc`) builds an ECO revision's views. `make views-check` reads them back
  (the abstract in OpenROAD, the Liberty views in a four-slice top in
  OpenSTA with the port budgets, the GDS in KLayout), `make
  views-check-broken` shows the check failing on broken copies, and
  `make views-all` builds and checks the views of every revision whose
  database exists. Views are built, not committed.
- Revisions B and C: `make eco-rb-src` (and `eco-rc-src`, built on B)
  copies the sources with the patches of `eco/rb` (`eco/rc`) applied into
  `build/evm_slice_rb/src`, `make eco-rb-synth` synthesizes the copy with
  the frozen synthesis script, `make eco-rb-units` runs the unit benches in
  it, and `make eco-rb` runs the physical ECO on the routed database of the
  revision before (or `ECO_BASE_DB`).
- `make check-floorplan` holds the placed design to the floorplan and scan
  targets, `make final-picture` draws the routed database by unit,
  `scripts/clock_branches.tcl` prints a built tree's register arrivals by
  clock gate, `scripts/congestion_map.py` draws the routing usage from the
  global route's guides, and `scripts/gds_picture.py` draws the signal
  layers of a streamed layout.
- `make formal-survivors` runs the SymbiYosys proofs of the surviving
  mutants in `tests/formal/` (about 7 minutes, outside CI), and
  `python3 model/make_cases.py` regenerates the test cases in
  `tests/cases/` from the model.
- The test command is `scripts/check.sh`, which CI runs through `.ci/run`:
  the lock, the model checks, every unit testbench, the four-state reset
  simulation, the unit testbenches of revisions B and C inside their source
  copies, `signoff run --only lock,design,bench,coverage,mutants`, the flow
  through placement, the floorplan check and its failure on a mis-oriented
  macro, the clock tree stage, the useful-skew script's stop on two bad
  late-register patterns, the scan shift simulation of its netlist and
  its failure on a broken chain, and `signoff run --early` on the placed
  database. It ends in a line `N passed, N failed`, and fails unless all 20
  steps report. A local run of the CI script on commit 03d2a12 passed its
  20 steps in 36 minutes on this machine, beside run r33's tree stage.
