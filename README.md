# evm_slice

`evm_slice` is one slice of the uplink DFT-s-OFDM EVM analyzer in an NR
handset conformance tester's measurement ASIC. It takes a captured slot from
the tester's FFT front end, despreads the DMRS, estimates the channel and the
frequency error, equalizes, runs the mixed-radix IDFT (12 x 2^a x 3^b x 5^c
points, up to 3,240, four lanes), and reports EVM per symbol and per slot
with the in-band emission of every resource block. It is hardened as one flat
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 21 SRAMs.

![Final routed database of run r29, the mended RTL (`make final-picture`): cells coloured by unit, SRAMs outlined, wiring and the power grid not drawn](runs/r29_final_units.png)

The specification is in `doc/`: `doc/plan.rst` (design, floorplan, clocking,
budgets, revisions), `doc/interface.rst` (ports, registers, records, resets),
`doc/datapath.rst` (bit-exact arithmetic), `doc/idft.rst` (bank mapping and
pass schedule), `doc/model.rst` (reference model), `doc/design_review.rst`
(both reviews of the plan) and `doc/integration.rst` (hand-off views and
the four-slice top).

## Targets of revision A

Figures come from run r29 (`runs/r29_signoff.rst`): `make signoff
NUM_CORES=12` in a clean clone at commit b161e11, whose stages up to the
routing stage are those of run r26 (the same input hashes), on main's RTL.
Its sign-off gave **SIGNOFF FAIL** (25 checks passed; crossings, slack and
clocks failed). The machine that held its build was replaced before the
project's own checks and revisions B and C had been read, so those figures
are not given. Function-level figures come from the same sign-off (bench,
coverage and mutants pass), and from a local run of the CI script on
commit 7d03c23. Timing figures rest on the SRAM macros' typical-only view
with a 10% derate, so they are estimates.

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Every symbol of back-to-back full-band slots (M = 3,240), DMRS and first data symbols included, at 4 lanes | at most 6,000 cycles | 5,768 cycles, the largest time of any one symbol from the accepted last beat of the symbol before it (the IDFT of a data symbol); DMRS symbols take 3,300 and first data symbols at most 3,431 | r29 sign-off, bench run `workload` |
| The same within the 120 kHz symbol | at most 8,900 cycles | 5,768 cycles | same |
| Bench runs bit-exact against the model | every run passes | the 12 runs of `design.json` pass in the bench check and the 8 directed runs in the coverage check, on the RTL; gatesim passes on the final netlist | r29 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines and 98.2% of branches by the design's own bench | r29 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passes; ten survivors, each traced in `tests/tb/survivors.rst`: five proved unobservable, one proved within its unit, one proved under an argued bound on the element spacing, three argued and not proved | r29 sign-off; CI on 7d03c23 |
| Core clock at SS, placed, ideal clock | WNS no worse than -50 ps | -3.4 ps (estimate) | r26 |
| Setup at SS, routed and extracted | no negative slack | **-40.2 ps** at sign-off (19 of 39,226 endpoints, func, IDFT lane 3 into its operand register): miss | r29 sign-off |
| Hold, routed and extracted | no negative slack | +4.0 ps at sign-off (estimate) | r29 sign-off |
| Clock-pin slew at TT | at most 60 ps | the clocks check's failed items, as read, were the port skew items below alone | r29 sign-off |
| Port-path register skew | within 50 ps (5% of the period) of the mean | **57.3, 54.9 and 51.8 ps** at SS, TT and FF for `u_res_if.slot_empty`: miss | r29 sign-off |
| SRAM clock lead over the mean register arrival | at least 40 ps at every corner | 45.1, 27.2 and 17.3 ps at SS, TT and FF on r26's routed parasitics (estimates): miss at TT and FF, in `signoff/pending`; r29's own clock report not read | r26 clock report |
| IDFT bank spread | at most 30 ps at every corner | 43.2, 39.5 and 37.2 ps at SS, TT and FF on r26's routed parasitics (estimates): miss, in `signoff/pending`; r29's not read | r26 clock report |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes; sign-off's sdc check passes | r29 sign-off |
| Starting utilization | 46% | 46.0% at floorplan, 47.2% placed | r26 |
| Outline | the specification's 83,000 um2 | 350.622 x 235.170 um, 82,456 um2 | r29 sign-off |
| Cells | the requirements' "about 50,000", corrected in the plan to about 111,000 at synthesis (`LANES` = 4) | 122,080 at synthesis, 10% over the plan's figure | r29 sign-off |
| Scan | 16 chains within one flop, lockup latch into `clk_core` | 16 chains; the shift simulation passes on the tree stage's netlist; sign-off's crossings check fails on r29 (the clk_reg chain ended on a synchronizer's first stage), mended in the scan stitching for the next layout | r29 sign-off; CI |
| Electrical | Liberty's limits | pass | r29 sign-off |
| Routing | no overflow, no routing violation, signals and clock on M1 to M7 | pass: no overflow, sign-off's routing and drc checks pass, no net above M7 | r29 sign-off |
| DRC, LVS, equivalence, RTL match | sign-off checks pass | pass | r29 sign-off |
| Crossings | sign-off check passes | fails on the scan lockup above | r29 sign-off |
| IR drop | at most 3% per rail | passes sign-off's ir check | r29 sign-off |
| Power | reported | 174.2 mW at TT | r29 sign-off |

## Revisions B and C

Both revisions were made and signed off on r23's database of revision A,
before the two mends, and must be made again on the mended design's routed
database. Their RTL patches and tests apply to main's sources, and their
unit benches pass there. In r29, revision B's functional ECO on revision
A's routed database routed its 418 nets in one window with no marker left
and was filled; its sign-off and revision C's ECO were running when the
machine was replaced, and their results are lost. The rows of
`runs/signoff.csv` for B and C are still r23's.

| Revision | Change | State |
|---|---|---|
| B, `evm_slice-rb` | butterfly outputs round half to even | RTL patch and tests in `eco/rb`. On r23's database (`runs/r23_functional_eco.rst`): 125 cells added, 13 removed, 444 nets rerouted in one window with no marker left; sign-off gave SIGNOFF FAIL on the rtl check alone (748 registers and the clock pins of 20 SRAMs unmatched against B's RTL, cause not settled), the 28 other checks passing, among them slack (setup +12.6 ps, hold +8.3 ps, estimates). On r29's database: routed clean, not signed off |
| C, `evm_slice-rc` | pi/2-BPSK mode bit, on B | RTL patch and tests in `eco/rc`; function-level sign-off passes (r21). On r23's database its first routing window kept 647 markers (`runs/r23_functional_eco.rst`); on r29's database its result was not read |

