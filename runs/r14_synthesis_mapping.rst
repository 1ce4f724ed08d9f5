Run r14: synthesis without abc's dc2 step
=========================================

The flow of commit 80d09d2 at eight threads, through global route and its
repair, on the RTL of commit 69676a1 (the frozen RTL with the one change in
``chest`` named there). Detailed routing was not run.

Cause
-----

Unplaced static timing of the synthesized netlist, lane 0 of the IDFT at SS
without wires, showed the output sum and the pair adder 25 to 26 logic levels
deep, although Yosys already builds each multi-operand sum as a tree of full
adders ahead of one carry-propagate adder (``alumacc`` merges the chain into a
``$macc``, ``maccmap`` maps it). A carry-save rewrite of the RTL was
bit-identical (proved against the lane) but changed nothing. The depth comes
from abc: the ``dc2`` step of Yosys's default script for Liberty cells
restructures the Kogge-Stone adders into ripple-like chains of MAJ, OA21 and
OA211 cells. A registered 24-bit adder alone maps to 15 levels and 533 ps with
it and to 6 levels and 299 ps without it; abc's delay target (``-D``) changes
nothing between 100 and 2,000 ps.

==========================  ====================  ====================
Lane 0, unplaced, no wires  abc with dc2          abc without dc2
==========================  ====================  ====================
Into ``e``                  +14.7 ps, 22 levels   +161.1 ps, 17 levels
Into ``operand_re``         -240.5 ps, 26 levels  -7.4 ps, 20 levels
Into ``operand_im``         -250.6 ps, 25 levels  -61.1 ps, 20 levels
Cells of the block          108,312               110,545
==========================  ====================  ====================

Fix
---

``flow/synth.tcl`` passes abc the default script less ``dc2``. The same
commit reads unpacked arrays as registers rather than memories
(``--no-implicit-memories``), for the rtl check (see the r13 record).

Result
------

=================================  ==============  =============
Figure (SS setup, FF hold)         r13             r14
=================================  ==============  =============
Cells at synthesis                 108,414         111,207
Flops at synthesis                 16,633          16,569
Setup WNS placed, ideal clocks     -54.0 ps        -37.2 ps
Setup TNS placed                   -2.41 ns        -0.04 ns
Failing endpoints placed           115             2
Worst IDFT endpoint placed         -48.4 ps        -2.1 ps
Hold placed, unrepaired            -17.9 ps, 278   -17.8 ps, 248
Utilization placed                 47.6%           47.1%
Setup after the tree's repair      -86.5 ps, 536   -63.3 ps, 169
TNS after the tree's repair        -14.03 ns       -1.85 ns
Hold buffers after the tree        9,822           12,969
Cells after the tree's repair      133,184         134,270
Setup at global route, unrepaired  -188.8 ps       -112.4 ps
Hold at global route, unrepaired   -28.2 ps        -29.9 ps
Setup at global route, repaired    -157.4 ps, 858  -34.9 ps, 214
TNS at global route, repaired      -37.22 ns       -2.97 ns
Hold buffers at global route       702             16
Global route overflow              0               0
=================================  ==============  =============

The lanes no longer limit placement, and the gain holds through the tree and
global route: -34.9 ps after repair there, against -157.4 ps in r13. ``cap_tready`` (-37.2 ps) is the worst
endpoint; the other is ``u_idft.u_sequencer.theta[21]`` at -2.1 ps. r13 ran at
14 threads and r14 at eight, and two syntheses of the same inputs name some
nets differently (see the r13 record), so the placed figures carry a few
picoseconds of noise; the TNS fell by a factor of sixty.

The flop count fell by 64 once arrays were no longer memories (``emis_acc``
by 42, ``despread`` by 4, ``idft`` by 14); which registers went has not been
traced. No simulation of this netlist has been run yet: gate-level
simulation and the equivalence checks in the next whole sign-off run will be
the first.

RTL against the netlist
-----------------------

The sign-off command's rtl check alone, run on r14's global-route database
from a scratch configuration (the project's configuration with that database
as the layout), compares 16,428 registers: 147 next states differ (all in the
fan-out of registers without a partner), 1,039 are undecided, and the macro
inputs now all match. r13's final netlist had 2,030 registers differing or
unpaired and 1,204 macro inputs unmatched. The registers without a partner
are mostly the CORDIC stages of ``dmrs_gen`` (``x_stage`` and ``y_stage``,
327 bits), which the netlist still names by a flat bit index
(``x_stage[100]``) where the RTL names element and bit (``x_stage[5][0]``),
and the IDFT's ``upper`` and ``digit_value`` arrays. Naming those registers
alike is the next step for this check.

Detailed routing and the ECO's repair
-------------------------------------

r14 was then routed at 12 threads from its global-route database, with the
routing settings of commit 89925d8 (unchanged for this stage). Detailed
routing took 72 minutes and peaked at 45.6 GB, with another run's synthesis
to global route and two CI runs beside it (up to 9 GB in swap): 28,620
markers after the first iteration, then 2,729, 1,462, 34, 3, 3 and none.

The ECO script of commit 89925d8 then ran on the routed database up to its
routing pass, from a scratch copy of the script that writes the database
and stops there. Its figures are the flow's, with the SS and FF corners and
the parasitics of the flow's own extraction:

===================================  ==================  ==================
Figure                               routed, extracted   after the repair
===================================  ==================  ==================
Setup WNS at SS                      -59.3 ps, 82        -10.9 ps
Setup TNS                            -1.45 ns
Hold WNS                             -15.2 ps, 187       +2.0 ps
===================================  ==================  ==================

The repair added 393 hold buffers (the resizer's summary line reported
13), resized 5 cells, moved 3 and swapped the threshold of 47 in place, so
401 cells were added or moved. The setup figure after the repair is read on
the routed parasitics with the changed nets unrouted, and the routing pass,
where r13's ECO stopped, was not run on r14.
