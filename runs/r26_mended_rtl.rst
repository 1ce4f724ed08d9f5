Run r26: first layout of the mended RTL, to global route
=======================================================

The RTL gained two mends after run r23: the register port holds its request
to the core until the host lowers ``rp_req``, and the weight engine of
``chest`` forms one weight a cycle. This run lays out that RTL for the
first time, to see its size, its outline and its timing at placement and
global route.

Set-up
------

A clean clone of commit f6471e5, whose RTL and flow equal those of the
commits that follow it in this session, built at 12 threads (``make grt``,
then ``make route`` and ``make gds``, ``NUM_CORES=12``), beside the CI
script's local run for its first 30 minutes.

=========================  ===========  ===============================
Stage                      Wall time    Peak resident
=========================  ===========  ===============================
Synthesis                  8:48         1.7 GB
Floorplan                  2:56         3.0 GB
Placement                  8:40         2.2 GB
Tree                       6:23         3.7 GB
Tree's repair              11:14        3.5 GB
Global route               38:52        5.8 GB
=========================  ===========  ===============================

Size and outline
----------------

``chest`` grows from 9,597 to 20,235 cells (1,591 to 3,723 flops), and the
design from 111,434 to 122,070 cells and from 33,429 to 35,078 um2 at
synthesis. At the requirements' 46% the floorplan derives an outline of
350.622 x 235.170 um, 82,455 um2, against r23's 342.036 x 229.5 um and the
specification's limit of 79,000 um2::

    cells 17168 um2, scan swap of 18566 flops 1353 um2, macros 18258 um2
    core 346.302 x 230.850 um (79944 um2) at 46.0%, die 350.622 x 235.170 um
    regions: west strip 10.37, weight A 16.85, front end 54.00, weight B 16.85, buffer 0 61.78,
      lanes 96.34, buffer 1 61.78, east 28.08 um

The front-end region takes the growth (54.0 um wide, about 46 um in r23),
and the lanes region keeps its width. The outline limit stands in
``signoff/pending``.

Timing
------

====================================  =========================  ========================
Figure                                r26                        r23 (r24 for the shared
                                                                 bank tap)
====================================  =========================  ========================
Placed, ideal clock, setup            -3.4 ps (13 endpoints,     -2.3 ps
                                      all in ``u_idft``)
Utilization placed                    47.2%                      46.8%
After the tree's repair, setup        -24.8 ps                   -19.4 ps (r22)
After the tree's repair, hold         +1.2 ps                    
Global route, before repair           -186.3 ps, hold -35.2 ps   
Global route, after repair            -59.1 ps, hold +5.1 ps     -25.3 ps (-31.4 ps)
Overflow                              none                       none
====================================  =========================  ========================

``chest`` has no path among the failing ones at any stage. At global route
the 19 worst paths all start at ``u_idft.g_lane[3].u_lane.sum_select[20]``
and end in lane 3's ``operand_im`` registers, the next at -43.5 ps in lane 0's
twiddle generator::

    clock at sum_select[20]/CLK      649.59
    data arrival at operand_im[3]/D  1588.07
    clock at operand_im[3]/CLK       1554.77 (early)
    slack                            -59.07

The data path, 938 ps from clock pin to D, is r24's lane sum-select path
(907.8 ps there). The capture register is among the earliest of the tree,
so the path loses about 95 ps to skew at SS with its derates.

Clock at global route
---------------------

``scripts/clock_report.tcl`` at SS on ``5_1_grt.odb`` with the tree's
parasitics as global route first gives them (``5_1_grt_tree_ss.spef``,
``runs/r26_grt_clock_SS.txt``)::

    clk_core   registers late       18521     615.1     636.6     687.8      72.6
    u_idft.u_buf0_bank0.u_macro              540.3      96.2  ok
    u_idft.u_buf1_bank0.u_macro              578.0      58.6  ok
    IDFT banks: 16 pins, spread 40.0 ps  MISS (over 30.0 ps)

The eight banks of buffer 0 lie within 2 ps of each other, and so do the
eight of buffer 1, but buffer 1's are 38 ps later. The bank tree's top net
(``sram_bank_buffer_net_0``, from the buffer at the banks' centre, x = 210
um, to one repeater 70 um along each way) splits there, and the two paths
differ in that net alone::

    sram_bank_buffer_0 -> clock_repeater_16 (west)   54.65 ps
    sram_bank_buffer_0 -> clock_repeater_17 (east)   94.78 ps