## State

Main's RTL is laid out and signed off once, in run r29, with **SIGNOFF
FAIL**: 25 checks pass, among them routing on M1 to M7, DRC, LVS, RTL
match, equivalence, gate simulation, IR drop, the outline goal and every
function-level check; crossings, slack and clocks fail. Revisions B and C
have no sign-off on the mended design. Release 1.0 is not made.

Since r29, the machine that held its build was replaced. Run r30
(`runs/r30_rebuild.rst`) built the design again from synthesis at commit
cfad1f1, with the scan stitching mended; it reached detailed routing
(-81.2 ps of setup at global route, lane 3's operand paths again) and was
stopped there, so the crossings check has not yet run on the mended
stitching. Commit 1715884 adds useful skew for the IDFT lanes' operand
registers, and run r31 (`runs/r31_operand_skew.rst`) tried it on r30's
placement up to the end of the global-route stage: -27.2 ps of setup over
114 endpoints, the capture stream's inputs, and +9.9 ps of hold, against
r30's -81.2 ps over 378 in lane 3's operand paths (after the tree's
repair: -5.5 ps against -24.8 ps). Run r32
(`runs/r32_operand_skew_routed.rst`) routed r31's global route clean (no
marker after the seventh iteration, 2:58 at 12 threads): on the ECO stage's
extraction, -38.1 ps of setup over 144 endpoints, all of the worst in the
capture stream's input registers, and -10.1 ps of hold. Its ECO stage, with
the port-clock step of commit 59600f2, took one balance buffer out above
`u_res_if.slot_empty` and repaired to +3.2 ps of setup and +6.8 ps of hold
on its estimate; its whole-design route was stopped with the session in
its fourth iteration (640 markers), so no routed result of the repair has
been read.
None of them is signed off, and the figures of the table above stay r29's.

Open:

