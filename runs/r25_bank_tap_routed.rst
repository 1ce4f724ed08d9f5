Run r25: the shared IDFT bank tap, routed
=========================================

The 16 IDFT banks share one clock tap, a balance chain and a buffer tree
(the tree stage since run r23's record, judged at global route in run r24).
This run routes that tree for the first time, to find whether the banks
stay together once the clock nets carry routed parasitics, which the
per-bank taps of r23 did not (16.8 ps of spread at SS on the global route,
37.9 ps routed).

Set-up
------

A clean clone of commit c715193 (main), built at 12 threads
(``make gds NUM_CORES=12``). The stages up to global route were copied
from run r24's build folder, whose inputs hash the same as this commit's:
make checked every input hash and ran none of those stages again. r24 ran
the tree stage and its repair at four threads and global route at 12, so a
build from scratch at 12 threads need not give this placement of the
tree's repair (see the repeatability item in README). From detailed
routing on, every stage ran here, alone on the machine, since detailed
routing and the ECO stage's routing peak at 46 to 48 GB.

Detailed routing
----------------

::

    markers by iteration: 26,766  2,532  1,313  14  4  4  0
    wall time 2:33:23, peak resident 47.6 GB (12 threads)

r23 on the per-bank taps: 26,923, 2,484, 1,202, 22, 5, 5, 0 in 137 minutes.

Clock report on the routed parasitics
-------------------------------------

``scripts/clock_report.tcl`` on ``5_2_route.odb`` with the ECO stage's
extraction of it (``5_2_route.spef``; the kit's rules hold one RC corner,
so the corners differ only in their cells), at each corner:

=================================  =================  =================  =================
Figure                             SS                 TT                 FF
=================================  =================  =================  =================
IDFT bank spread (limit 30 ps)     14.7 ps            13.8 ps            12.9 ps
r23, per-bank taps, routed         37.9 ps (miss)     23.1 ps            24.0 ps
Least SRAM lead (limit 40 ps)      78.4 ps            55.6 ps            43.3 ps
r23, routed                        74.2 ps            62.7 ps            49.6 ps
Least bank lead                    100.7 ps           76.0 ps            62.0 ps
Mean register arrival (late)       588.1 ps           442.8 ps           360.7 ps
Register spread (late)             83.4 ps            66.9 ps            58.4 ps
``clk_core`` port registers from   -16.9 to +7.2 ps   -10.4 to +9.3 ps   -7.5 to +10.3 ps
the mean
Verdict                            PASS               PASS               PASS
=================================  =================  =================  =================

Excerpt at SS::

    clk_core   registers late       16389     554.8     588.1     638.2      83.4
    u_emis_acc.u_emis_mem.u_macro            509.7      78.4  ok
    IDFT banks: 16 pins, spread 14.7 ps  ok
    CLOCK REPORT: PASS

The banks arrive 472.6 to 487.3 ps at SS, and the spread is now set by the
buffer tree below the shared tap (the buffer-0 banks 0, 1, 4 and 5 are the
latest), not by chains of different lengths. The least SRAM lead is the
emission memory's at every corner. At FF it is 43.3 ps, 3.3 ps above the
plan's 40 ps and 6.3 ps less than r23's, so it is the clock figure with the
least room.

Timing through the ECO stage
----------------------------

The flow's own reading (``reports/eco_summary.txt``):

===================================  ============================  ============================
Figure                               r23 (per-bank taps)           r25 (shared tap)
===================================  ============================  ============================
Setup at global route                -25.3 ps, 134 endpoints       -31.4 ps, 153 endpoints
Routed and extracted, setup          -2.2 ps, 3 endpoints          -6.6 ps, 8 endpoints
Routed and extracted, hold (FF)      -4.8 ps, 10 endpoints         -18.8 ps, 34 endpoints
ECO repair                           290 added, 4 resized,         508 added, 4 resized,
                                     4 moved, 135 swaps            3 moved, 198 swaps
ECO repair's own timing              setup +13.0, hold +9.0        setup +13.2, hold +8.7
ECO repair's time                    not recorded here             12.5 min, 6.8 GB
===================================  ============================  ============================

Routing at 12 threads gave back 24.8 ps of the global route's setup miss
(r23: 23.1 ps). The routed hold misses are deeper than r23's, and the
repair added 218 more cells than r23's for them.

ECO routing and the finished database
-------------------------------------

The ECO stage's routing did not converge. The repair changed 2,504 nets
and cleared 520 old nets over its 515 changed cells, so the window again
was the whole die, with 3,024 nets against r23's 1,708. The first attempt
stopped on a pin without access point (DRT-1231, the scan enable pin of
``u_idft.g_lane[3].u_lane.cu_digits_re[5]``, net ``net20666``), and the
second ran its iterations with the markers stuck::

    markers by iteration: 6,654  1,747  1,586  1,477  1,474  1,474
    incremental nets 3025 changed 2504 cleared 520 markers 1474
    eco_route: incremental routing markers 1474; the whole design is routed next

Of the 1,474 left, 792 are shorts, 526 end-of-line keep-outs and 84 metal
spacing, on M2 (525), M3 (467), M4 (217) and above, spread over the die
(no 20 um square holds more than 54). 296 involve a clock net. The
stage then fell back to routing the whole design, as its rule provides.
That takes about 70 minutes, and it was stopped at 10:31 UTC so that the
session could close within its time, so r25 has no finished database: its
stages end at ``5_3_eco_placed.odb`` (the ECO repair's database, in the
build folder). The next run of ``make gds`` starts again from the ECO
routing.

This is the second failure of the same kind this session: revision C's
functional ECO on r23's database also ended with stuck markers between
its nets and untouched wiring, and also stopped on pins of untouched nets
without access point. r23's ECO stage (1,708 nets) converged. The larger
repair here (508 cells against 290) follows from the deeper routed hold
misses.

Not run or not checked
----------------------

- The ECO stage's routing (incremental routing kept 1,474 markers; the
  whole-design fallback was stopped), so no GDS, sign-off or views, and no
  clock report after the ECO stage, whose routing may move clock wires.
- Why the incremental routing's markers stay; the same question is open
  for revision C's functional ECO and for revision B's three-window run
  (``runs/r23_functional_eco.rst``).
- The routed hold misses (-18.8 ps on 34 endpoints) were repaired by the
  ECO stage and not broken down by cause.
- Revisions B and C on this database.
