Run r29: clock off M8, first sign-off of the mended RTL
======================================================

The first layout of the mended RTL that reaches sign-off. Every routing
session takes signals and the clock on M2 to M7 (clock from M4), as the
requirements give M8 and M9 to power alone (commit 275be86); the outline
limit is the specification's 83,000 um2 (commit 0a1d17d); and the ECO stage
routes every signal net that its incremental global route leaves without a
wire (commit b161e11).

Set-up
------

A clean clone of commit 275be86, moved to 0a1d17d and then b161e11 during
the run, built at 12 threads. The stage outputs of r26's build from
synthesis to the routing stage were copied in, and the hash recipe of each
of the seven stages gave the same hash as r26's (its inputs' content is
unchanged, since the routing settings are those of r26 again), so make ran
none of them again: the routed database is r26's (29,485 markers in the
first iteration, none after the seventh, 65 minutes).

The machine that held the build was replaced after the sign-off had ended,
while revisions B and C were still being signed off: the build folder, the
databases and the logs are lost, and the figures here are those read from
them during the run. The run cannot be repeated from its build; it rebuilds
from commit b161e11.

ECO stage
---------

Pass 1 repaired r26's routed database from -38.1 to -0.4 ps of setup and
from -6.8 to +9.0 ps of hold (estimates on the routed parasitics: 427
buffers added, 7 cells resized, 6 moved, 1,270 swaps). Its 2,443 nets were
over the window's bound of 2,000, so it routed the whole design again:
1:14:29 at 48.8 GB, markers 29,857, 2,565, 1,428, 24, 5, 4, 4 and none
after the eighth iteration. After it, on the new extraction: setup
-43.4 ps (25 endpoints), hold +0.1 ps.

Pass 2's first attempt repaired that to +4.0 ps (5 buffers added, 2 cells
resized, 2 moved, 112 swaps) and routed its 76 nets in one window clean
(279, 7, 2 and no marker; 22:55 at 43.3 GB), but the result check stopped
the stage: 163 signal nets had no wire. They were nets that the
incremental global route had dropped, outside the repair's own list.
Commit b161e11 adds every such net to the nets to route. Pass 1's repair
run again on that commit gave a byte-identical ``eco_placed.odb`` and
listed 2,179 nets without wire (4,622 nets in all); its route's hash was
unchanged, so the whole-design route was not run again, and its records
were put back from a copy kept outside the build folder, since the stage
deletes its work folder when it starts. That is a weakness of the flow:
pass 2 reads ``eco_1/eco_whole.txt``, which make does not track.

Pass 2 then routed 239 nets over 69% of the die: markers 580, 13, 6 and
none (24:58 at 47.7 GB). After it the flow read setup -40.2 ps (19
endpoints) and hold -3.6 ps.

Pass 2's repair estimate of +4.0 ps did not survive its routing. The worst
path runs from ``u_idft.g_lane[3].u_lane.e[32]`` to the IDFT operand
register ``operand_im[16]`` of the same lane: the launch clock arrives at
611 ps and the capture clock at 512 ps, about 100 ps apart, through
different branches below the tree's top split (``clkbuf_1_1_0`` against
``clkbuf_1_0_0``; the capture side through ``max_length22682``,
``clkbuf_leaf_20`` and the cloned gate ``icg_clone_5``); the launching
flop's QN drives 16.9 fF with a 221 ps slew. Why the repair's estimate and
the routed result differ by 44 ps was not found before the database was
lost.

Finish took 30 s; the GDS was written and drawn by unit
(``runs/r29_final_units.png``, ``make final-picture``).

Sign-off
--------

``make signoff NUM_CORES=12`` on the clone at b161e11::

    SIGNOFF FAIL evm_slice: 25 passed; failed crossings, slack, clocks

======================================  ==================================
Figure (``runs/signoff.csv``)           r29
======================================  ==================================
setup_slack_ns                          -0.040157 (19 of 39,226 endpoints,
                                        func at SS)
hold_slack_ns                           +0.00399
power_mw                                174.212 (TT)
die_area_um2                            82,455.8 (limit 83,000: passes)
core_area_um2                           79,943.8
cell_area_um2                           20,812
wire_length_um                          905,525
timed_endpoints                         78,812
synth_cells                             122,080
bench_symbol_cycles                     5,768
======================================  ==================================

The three failures:

- **crossings**: the scan chain ran from the first stage of the interrupt
  synchronizer ``u_rp_if.u_irq_sync.stage1`` into ``scan_lockup_15``, so a
  synchronizer's first stage fed the lockup latch. Commit cfad1f1 keeps
  that flop off the end of the clk_reg chain; on r26's placement the tree
  stage with it puts the lockup after ``u_rp_if.port_state[1]`` and the
  shift simulation passes 16 of 16 chains. The check itself waits for the
  next layout.
- **slack**: the setup miss above.
- **clocks**: port skew. The clock of ``u_res_if.slot_empty``, a register
  on a port path, arrives 57.3, 54.9 and 51.8 ps away from the mean of the
  port-path registers at SS, TT and FF, against 50 ps (5% of the period).

Passed, among the 25: routing (no net above M7), drc, lvs, rtl (against
revision A's RTL), equiv, gatesim, mutants, bench, coverage (99.5% of lines,
98.2% of branches), ir, power, electrical, sdc, macros, grid and the goals
(the outline among them). The hand-off views were built and read back
(views check passes).

Not seen
--------

The machine was replaced while ``scripts/signoff.sh`` was running the
functional ECO of revision C and the sign-off of revision B. Revision B's
ECO on r29's database had routed its 418 nets in one window with no marker
left and been filled; its sign-off, revision C's ECO and sign-off, and the
project's own checks of revision A (scan shift, clock report at each
corner on the views' parasitics, layout report) had not been read, and
their results are lost. No figure of them is given.
