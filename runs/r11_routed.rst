Run r11: detailed routing to the end, the ECO stage and the first whole sign-off
================================================================================

RTL of commit 68e4811, the RTL of r10. Synthesis, floorplan, placement and the
tree stage are r10's (eight threads, flow of commit 68e4811). The tree's repair
and global route ran at 14 threads with the flow of commit a686019, detailed
route at 11 threads with that of commit 5e88bed, and the ECO, fill, stream and
sign-off with that of commit c52108b. Each stage started from the database of
the one before; the later commits change no input of the earlier stages.

Tree repair and global route
----------------------------

=================================  ===================  ====================
Figure (SS setup, FF hold)         r09                  r11
=================================  ===================  ====================
Setup WNS after the tree's repair  -96.7 ps             -87.2 ps
Setup TNS after the tree's repair  -25.9 ns             -12.7 ns
Failing setup endpoints            552                  409
Hold after the tree's repair       -0.4 ps, 1           -3.7 ps, 2
Hold buffers of the tree's repair  10,577               10,618
Cells after the tree's repair      134,471              133,881
Global route usage M2 / M3 / M4    25.5 / 25.1 / 11.2%  33.9 / 29.2 / 19.1%
Overflow                           0                    0
Setup WNS at global route          -225.5 ps            -125.2 ps
Hold at global route               -89.9 ps, 1,584      +5.0 ps after repair
=================================  ===================  ====================

Global route now holds back 0.6 of M2 and 0.5 of M3 (0.2 of M4 to M7) in
place of a flat 0.25, so that longer wires go to M4 and M5, which r09 left at
11% usage. Wire length stayed the same (1.054 m against 1.053 m). Hold repair
at global route, bounded by passes and buffers, found 772 endpoints (worst
-23.4 ps) and cleared them with 765 buffers. The congestion picture
(``runs/r11_congestion.png``, from the guides) has 3,228 gcells above 80% of
their tracks by that estimate, in the same channels as r09's.

Detailed route
--------------

=========  =========  ==========  =========
Iteration  r09        r11         r11 time
=========  =========  ==========  =========
0          35,040     27,088      19.3 min
1          3,806      2,459       29.6 min
2          2,376      1,255       12.2 min
3          stopped    27          5.5 min
4 to 6                14          3.3 min
=========  =========  ==========  =========

The stage took 1 h 14 min and peaked at 46.1 GB (11 threads). A first start
with the flow's old bound of 64 iterations held at 14 markers from the fourth
iteration through the sixteenth, at two to three minutes each, and was
stopped; the stage now ends after six. All 14 markers are the same one: M4
spacing between the lowest read-data pin (``rd_out[0]``, 0.05 um above the
macro's edge) of an upper bank and the obstruction of the bank below, at the
three joints of each abutted stack (IDFT buffers and ``chest`` weights)::

    Metal Spacing  inst:u_idft.u_buf0_bank1.u_macro  net:u_idft.u_buf0_bank2.rdata[0]
                   (104.824, 114.240) - (104.848, 114.288) on M4

No routing can remove them. The floorplan now leaves 0.48 um (ten M4 pitches)
between stacked banks (commit c52108b), which r11 was placed without.

Routed timing and the ECO stage
-------------------------------

The routed database, extracted in a session of its own, read -103.7 ps of
setup at SS (490 endpoints, TNS -15.98 ns) and -15.2 ps of hold at FF (282
endpoints). The ECO stage's first start crashed in setup repair (signal 11 in
the resizer's buffer removal, after ten iterations; its rebuffering had failed
on every net it tried, RSZ-0075). Its second start repaired by sizing,
threshold and pin swaps alone: setup -85.5 ps (437 endpoints) after 586
resized cells (573 threshold swaps) and 67 pin swaps, and hold to -1.4 ps at
its 2 ps margin. That changed 1,012 cells (the specification allows 400 an
ECO) and 2,107 nets to be routed again. Its routing pass was not incremental
in practice: every iteration covered the whole die (18.8 and 16.6 minutes for
the first two, 2,646 and 1,560 markers, and a peak of 47.8 GB, past the
machine's memory into swap), so it was stopped in its third iteration. The
run was finished from the routed database without the ECO (``make gds
SKIP_ECO=1``).

Findings for the next run:

- Hold and setup are repaired before detailed routing, where r11's hold
  repair at global route cost 765 buffers and a few minutes; an ECO on the
  routed database is kept for a few hundred cells at most.
- The tree's SRAM clock gates take ``test_mode`` on their SE pins after the
  tree's repair, and no repair buffers that net afterwards (below).

Finish, views and sign-off
--------------------------

Fill placed 273,504 filler and decap cells, and the stream and the views
(SPEF, Liberty at SS, TT and FF one corner a session, LEF abstract, netlist,
SDC, GDS) were written. The first sign-off start stopped every netlist check:
each SRAM clock tap and its output net had one name, which a Verilog netlist
cannot hold; finish now renames such nets, and the tree stage names them
apart. The scan shift simulation refused the lockup latch, which repair had
resized to DLLx2; it now takes cells of any drive strength.

``signoff run signoff/evm_slice.toml -j 8 --record`` took 33 minutes and ended
in SIGNOFF FAIL: 23 checks passed (among them gatesim on both netlists, equiv,
crossings, structure, LVS, DRC, grid, power at 170.0 mW, IR drop, sdc,
constrained, exceptions, coverage and mutants), and five failed::

    FAIL  rtl          6481 of 15900 registers' next states differ from the RTL
    FAIL  routing      rules/Metal_Spacing/M4: 14
    FAIL  slack        setup/func/SS: -0.10366 ns, 489 of 35082 endpoints
                       hold/func/FF: -0.011154 ns, 223 of 34993 endpoints
    FAIL  clocks       slew/func/TT: 90.487 ps (at most 60), 48 of 16500 pins
    FAIL  electrical   slew/func/SS: 94 pins over; worst sram_clock_gate_5/SE 0.7655 ns

Of the 94 slew misses at SS, 71 are clock gates' SE pins on ``test_mode``,
three are pins of two placement buffers and 20 are IDFT gate inputs over by
at most 9 ps. Each failed check stands in ``signoff/pending`` with its cause. The DRC deck ran on 161 of
the die's 805 windows (its own sampling); IR drop was 1.49% on VDD and 1.61% on VSS,
fed at the plan's bumps. The rtl check matched 52
registers that differ (``u_chest.acc_value`` bits 33 to 43 and 77 to 85, the high third
of each accumulator part, behind its own clock gate), 131
undecided and 6,429 without a partner by name; the netlists are proved equal
to each other and pass every bench run, so its cause is not yet known.

The project's own checks: the scan shift passes on the final netlist (16
chains of 1,031) and fails with chain 3 broken; the four-state reset
simulation passes; the clock report misses at SS (IDFT banks within 36.8 ps,
against 30) and at FF (``u_emis_acc``'s SRAM leads by 34.3 ps, against 40),
and passes at TT (``runs/r11_clock_*.txt``); the layout report misses on
cells as placed (134,657, 2.69 times the plan) and passes on utilization
(47.2% placed) and the SLVT share (3.7%).

Not run: the ECO stage to its end, a sign-off of the flow's later fixes, and
``make signoff`` from a clean checkout (the run above was made stage by stage
in one build folder, and its own checks were run as ``scripts/signoff.sh``
lists them, beside the command rather than after it).
