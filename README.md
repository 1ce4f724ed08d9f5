# evm_slice

`evm_slice` is one slice of the uplink DFT-s-OFDM EVM analyzer in an NR
handset conformance tester's measurement ASIC. It takes a captured slot from
the tester's FFT front end, despreads the DMRS, estimates the channel and the
frequency error, equalizes, runs the mixed-radix IDFT (12 x 2^a x 3^b x 5^c
points, up to 3,240, four lanes), and reports EVM per symbol and per slot
with the in-band emission of every resource block. It is hardened as one flat
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 21 SRAMs.

![Final routed database of run r23 (`make final-picture`): cells coloured by unit, SRAMs outlined, wiring and the power grid not drawn](runs/r23_final_units.png)

The specification is in `doc/`: `doc/plan.rst` (design, floorplan, clocking,
budgets, revisions), `doc/interface.rst` (ports, registers, records, resets),
`doc/datapath.rst` (bit-exact arithmetic), `doc/idft.rst` (bank mapping and
pass schedule), `doc/model.rst` (reference model), `doc/design_review.rst`
(both reviews of the plan) and `doc/integration.rst` (hand-off views and
the four-slice top).

## Targets of revision A

Figures come from run r23 (`runs/r23_release.rst`, `make signoff
NUM_CORES=12` in a clean clone of commit 1404517, continued at commit
1b30c9a from the ECO stage on) unless a row names another run. Sign-off
gave SIGNOFF PASS for `evm_slice` (28 checks). The tree stage on main has
changed since (the shared IDFT bank tap), so main does not rebuild r23's
database.

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol (M = 3,240) at 4 lanes | at most 6,000 cycles | 5,767 cycles | r23 sign-off, bench run `workload` |
| Full-band symbol within the 120 kHz symbol | at most 8,900 cycles | 5,767 cycles | same |
| Bench runs bit-exact against the model | every run passes | 12 runs of `design.json` and 6 directed runs pass on the RTL, the synthesized and the final netlist | r23 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines and 98.1% of branches by the design's own bench | r23 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passes, 86.7% of all and 75.0% of control; eight survivors traced in `tests/tb/survivors.rst` (four proved unobservable, one proved within its unit, three argued and not proved) | r23 sign-off; `make formal-survivors` |
| Core clock at SS, placed, ideal clock | WNS no worse than -50 ps | -2.3 ps | r23 |
| Setup at SS, routed and extracted | no negative slack | +12.4 ps | r23 sign-off |
| Hold, routed and extracted | no negative slack | +8.3 ps | r23 sign-off |
| Clock-pin slew at TT | at most 60 ps | passes sign-off's clock checks | r23 sign-off |
| SRAM clock lead over the mean register arrival | at least 40 ps at every corner | least 74.2, 62.7 and 49.6 ps at SS, TT and FF | r23 clock report |
| IDFT bank spread | at most 30 ps at every corner | 37.9 ps at SS (miss), 23.1 ps at TT, 24.0 ps at FF; with the shared bank tap of main's tree stage, 14.7, 13.8 and 12.9 ps on the routed database before its ECO stage (least SRAM lead 78.4, 55.6 and 43.3 ps) | r23 clock report; r25 clock report (`runs/r25_bank_tap_routed.rst`), not signed off |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes; sign-off's sdc check passes | r23 sign-off |
| Starting utilization | 46% | 46.0% at floorplan, 46.8% placed; 48.7% final | r23 |
| Cells | the requirements' "about 50,000", corrected in the plan to about 111,000 at synthesis (`LANES` = 4) | 111,031 at synthesis; 129,465 final, of which about 5,800 hold buffers | r23 |
| Scan | 16 chains within one flop, lockup latch into `clk_core` | 16 chains; the shift simulation passes on the final netlist (2,184 shift cycles) | r23 |
| Electrical | Liberty's limits | pass | r23 sign-off |
| Routing | no overflow, no routing violation | no overflow; detailed routing 26,923 markers in its first iteration and none in its seventh; the ECO stage's window none in its sixth | r23 |
| DRC, LVS, equivalence, crossings | sign-off checks pass | pass | r23 sign-off |
| IR drop | at most 3% per rail | 1.51% on VDD, 1.63% on VSS (static) | r23 sign-off |
| Power | reported | 170.8 mW at TT | r23 sign-off |

## Revisions B and C

| Revision | Change | State |
|---|---|---|
| B, `evm_slice-rb` | butterfly outputs round half to even | RTL patch and tests in `eco/rb`. Physical ECO on r23's routed database of revision A (`runs/r23_functional_eco.rst`): 125 cells added, 13 removed, none resized or moved, 444 nets rerouted in one window with no marker left. Sign-off gives SIGNOFF FAIL on the rtl check alone: 748 registers and the clock pins of 20 SRAMs are unmatched against revision B's RTL, whether from a real difference or from the check's matching was not settled (equiv proves the final netlist equal to B's synthesized one, and the bench passes on both netlists). The 28 other checks pass, among them slack (setup +12.6 ps, hold +8.3 ps), frozen, routing, DRC, LVS, gatesim, mutants and the goal (125 cells added and moved against 400). Views built and read back. Scan shift passes (16 chains); the clock report misses at SS as revision A's (banks 37.9 ps), and passes at TT and FF |
| C, `evm_slice-rc` | pi/2-BPSK mode bit, on B | RTL patch and tests in `eco/rc`; function-level sign-off passes (r21). The physical ECO on B's database of r23 places its change (106 cells added, 10 of them flops, from the mode register to the IDFT buffers' tag copies, each on the clock leaf of its neighbours and in an existing scan chain, which then hold 1,027 or 1,028 flops) and splits its 372 nets into three routing windows. Its first window stopped three times on pins of untouched nets without access point (about 17 minutes an attempt), and its fourth attempt ended its iterations with 647 markers, nearly all between the group's nets and untouched wiring, 91 of them on the four clock leaf nets that the new flops join and that are rerouted whole. C has no routed database |

