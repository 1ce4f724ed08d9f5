Run r20: incremental routing on r19's database, and a functional ECO of the rounding
=====================================================================================

r19's timing ECO routes the whole design again (132,841 nets, 71 minutes,
48.7 GB at 12 threads), because the incremental routes of r13, r15 and r17
stopped on DRT-1231 at scan inputs that those ECOs had not touched. r20 looks
for the cause on r19's routed database (``6_final.odb`` of the r19 build, RTL
of commit 0298dc5), measures incremental routes of a few buffers, and runs
the functional ECO (``flow/eco_functional.sh rb``) on the same database with
a hand-edited revision B netlist. Every OpenROAD session ran at four threads
under a 20 GB cap, on a machine shared with other jobs (load 16 to 30 on 15
cores), so the times are long.

Pins without access
-------------------

The router computes access points once for each class of cells with the same
master, orientation and track offsets, on the first cell of the class, and
checks each candidate via against the design's shapes within five pitches of
it, neighbours and fill included. The class's access points then serve all
its cells. When a repair tile opens a net again, it takes the pins that the
net's existing vias land on and keeps only those access points of each pin
that lie inside the tile (``FlexDRWorker::initNet_term_helper``). A via left
at a point that the session no longer offers, on a pin that crosses the
tile's edge, leaves the pin with none, and the router stops with DRT-1231.

The set of access points of a class changes whenever its first cell, or
what lies within five pitches of that cell, differs from the session that
made the wires. The timing ECOs of r13 to r17 resized, swapped and removed
cells and let legalisation move their neighbours, so the access points of
whole classes could move. Every recorded stop was on the scan flop, the
largest class (16,434 cells), at a pin whose own cell and neighbours had not
changed, which fits. This reading comes from the router's code and the
recorded stops. No run here reproduced a stop, since none changed the first
cell of a class.

Fill is the other source. r19's ``6_final.odb`` holds 275,955 fill cells,
placed after routing, and its decaps have M1 obstructions 40 nm from their
edges. A route of the final database with fill in judges every access point
against shapes that the routing stage never saw. The functional ECO
therefore takes fill out first and fills again at the end, keeps every cell
that was there, in place, through routing (dead cells are cut loose before
routing and removed after it), and adds cells only in free sites with every
other cell locked, so that the first cell of every class is the same cell,
with the same neighbours, as when the wires were made. A new cell placed
beside such a first cell would still move its class's access points, and
the ECO does not yet keep new cells away from them. The router's settings
(``flow/settings/route.tcl``: signals on M2 to M7, clocks from M4) are the
same in every session and play no part.

Memory and time of the router
-----------------------------

The router's first iteration opens every tile of the gcell grid (7 by 7
gcells) with the routing already inside it, and holds a quarter of the tiles
in memory at once. Probes put four buffers on single-load nets of
``6_final.odb``, one of them into a scan input, placed in free sites with
every other cell locked (largest move 0.3 um), the eight touched nets' wires
taken out, then incremental global and detailed route. The second and third
cut the gcell grid down to the touched nets' guides and a margin while the
router ran, with every other net's guides set aside
(``flow/eco_route_window.tcl``). The third also cut the die area down to the
window, because the router stretches the first and last gcell of each axis
to the die's edges. Without that, the window's edge tiles covered most of the
die, and every window over the IDFT lanes passed 20 GB within seconds of the
first iteration (22.2 GB for 18% of the die with the ECO's nets, 24.8 GB for
under 1% with four buffers).

=================================  ==================  ==================  ==================
Probe                              whole die           window, die kept    window, die cut
=================================  ==================  ==================  ==================
Buffers                            spread over the die spread over the die in a 20 um square
                                                                           of the IDFT lanes
Gcell grid seen by the router      599 by 402          289 by 301          40 by 45
Pin access                         15.5 min            17.9 min            10.7 min
Track assignment                   1,030,691 wires     21 wires            35 wires
First iteration                    10% in 5.8 min      10% in 7.9 min      55 s, 17 markers
Peak memory                        21.2 GB, stopped    19.0 GB, stopped    6.8 GB (router),
                                   at the cap          after 10%           7.3 GB (process)
=================================  ==================  ==================  ==================

The first two were stopped. At their rates the first iteration alone would
take about an hour on this machine. After the third's first iteration no marker lay on
its eight nets. Its 17 markers (Metal
Spacing, 5 on M1 and 12 on M2) all lie between clock nets, under their
double-spacing rule, and the supply rails or a clock cell, in routing that
the probe had not touched (``clknet_0_u_eq.output_clk``,
``u_idft.g_lane[0].u_lane.clk_clone_3`` and others). Iterations 1 to 3 left
them at 17, and the fourth (stubborn tiles) had taken 11.6 GB when the probe
was stopped by hand to free the machine for the ECO. No DRT-1231 occurred in
any probe. The scripts of the first two were early forms of
``scripts/eco_buffer_probe.tcl``, the third ran it as committed with
``ECO_PROBE_BOX="170 80 190 100"``.

The functional ECO
------------------

``flow/eco_cones.py`` compares the revision's synthesized netlist with the
database's own netlist by function: 2,048 random patterns on every leaf
(register outputs, ports, macro outputs, constants), alike in both, name each
net by its value. r19's synthesized netlist against r19's final netlist
(``6_final.v``) finds no register or macro input that differs, through scan
flops, hold buffers, sizing and the clock tree. The one difference, the
output ``res_tdata[126]``, comes from an assign statement of that netlist
which the reader does not take (the ECO reads the database itself). 129
endpoints have functions that are near-constant under the patterns and are
compared by value alone. A first,
structural comparison flagged 10,645 endpoints, because synthesis of a
changed RTL restructures logic far from the change.