The global route takes the west branch straight on M6. The east branch
climbs 36 um north in steps of M4 and M5 over lane logic, crosses on M6
and M7, and comes back down, about twice the length, around the congested
east edge of the lanes region (``runs/r26_congestion.png``, the dark cells
between the lanes and buffer 1's left column). The balancing of the tree
stage counted both branches at their straight length on M5, so the banks
were even there (524 to 527 ps). r24's global route, on r23's outline,
took both branches straight (5.7 ps of spread).

Detailed routing
----------------

Detailed routing was started at -59.1 ps of setup and 40 ps of bank spread
on the global route, so not near timing, to see how far routing moves both
faults and to give the ECO stage's new routing rule (below) a database to
run on. It ran alone on the machine::

    markers by iteration: 29,485  2,660  1,390  28  4  4  0
    wall time 1:04:49, peak resident 49.0 GB (12 threads)

r25 took 2:33:23 for 26,766 markers in its first iteration.

Routed and extracted (the ECO stage's own extraction), before and after the
ECO stage's repair::

    before    setup_wns_ps -38.1 setup_tns_ps -2442.2 setup_violations 196 hold_wns_ps -6.8 hold_violations 5
    repaired  setup_wns_ps -0.4 setup_tns_ps -1.2 setup_violations 5 hold_wns_ps 9.0 hold_violations 0
    cells added 427 resized 7 moved 6 reconnected 510 threshold_swaps 1270 nets_rerouted 1978

The repair leaves setup 0.4 ps short, and 13.4 ps short of the stage's own
margin of 13 ps, which stands for the move of unchanged paths in the ECO
routing.

Clock report on the routed parasitics (``runs/r26_route_clock_*.txt``):

=================================  ==================  ==================  ==================
Figure                             SS                  TT                  FF
=================================  ==================  ==================  ==================
IDFT bank spread (limit 30 ps)     43.2 ps (miss)      39.5 ps (miss)      37.2 ps (miss)
Buffer 0's first bank              505.4 ps            380.9 ps            310.8 ps
Buffer 1's first bank              542.3 ps            415.1 ps            343.1 ps
Least SRAM lead (limit 40 ps)      45.1 ps             27.2 ps (miss)      17.3 ps (miss)
Register spread (late)             82.0 ps             78.7 ps             75.5 ps
Verdict                            MISS                MISS                MISS
=================================  ==================  ==================  ==================

The detailed route follows the global route's detour, so buffer 1's eight
banks stay about 37 ps behind buffer 0's at every corner, and at TT and FF
their lead over the mean register arrival falls under the plan's 40 ps.

ECO stage
---------

The repair's 4,620 nets (4,155 changed, 465 cleared over changed cells)
span the whole die, so the ECO stage skipped the incremental window and
routed the whole design again::

    incremental nets 4620 changed 4155 cleared 465 skipped: the changed nets span 100% of the die

The whole-design route took 1:10:02 at 48.6 GB and ended its iterations
with 4 markers (29,857, 2,565, 1,428, 24, 5, 4, 4). The whole-design branch
of the stage checks only that every net is routed, so the stage passed and
the flow went on to the final database and its GDS: a marker left by the
whole-design route does not stop the flow, which is a fault of the stage.
On its own extraction the rerouted design reads::

    after setup_wns_ps -43.4 setup_tns_ps -718.7 setup_violations 25 hold_wns_ps 0.1 hold_violations 0

The repair's -0.4 ps rested on the first route's parasitics; routing every
net again gave lane 3's operand paths back their -38 to -43 ps, since the
repair had mended them with 1,270 threshold swaps and 427 cells whose
wiring changed in the new route. The ECO stage's margin of 13 ps was set
for an incremental route that keeps unchanged wiring, and does not hold for
a whole-design route. The final database was not signed off.

Next
----

* Route the bank tree's top net, and the other long clock nets between
  the tree's repeaters, along their straight path (route the clock nets
  before the signal nets, or give them guides of their own), and count a
  branch at its routed length where the balancing reads it; a tree that
  balances only on the placement estimate cannot hold the banks together
  when one branch is detoured.
* Read lane 3's operand capture branch (``icg_clone_5``, ``clkbuf_leaf_20``
  and its max-length buffer) against the launching sum-select copy, to find
  why the capture sits at the tree's earliest arrival.
* Then the whole flow again, sign-off of revision A at every level, and
  revisions B and C on its database.