- **Setup, -40.2 ps at r29's sign-off.** With the useful skew (r32) the
  routed database's worst paths are the capture stream's inputs
  (`cap_tdata` into `u_cap_if.in_data`, -38.1 ps; at r31's global route
  the input path of `cap_tdata[21]` held ten buffers of the hold repair,
  whose input budget is 0 ps of hold at the clock's mean); the ECO's
  estimate reads +3.2 ps after its repair, and no routed result of it has
  been read. In r29 the worst paths ran from
  `u_idft.g_lane[3].u_lane.e[32]` and `sum_select[3]` into the same lane's
  operand registers (`operand_im`). Launch and capture share the tree only
  down to its root buffer, and on the roughly 450 ps that each then takes
  through its own branch, gate copy and balance chains the 5% derates on
  both sides cost about 60 ps, of which the reconvergence credit gives
  back 23 ps (r30: -81.2 ps at global route). The ECO stage's
  repair read +4.0 ps on its estimate in r29 and its routing brought the
  miss back (pass 1: -0.4 to -43.4 ps; pass 2: +4.0 to -40.2 ps). The
  tree stage now clocks the 160 operand registers two balance buffers late
  (`flow/skew.tcl`), since their own outgoing paths have over 200 ps of
  slack (r30); r32 routes it, and it is not yet signed off.
- **Port skew.** `u_res_if.slot_empty` was clocked 57.3 ps after the
  clock's mean at SS in r29's sign-off (window 50 ps). It sits at the east
  edge, about 130 um from its cluster's leaf buffer, and the tree stage's
  placement estimate reads that branch short. Each ECO pass now takes
  balance buffers out above any register on a port path that lies more
  than 30 ps after the mean at some corner (`flow/eco_port_clock.tcl`). On
  r32's routed database it was +46.9 / +43.7 ps at SS / FF (midway
  between early and late), and the step took out one buffer, about
  +4.8 / +18.7 ps after it on the step's own estimate; no sign-off has read
  it yet.
- **Crossings.** The clk_reg scan chain ended on the interrupt
  synchronizer's first stage ahead of the lockup latch. The scan stitching
  now keeps such a flop off the chain's end (the tree stage on r26's
  placement puts the lockup after `u_rp_if.port_state[1]`, and the shift
  simulation passes); the check waits for the next layout.
- **IDFT bank spread and SRAM lead.** With the clock on M4 to M7, r26's
  routed parasitics read the banks 43.2, 39.5 and 37.2 ps apart at SS, TT
  and FF against the plan's 30 ps, and the least SRAM lead 27.2 and
  17.3 ps at TT and FF against 40 ps: the bank tree's top net detours
  round the lanes' congested east edge. Listed in `signoff/pending`. On
  r32's routed database (the useful skew's layout): 47.2 and 41.0 ps at SS
  and FF, and buffer 1's banks lead by 12.1 ps at FF; the 42 ps between
  the two buffers' banks arise on the one net that feeds both halves of
  the bank tree. The
  trunk on M8 (runs r27 and r28) closed them, but breaks the requirements'
  rule that M8 and M9 carry power alone, and is not used.
- **ECO stage records.** Pass 2 reads pass 1's `eco_1/eco_whole.txt`,
  which make does not track, and pass 1 deletes its work folder when it
  starts: a pass 1 whose route is not rerun leaves pass 2 without it.
- **Repeatability of detailed routing.** At 12 threads the router's first
  iteration found 26,923 markers in r23 against 26,566 in r22 on the same
  global route, so the routed database differs between runs.
- **Revisions B and C** on the mended design (above). B's rtl check on
  r23's database found 748 registers and the clock pins of 20 SRAMs
  unmatched against B's RTL, whether real or from the check's matching was
  not settled; C's first routing window on r23's database kept 647
  markers. The functional ECO has no timing repair.
- **Size.** The requirements ask for about 50,000 cells. The block has
  122,080 at synthesis, about 45% of them in the IDFT, with `LANES` at 4,
  the smallest value that the bank mapping allows. The plan's size was
  corrected rather than the function cut (`doc/plan.rst`, Synthesized size).
- **Surviving mutants.** Three of the ten rest on arguments about slot
  timing across units, and the proof of `despread.sv:116` (x_last inverted)
  assumes that DMRS elements come at least two cycles apart, which is argued
  from `cap_if` and `seq` and seen in every bench run but not proved.

Known weaknesses, each listed with its reason in `runs/rtl_freeze.md`: three
surviving mutants whose arguments rest on slot timing across units, one
stray IDFT write after a core reset, and the flow's shift-mode timing, which
sees only the ungated registers because the kit's clock-gate views stop the
clock with `test_mode` held. The design's assertions are held off in the
top-level bench until the power-on reset has acted, since with random
start-up state the reset synchronizers can start released; an assertion
failure in that window would not be seen.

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
  steps report. A local run of the CI script on commit 755517b passed its
  20 steps in 57 minutes on this machine, beside run r32's ECO stage.
  Later commits change only documents and the records.
