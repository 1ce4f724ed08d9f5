Run r23: revision B on r23's routed database
============================================

Revision B (butterfly outputs rounded half to even) was made by
``make eco-rb`` on the routed database of run r23's revision A, in the
build folder of that run, and signed off there. The ECO first ran inside
r23's ``make signoff`` at four threads, with the engine of commit 1b30c9a,
and again at eight threads (``ECO_CORES=8``) after the fixes below.

Three windows, one with shorts
------------------------------

On r23's database the 472 nets of the change (284 patched, 188 old nets
cleared over new cells) no longer fit one window of 9,000 um2, so the
engine split them into three groups by the centres of their nets. Their
windows overlap (147 to 212 um, 155 to 217 um and 186 to 276 um east), so
each later group routes around the fixed wires of the groups before it.

::

    routing_group 0 nets 236 window_um 147.06 23.94 212.04 108.3 attempts 1 markers 0 on_its_nets 0
    routing_group 1 nets 119 window_um 155.04 23.94 216.6 91.77 attempts 2 markers 104 on_its_nets 104
    access_retry 1 u_idft.lane_out\[62\]$_DFF_P_/D _048360_
    routing_group 2 nets 118 window_um 185.82 26.79 276.45 109.44 attempts 1 markers 2 on_its_nets 2

The second group stopped once on a pin without access point and was routed
again with that pin's net. Its second attempt began with 321 markers, fell
to 116 and then stayed at 104 in every later iteration, each taking
seconds, so the router found nothing there that it could rip up. Of the
104, 48 are shorts between a net of the group and an untouched net, 27 are
rechecks on the group's nets, and five are
shorts between two untouched nets. 18 of the 104 involve a clock net of
IDFT lane 0. The engine still returned success, so
the ECO did not fail although its database held shorts.

A first guess, that the stopped attempt left its access points in the
database for the next one, was tried by clearing them before every
attempt. The second attempt gave 321, 116 and 104 markers again, to the
marker, so that change was taken back. The cause of the stuck markers was
not found.

Fixes
-----

- The window limit is now 16,000 um2 (``flow/settings/eco_functional.tcl``),
  which holds revision B in one window, as on r22's database.
- Markers left in any window now fail the ECO, after its database and GDS
  are written (``flow/eco_functional.sh``). The check failed on the
  three-window summary above.
- The one-window run then failed that check on the group files of the
  three-window run, which the summary collects. Those files are now removed
  before the patch. For this run they were moved out of the build folder and the
  finishing session was run again, which rewrote the same database, GDS
  and netlist (same sizes) with a clean summary.

Revision B in one window
------------------------

::

    cells_added 125
    cells_removed 13
    cells_resized 0
    cells_moved 0
    nets_rerouted 444
    routing_groups 1
    routing_group 0 nets 472 window_um 147.06 23.94 276.45 109.44 attempts 1 markers 0 on_its_nets 0

=====================================  ====================  ====================  ====================
Revision B                             r22's database        r23's, three windows  r23's, one window
=====================================  ====================  ====================  ====================
Cells added, removed, moved            125, 13, 0            125, 13, 0            125, 13, 0
Nets routed (patched, cleared)         469 (284, 185)        472 (284, 188)        472 (284, 188)
Windows                                1                     3                     1
Markers by iteration                   0 after the fourth    group 1: 321, 116,    684, 24, 6, 0
                                                             then 104
Routing session                        9.0 min, 14.4 GB,     about 30 min each,    25.1 min, 16.0 GB,
                                       8 threads             9.7 GB, 4 threads     8 threads
=====================================  ====================  ====================  ====================

Most of each routing session goes to pin access over the whole design
(88,813 instance groups), not to the window.

Sign-off of revision B
----------------------

``signoff run signoff/evm_slice_rb.toml --out build/signoff_rb -j 8
--record`` started at 02:32 UTC on the one-window database, with the views
built and read back beside it (``make views-check
BUILD_DIR=build/evm_slice_rb VIEW_DB_FROM_FLOW=0 NUM_CORES=4``, pass). The
session closed before sign-off ended, so revision B has no verdict. The
checks that had reported all passed:

::

    PASS  lock, size, structure, placement, design, bench, grid, coverage, frozen (5 of 5),
          crossings, macros, electrical, parasitics, slack (36 of 36), corners, lvs,
          equiv, power, gatesim, exceptions, clocks, constrained, sdc, ir, routing, drc,
          mutants

Sign-off's timing tables give setup +12.6 ps (``func``, SS) and hold
+8.3 ps (FF), against +12.4 and +8.3 ps for revision A. The project's own
checks on B's database and views: the scan shift passes through all 16
chains (2,184 shift cycles), and the clock report misses at SS on the IDFT
bank spread, 37.9 ps as in revision A, since the ECO leaves the tree alone
(TT 23.1 ps and FF 24.0 ps pass; least SRAM lead 74.2, 62.7 and 49.6 ps).

Revision C
----------

``make eco-rc ECO_CORES=4`` on B's one-window database placed the change
(106 cells added, 10 of them flops, each on the clock leaf of the registers
beside it and in an existing scan chain, which then hold 1,027 or 1,028
flops) and split its 372 nets (157 of them old nets over new cells) into
three groups at the 16,000 um2 limit. It was stopped during the first
group's pin access to give revision B's sign-off the cores, so revision C
has no routed database.

Not checked
-----------

- Revision B's rtl check and its goal (cells added and moved, 125 against
  400) had not reported when the session closed (at 04:00 UTC, 88 minutes
  into sign-off), so revision B has no verdict.
- The cause of the 104 stuck markers in the three-window run.
- The ECO's own summary for this run was written by running the finishing
  session a second time outside make, as above.
