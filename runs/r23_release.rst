Run r23: revision A again from a clean checkout, with the ECO stage routing only its own nets
============================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 1404517 with an
empty build folder, on a new machine of the same kind (the build folder of
r22 did not survive). Commit 1404517 has the flow of r22 and no pending row
for slack, clocks or electrical. Synthesis, placement, the tree, global and
detailed routing ran from it. Once detailed routing had ended, make was
stopped and started again at commit 1b30c9a, which changes nothing before
the ECO stage (every earlier stage's inputs hash the same, and make ran none
of them again). From there the ECO stage is two stages, the repair's
placement and its routing, and the routing takes only the nets that the
repair changed, in one window over the whole die, with the whole-design
route as the fallback. The sign-off script of the same commit starts
sign-off as soon as the GDS exists, with the views and the functional ECOs
of revisions B and C beside it.

This machine is slower than r22's for the single-threaded stages
(synthesis 10.3 minutes against 4, the tree 8.2 against 4, global route
55 against 31).

==========================================  ====================  ====================
Figure                                      r22                   r23
==========================================  ====================  ====================
Cells at synthesis                          111,031               111,031
Placed setup (ideal clock)                  -2.3 ps               -2.3 ps
Setup after the tree's repair               -19.4 ps, 111         -19.4 ps, 111
Hold buffers after the tree                 3,627                 3,627
Setup at global route                       -25.3 ps, 134         -25.3 ps, 134
Hold buffers at global route                2,143 and 40          2,140 and 40
Global-route overflow                       0                     0 (M2 33.6%, M3 29.9%)
Detailed-route markers by iteration         26,566, 2,692,        26,923, 2,484, 1,202,
                                            1,349, 17, 2, 2, 0    22, 5, 5, 0
Detailed route                              58 min, 46.1 GB       137 min, 47.3 GB
Routed, extracted (flow)                    setup -3.8 ps (6),    setup -2.2 ps (3),
                                            hold -5.7 ps (7)      hold -4.8 ps (10)
ECO repair                                  284 added, 3 resized, 290 added, 4 resized,
                                            165 threshold swaps   4 moved, 135 swaps
ECO repair's own timing (flow)              not recorded          setup +13.0, hold +9.0
==========================================  ====================  ====================

Global route equals r22's to the figure, and detailed routing does not: its
first iteration found 26,923 markers against 26,566, so the router at 12
threads does not repeat exactly, and the routed timing differs by a few
picoseconds.

ECO routing
-----------

The repair took the wires of 1,091 nets. The routing stage counts 1,391
signal nets without wires, and takes out 317 more whose M1 or M2 wiring runs
over one of the 295 new, resized or moved cells or the free site beside it,
1,708 nets in all. Their guides span the whole die, so the window is the
die (0 to 342 by 0 to 229 um). Every other net keeps its wires and is set
aside, and the 473 untouched nets with a non-default rule are read at the
default rule for the session.

The window session took 55.6 minutes at 46.0 GB (pin access over the whole
die, then six iterations), against 52 minutes at 47.1 GB for r22's
whole-design route on the faster machine. Its markers fell from 2,814 in
the first iteration to 113, 42, 2, 2 and none, so the whole-design fallback
did not run. The flow's extraction after it reads setup +7.0 ps and hold
+7.2 ps with no violating endpoint (r22 after its whole-design route:
setup -1.4 ps on one endpoint, hold +7.0 ps).

=====================================  ====================  ====================
ECO routing                            r22 (whole design)    r23 (window)
=====================================  ====================  ====================
Nets routed                            128,508               1,708 (1,391 changed,
                                                             317 over changed cells)
Markers by iteration                   26,744 to 0 (5)       2,814, 113, 42, 2, 2, 0
Time, peak memory                      52 min, 47.1 GB       55.6 min, 46.0 GB
After the ECO (flow)                   setup -1.4, hold +7.0 setup +7.0, hold +7.2
=====================================  ====================  ====================

The window is the whole die because the repair's hold buffers are spread
over it, so the router still opens every tile and needs as much memory as a
full route; the time goes to pin access and the first iteration's tiles,
not to the nets. Splitting the changed nets into smaller windows, as the
functional ECOs do, is the next step for memory.

Sign-off
--------

The stopped sign-off was started again on the same build folder at commit
1b30c9a (``make signoff NUM_CORES=12``). Every stage's inputs hashed as
before, so make went straight to ``scripts/signoff.sh``. Sign-off ran from
22:07 to 00:10 UTC, beside the functional ECO of revision B at four
threads.

::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.012358 hold_slack_ns=0.008333 timed_endpoints=70296 power_mw=170.77

The project's own checks on the same database:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Scan shift, final netlist              16 of 16 chains, 2,184 shift cycles, pass
Clock report SS                        MISS: IDFT banks spread 37.9 ps (limit 30)
Clock report TT                        pass, banks 23.1 ps
Clock report FF                        pass, banks 24.0 ps
Least SRAM lead SS / TT / FF           74.2 / 62.7 / 49.6 ps (limit 40)
Four-state reset                       pass
Layout report                          pass, 129,465 cells, 48.7% final
Views read back                        pass (LEF, Liberty in a four-slice top, GDS)
=====================================  ==========================================

=====================================  ====================  ====================
Sign-off figure                        r22                   r23
=====================================  ====================  ====================
Verdict                                FAIL (pending rows    PASS, 28 checks
                                       with nothing left)
Setup slack                            +3.5 ps               +12.4 ps
Hold slack                             +7.2 ps               +8.3 ps
Power at TT, workload                  170.8 mW              170.8 mW
Static IR drop VDD / VSS               not recorded          1.51% / 1.63%
IDFT bank spread SS / TT / FF          37.9 / 23.2 / 23.9    37.9 / 23.1 / 24.0
=====================================  ====================  ====================

The incremental ECO route leaves 8.9 ps more setup slack at sign-off than
r22's whole-design route, probably because the 126,800 untouched nets keep
the wires that the repair was timed on. This was not traced path by path.

The bank spread at SS is the one miss. The same clock report on the global
route's parasitics read 16.8 ps at SS and 26.7 ps at FF. From global route
to the routed database the bank pins arrive 28 to 59 ps earlier at SS, and
by how much depends on the bank: ``u_idft.u_buf1_bank7`` gains 59.1 ps,
``u_idft.u_buf0_bank4`` 27.7 ps. Each bank reaches its gate copy through its
own tap and a chain of 1 to 16 balance buffers, balanced on estimates, so
chains of different length and wire react differently to the routed
parasitics. The shared bank tap now on the tree stage removes those chains
(``runs/r23_bank_taps.rst``); it was not in this run.

Not checked
-----------

The sign-off of revisions B and C is not part of this record. The run's
databases are in its build folder and not in the repository.