The revision B netlist was a synthesis (``make synth``, the flow's script)
of a copy of the RTL whose ``idft_round`` rounds half to even, kept outside
the repository. The ECO's patch and placement on r19's database:

=====================================  ==============================
Figure                                 Hand-edited revision B
=====================================  ==============================
Registers whose input changed          8 (``u_idft.lane_out`` bits 0 and
                                       16 of each lane)
Database nets reused                   135
Cells added, removed, resized, moved   105, 16, 0, 0
Largest legalisation move              0.9 um
Nets to route                          240
Patched netlist against the revision   no differing endpoint (other
                                       patterns)
=====================================  ==============================

The 240 nets are the 105 new ones and the 135 reused nets that gained a load
(16 old gates of the rounding, 8 OR2 and 8 AND3, became dead and were
removed after routing). They lie over the four lanes, 84 by 122 um, and were
split into two routing groups of 120 nets, each routed in a session of its
own (``flow/eco_route_group.tcl``) with the nets of the later group held as
special nets:

==================================  ====================  ====================
Routing of the revision B ECO       group 0               group 1
==================================  ====================  ====================
Window                              76 by 104 um (10%     64 by 71 um (6%)
                                    of the die)
Pin access                          10.5 min              7.8 min
Routing, five iterations            23.5 min              13.9 min
Session, peak memory                34.5 min, 12.5 GB     22.1 min, 10.2 GB
Markers after iterations 0 to 4     404, 215, 207, 206,   243, 147, 138, 137,
                                    206                   137
Markers on the ECO's nets           8 shorts on M2        7 shorts on M2
Other markers                       181 between clock     125 between clock
                                    nets and the supply   nets and the supply
                                    rails, 17 between     rails, 5 between
                                    other nets and the    other nets and the
                                    rails                 rails
DRT-1231                            none                  none
==================================  ====================  ====================

The 328 other markers involve no net of the ECO. They are of the kind that
the probe found in untouched routing, where the router's check applies the
clock nets' double spacing against the rails. The 15 shorts are real. Each
joins a new or reused net to a neighbour, and the router's five iterations
did not remove them: the first three only route nets without wires, and the
last two left the counts at 206 and 137. The nets beside them had
their guides set aside for the window, which may keep the router from
moving them; keeping the guides of nets that lie wholly inside the window is
the next thing to try.

``scripts/scan_shift.sh`` passes on the ECO's netlist with r19's chain
report (16 chains of 1,027 and 1,028 flops, 2,184 shift cycles), since the
change adds no flop. The finishing session (24 s) took the 16 dead cells out, filled again
(275,911 fill cells against 275,955), and wrote the database, DEF, netlist
and GDS (the stream log has no error). The whole ECO took 58 minutes at four
threads with a peak of 12.5 GB, against r19's 71 minutes and 48.7 GB at 12
threads for its whole-design routing.

=====================================  ==============================
Count (``reports/eco_summary.txt``)    Revision B, hand edit
=====================================  ==============================
cells_added                            105
cells_removed                          16
cells_resized                          0
cells_moved                            0
nets_rerouted                          712 as counted, 240 by shape
=====================================  ==============================

``nets_rerouted`` counts the nets whose wire changed its length or count of
entries. The routing of the other 472 in r19's DEF and the ECO's DEF has the
same segments and vias, and differs only in the ``TAPER`` flag, which the
rewrite dropped from segments of nets with a non-default rule (332 of them
carry clock names, some lie wholly outside both windows, as ``_001081_``, the gated
clock of ``u_cap_if.cell761`` at x = 58 um). The ECO therefore rerouted the
240 nets that it patched and no other. The flag carries no width on this
kit: the clock rules (``CTS_NDR_*``) keep the default widths and double the spacing.

What the timing ECO should change
---------------------------------

``flow/eco.tcl`` and ``flow/eco_route.tcl`` were left as they are. For an
incremental route they need to keep every cell that was there through
routing (no buffer removal, and cells taken out only after routing), to keep
the first cell of each master and orientation, in database order, out of
sizing and threshold swaps, to add cells with every other cell locked and
without padding that moves a neighbour, and to route a database without fill.
The routing itself would go through ``flow/eco_route_window.tcl`` in groups
as ``flow/eco_route_group.tcl`` does, not over the whole design. r19's 1,687
buffers spread over the die would need many windows, each with a pin access
pass of about ten minutes at four threads.

Not checked
-----------

The 15 shorts on the ECO's nets are not repaired, so the ECO's layout is
not clean. No timing was run on it, so the ECO repairs no timing,
and no sign-off check ran on its layout. The join of new flops to a clock
leaf and a scan chain (``flow/eco_flops.tcl``) was not run, since the
revision B change adds no register. No run reproduced a DRT-1231 stop, so the cause above rests on the
router's code and the earlier records. The comparison of functions rests on
random patterns: an endpoint whose function differs only on rare inputs is
missed, and the check of the patched netlist with other patterns is the only
guard. The markers between clock nets and rails were not checked against the
routing stage's own final check, and the count of nets that the router
opened beyond the ECO's own comes from the finishing session only.
