Run r21: the session's fixes together, through global route
=============================================================

Two runs from clean clones at 12 threads, on the same synthesis, floorplan
and placement. r21a is commit 6b81af7 (`make grt NUM_CORES=12`): the
capture port's register slice (4351fce), synthesis on one reader thread
with the design sorted after each ``splitnets`` (006cc63), and placement's
repair with a fanout bound of 24 (postroute branch). r21b is commit 283242b
from r21a's placed database: it adds the scan chains stitched by clock gate
(bee8c1c) and the tree stage's changes for SRAM columns, SRAM lead and bank
balance (e9d38e5, 804b1a5, 7d5011f). The placement inputs did not change
between the two commits except that the view's SDC left the stage hashes, so
r21b took r21a's placed database with its hash renewed by hand.

Placement: 118,256 cells, utilization 47.2%, setup WNS -2.3 ps and TNS
-0.01 ns at SS with ideal clocks (r19: -64.5 ps on ``cap_tready``), hold
-17.9 ps on 280 endpoints at FF. ``cap_tready`` is no longer among the
worst paths. The specification's placed target (no worse than -50 ps) is
met.

=====================================  ==================  ==================
Figure (SS setup, FF hold)             r21a                r21b
=====================================  ==================  ==================
Hold endpoints in the tree's repair    6,791               2,494
Hold buffers in the tree's repair      10,001              3,627
Tree and repair, minutes               3.2 + 14.0          4.2 + 6.7
Cells after the tree's repair          132,656             126,992
Setup after the tree's repair          -18.5 ps, 68        -19.4 ps, 111
                                       (-0.55 ns)          (-0.99 ns)
Hold after the tree's repair           -1.7 ps, 1          -0.1 ps, 1
Hold endpoints at global route         4,862               2,122
Hold buffers at global route           5,116 and 145       2,020 and 45
                                       at endpoints        at endpoints
Global-route stage, minutes, peak      49.9, 5.5 GB        23.5, 5.4 GB
Setup at the end of global route       -74.1 ps, 275       -27.2 ps, 181
                                       (-4.36 ns)          (-1.63 ns)
Hold at the end of global route        +0.6 ps             +9.6 ps
Overflow at the end of global route    none                none
=====================================  ==================  ==================

r19, with the old capture port and the old netlist order, had 12,381 hold
buffers after the tree and 4,268 and 84 at global route, and its stage took
72 minutes. Together the hold buffers up to global route fell from 16,733
in r19 to 15,262 in r21a and 5,692 in r21b.

The clock report on r21b's first global route (``flow/grt.tcl`` writes its
SPEF for SS and FF) passes at both corners: registers' late arrival at SS
mean 638.2 ps, spread 51.9 ps; the least SRAM lead 95.3 ps at SS
(``u_idft.u_buf0_bank5``) and 51.9 ps at FF (``u_idft.u_buf1_bank4``); IDFT
banks within 10.4 ps at SS and 26.7 ps at FF. r19 missed at SS (banks 39.3
ps apart) and at FF (29.4 ps lead), both routed. TT was not reported, since
the stage writes no TT parasitics.

The worst setup endpoints at the end of r21b's global route are lane 3's
``operand_im`` register in the IDFT (-27.2 ps, 17 of the 20 worst) and the
capture port's data registers (``u_cap_if.in_data[17]``, -20.2 ps), which
now take the pins straight into flops, against +125.7 ps on
``cap_tvalid`` after placement. Neither cause was traced in this run.

::

   [INFO RSZ-0046] Found 2494 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3627 hold buffers.
   [INFO RSZ-0046] Found 2122 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2020 hold buffers.
   grt: 45 buffers in front of endpoints that hold repair left

Not run: detailed routing, the ECO stage, extraction and sign-off, so the
routed clock-pin slew at TT, the electrical check and every sign-off figure
are still those of r19. The databases are in the runs' build folders, not
committed.