## State

Revision A passes sign-off in run r23 (SIGNOFF PASS, 28 checks, setup
+12.4 ps and hold +8.3 ps) and every project check but one: the clock
report at SS, where the 16 IDFT banks spread 37.9 ps against the plan's
30 ps. So revision A is not signed off as a whole, and the miss stands in
`signoff/pending`. Revision B, made on that database, has the same miss, and
its sign-off fails on the rtl check alone (SIGNOFF FAIL, 28 checks pass).
Revision C has no routed database. Release 1.0 is not made.

Open:

- **IDFT bank spread.** In r22 and r23 each bank's clock runs through its
  own tap and a balance chain of 1 to 16 buffers. The chains were balanced
  on estimates, and routing moves each bank by a different amount (r23: 28
  to 59 ps earlier than at global route, so 16.8 ps there became 37.9 ps).
  The tree stage on main gives the 16 banks one tap, then a buffer tree to
  their gate copies. Routed in run r25 (`runs/r25_bank_tap_routed.rst`),
  the banks spread 14.7, 13.8 and 12.9 ps at SS, TT and FF, and the clock
  report passes at every corner; the least SRAM lead at FF fell to 43.3 ps
  (the emission memory), 3.3 ps above the plan's limit. Setup at global
  route is 6.1 ps worse than r23's (-31.4 against -25.3 ps, run r24: a lane
  sum-select clock branch), routing gave back 24.8 ps and the ECO stage's
  repair reads +13.2 ps setup and +8.7 ps hold. The ECO stage's routing
  of r25 did not converge (1,474 markers left by incremental routing of
  3,024 nets; the whole-design fallback was stopped at the session's
  end), so r25 has no finished database and no sign-off, and the item stays
  open in `signoff/pending` with r23's figure.
- **ECO stage of revision A.** On r25's database its incremental routing
  kept 1,474 markers between the repair's nets and untouched wiring after
  stopping once on a pin without access point, the failure seen in
  revision C's functional ECO. It works on r23's database (1,708 nets), but
  the changed nets span the die, so its one window is the whole die and
  takes as much memory as a full route (46.0 GB, 55.6 minutes).
- **Repeatability of detailed routing.** At 12 threads the router's first
  iteration found 26,923 markers in r23 against 26,566 in r22 on the same
  global route, so the routed database differs between runs.
- **Revisions B and C.** B's rtl check finds 748 registers and the clock
  pins of 20 SRAMs unmatched against B's RTL, all of them registers that
  revision A's check proved; equiv proves B's final netlist equal to its
  synthesized one, and the bench passes on both in B's rounding mode. The
  check took a different course for B (a second reading of the RTL and a
  smaller proof budget), and whether the failure is real or the check's
  matching was not settled. C's first routing window stops on pins of
  untouched nets without access point, and keeps 647 markers at the end of
  its iterations, 91 of them on the clock leaf nets that its new flops join,
  which the engine reroutes whole under their non-default rule. When the
  changed nets do not fit one window, the windows overlap: on r23's
  database B's middle window kept 104 markers (cause not found). The ECO
  fails on any marker left. The functional ECO has no timing repair, and
  each routing session spends most of its time on pin access over the
  whole design (about 12 to 15 minutes at eight threads).
- **Repeatability at 12 threads.** Detailed placement in the tree's repair
  mirrored 44,167 cells in r22 against 44,170 in r21b, and global route
  ended at -25.3 ps against -27.2 ps. Synthesis and placement rebuild byte
  for byte.
- **Size.** The requirements ask for about 50,000 cells. The block has
  111,031 at synthesis, about half of them in the IDFT, with `LANES` at 4,
  the smallest value that the bank mapping allows. The plan's size was
  corrected rather than the function cut (`doc/plan.rst`, Synthesized size).

Known weaknesses, each listed with its reason in `runs/rtl_freeze.md`: three
surviving mutants whose arguments rest on slot timing across units, one
stray IDFT write after a core reset, and the flow's shift-mode timing, which
sees only the ungated registers because the kit's clock-gate views stop the
clock with `test_mode` held.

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
  The ECO stage is two stages (`5_3_eco_placed.odb`, then `5_3_eco.odb`),
  and its routing falls back to the whole design only where routing the
  changed nets leaves a marker.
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
  macro, the clock tree stage, the scan shift simulation of its netlist and
  its failure on a broken chain, and `signoff run --early` on the placed
  database. It ends in a line `N passed, N failed`, and fails unless all 19
  steps report. A local run of the CI script on commit e1292be passed its
  19 steps in 59 minutes on this machine, beside sign-off and a functional
  ECO. Later commits change only the functional ECO's scripts and settings,
  which CI does not run, the text of a pending row, and the records.
