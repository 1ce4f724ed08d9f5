Run r22: revision A from a clean checkout
=========================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 3f20f86 with an
empty build folder, the first routed run with the capture port's register
slice, scan stitched by clock gate and the tree stage's SRAM and balance
changes (r21b up to global route).

=====================================  ====================  ====================
Figure                                 r19                   r22
=====================================  ====================  ====================
Cells at synthesis                     110,839               111,031
Setup after the tree's repair          -81.6 ps, 154         -19.4 ps, 111
Hold buffers, tree and global route    12,381 and 4,352      3,627 and 2,183
Setup at global route                  -90.2 ps, 315         -25.3 ps, 134
Global route                           72 min                31 min
Detailed-route markers by iteration    28,517 to 0 (7)       26,566, 2,692, 1,349,
                                                             17, 2, 2, 0
Detailed route                         86 min, 48.4 GB       58 min, 46.1 GB
Routed, extracted (flow)               setup -31.8, hold     setup -3.8 ps (6),
                                       -8.3                  hold -5.7 ps (7)
ECO                                    1,687 cells added     284 added, 3 resized,
                                                             165 threshold swaps
ECO routing (whole design)             71 min, 48.7 GB       52 min, 47.1 GB,
                                                             26,744 to 0 (5)
After the ECO (flow)                   setup -9.7 ps         setup -1.4 ps (1,
                                                             ``u_cap_if.in_data[127]``),
                                                             hold +7.0 ps
Sign-off setup and hold slack          -4.5 ps, -1.0 ps      +3.5 ps, +7.2 ps
Final cells, utilization               49.8%                 129,462, 48.7%
=====================================  ====================  ====================

Sign-off gave SIGNOFF FAIL with 25 checks passed. The three checks that
failed, slack, clocks and electrical, failed only on their pending rows,
which sign-off reports as having nothing left under them, so the rows can go
once sign-off is run again without them. Timing, hold, slew, capacitance and the clock
checks pass at every corner, as do routing, DRC, LVS, equivalence, IR drop,
the bench on the netlists, coverage and mutants. Sign-off has not been run
again without the rows, so revision A is not yet signed off.

The project's own checks pass scan shift (16 chains, 2,184 shift cycles),
four-state reset, the clock report at TT and FF and the layout report. The
clock report at SS misses the specification's IDFT bank target: 16 bank
pins spread 37.9 ps against 30 ps (23.2 ps at TT, 23.9 ps at FF). The
tree stage balanced the banks to 10.4 ps on global-route parasitics in
r21b, so the spread comes from detailed routing and the ECO's whole-design
reroute, and its cause was not traced in this run.

Repeatability: the tree repair's database differs from r21b's at the same
thread count, with the same summary, from detailed placement's mirroring
(44,167 instances against 44,170), and global route then ended at -25.3 ps
against r21b's -27.2 ps.
