Run r32: the useful skew routed, and the ECO stage's port-clock step
====================================================================

Detailed routing of run r31's global route (the IDFT lanes' operand
registers clocked two balance buffers late, commit 1715884), then the ECO
stage with the port-clock step of commit 59600f2.

Set-up
------

A checkout of main at 094c569 (the flow of 1715884), whose build folder is
r31's (r30's synthesis, floorplan and placement; r31's tree, its repair and
the global-route stage). Each of the seven stages' hash recipes gave r31's
hash again, so make ran none of them. Then ``make route NUM_CORES=12`` from
01:36, alone on the machine but for a local run of the CI script from 02:13
to 03:14, and from 04:35 ``make eco NUM_CORES=12`` at commit 59600f2, which
changes none of the routing stage's inputs, beside two more local CI runs
(04:03 to 04:55 and 05:04 to 06:01).

Detailed routing
----------------

::

    markers by iteration   29,592  2,600  1,510  40  7  7  0
    wall time 2:58:29, peak resident 47.2 GB (12 threads)
    wire 905,569 um: M2 152,280, M3 270,285, M4 181,467, M5 160,683, M6 109,658, M7 31,194; none on M8 or M9

The ECO stage's first reading of the routed database, on its own extraction
(``eco_1/reports/eco_summary.txt``): setup -38.1 ps over 144 endpoints
(TNS -1,821.5 ps), hold -10.1 ps over 50. The worst endpoints are the
capture stream's input registers (``u_cap_if.in_data``), as at the end of
r31's global route: the setup repair's log names a ``u_cap_if.in_data``
register as its worst endpoint at every line. Where lane 3's operand paths,
r29's worst at sign-off, now stand was not read.

Clock on the routed parasitics
------------------------------

``scripts/clock_report.tcl`` on ``5_2_route.odb`` and its extraction, at SS
and FF (``runs/r32_route_clock_SS.txt``, ``runs/r32_route_clock_FF.txt``;
TT was not run):

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
Mean register arrival (late)           590.1 ps    362.7 ps
IDFT banks' spread (plan: 30 ps)       47.2 ps     41.0 ps
Least SRAM lead (plan: 40 ps)          40.7 ps     12.1 ps
Port registers from the mean (late)    -25.9 to    -12.4 to
                                       +46.6 ps    +45.1 ps
=====================================  ==========  ==========

The banks of IDFT buffer 1 are the late ones (546 to 549 ps at SS against
502 to 509 ps for buffer 0). Their path and buffer 0's part at
``sram_bank_buffer_0`` (at x = 210 um), whose one net drives
``clock_repeater_16`` 69 um to the west and ``clock_repeater_17`` 71 um to
the east: the west repeater's output is timed at 376.6 ps and the east one's
at 418.3 ps, 56 and 98 ps after the driver's 320.2 ps. The 42 ps between
them arise on that one net, whose east half runs into the lanes' east edge,
as in r26 (43.2 / 37.2 ps there, on the RTL before the useful skew). The
two figures stay in ``signoff/pending``.

The port-register rows of the clock report now take every register on a
port path (343 of clk_core, 38 of clk_reg), where before commit 59600f2 they
took only each output's worst start point and missed every register whose
name has brackets (9 and 3 registers in r26's reports).

ECO pass 1
----------

The port-clock step (``eco_1/reports/eco_port_clock.txt``) reads latencies
midway between early and late, as the port budgets count them::

    mean clk_core latency (ps, midway between early and late): ss 551.1 ff 339.4
    u_res_if.slot_empty   removed clock_balance_1155 (ss 42.1 ff 25.0 ps), 1 register pin below it
    u_res_if.slot_empty   ss +46.9 ff +43.7 ps from the mean, about ss +4.8 ff +18.7 after
    registers on port paths 381, late 1, balance buffers removed 1, left late 0, latest after 19.9 ps

The repair then read (the flow's estimate on the routed extraction):

==============================  =====================================
Step                            Result
==============================  =====================================
Slew repair                     17 buffers
Setup repair (sizing only)      838 threshold swaps; -38.1 to +3.2 ps
Hold repair                     383 buffers, stopped at its bound
                                (RSZ-0060), then 150 at endpoints;
                                -10.1 to +6.8 ps
Nets to route                   2,682 of the repair, 827 without wire
                                after the incremental global route,
                                470 old nets over changed cells: 3,979,
                                over 98% of the die, so the whole design
                                is routed again
Wall time, peak                 12:03, 8.6 GB
==============================  =====================================

Pass 1's whole-design route
---------------------------

Started at about 04:58 (12 threads). Markers 29,470 after the first
iteration, 2,451 after the second and 1,367 after the third; the fourth
stood at 640 at 60% at 07:07, when the session's end stopped the run. The
first two iterations took about 1:40 beside the CI runs.

Not read
--------

The routed result of pass 1, pass 2, finish and the sign-off. The build
folder keeps the routed database ``5_2_route.odb``, its extraction and pass
1's repaired placement (``eco_1/eco_placed.odb``), whose hash the stage
checks before it runs again; the whole-design route starts again from that
placement.
