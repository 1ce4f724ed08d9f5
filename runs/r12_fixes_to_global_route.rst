Run r12: the fixes after r11, through global route
==================================================

The RTL of r11 (commit 68e4811, frozen) with the flow of commit f43938f,
from synthesis at 14 threads: the stacked banks 0.48 um apart, the SRAM clock
taps' nets named apart, ``test_mode`` freed for ``repair_design`` in the
tree's repair, and setup repair by sizing at global route. Detailed routing
and the later stages were not run.

=================================  ==================  ==================
Figure (SS setup, FF hold)         r11                 r12
=================================  ==================  ==================
Setup WNS placed, ideal clocks     -60.8 ps (r10)      -41.4 ps
Setup TNS placed                   -2.78 ns            -1.36 ns
Failing endpoints placed           216                 108
Setup WNS after the tree's repair  -87.2 ps            -89.4 ps
Hold after the tree's repair       -3.7 ps, 2          0.0 ps, 1
Cells after the tree's repair      133,881             133,796
Setup WNS at global route          -135.6 ps           -221.5 ps
Setup WNS after sizing there       not run             -196.2 ps, 966
Hold at global route, unrepaired   -23.4 ps, 772       -49.9 ps, 1,875
=================================  ==================  ==================

Placement met the placed target (-50 ps) for the first time: ``cap_tready``
at -41.4 ps and the IDFT lanes at -35.5 ps. The same RTL placed at -60.8 ps in
r10 and at -63.7 ps in a local run of the CI script (both at eight threads,
the second with the stacks' gap), so the margin follows the thread count as
much as the design, and is not held.

With ``test_mode`` freed, the tree's repair buffered 16 nets against r11's 14.
At the placement estimate, ``sram_clock_gate_5/SE`` has about 188 ps of slew
(r11, routed and at SS: 765 ps; the limit is 320); sign-off has not yet seen
it.

At global route r12 reads far worse than r11 (-221.5 ps of setup against
-135.6, and 1,875 hold endpoints against 772), on the same RTL and from a
better placement, so the difference lies in the tree built on this placement
or in the route; the paths have not been read yet. Sizing, threshold and pin
swaps took setup to -196.2 ps in 100 iterations (641 cells resized, 84 pin
swaps; the worst endpoint ``u_idft.g_lane[0].u_lane.q[42]``). Hold repair was
still running at the end of the session, so the stage wrote no database and
no report.
