Run r21: the functional ECO on revision B's synthesized netlist, and revision C's patch
=======================================================================================

r21 runs the functional ECO (``flow/eco_functional.sh``, now also
``make eco-rb`` and ``make eco-rc``) with revision B's own synthesized netlist on
r19's routed database (``6_final.odb`` of the r19 build, RTL of commit 0298dc5),
and takes revision C's patch as far as placement on revision B's result. Every
OpenROAD session ran at four threads, with a watch that stops a session above
16 GB, on a machine shared with other jobs.

Revision B's netlist
--------------------

``make eco-rb-synth`` copies the repository's RTL, which has changed since r19
(the capture port's register slice and the core reset's pipeline flop).
Against r19's database that netlist differs at 1,723 register and macro
inputs, and 824 registers sit on another clock or enable, so the ECO refused
it (825 unsupported changes). Revision B's netlist for r19's database was
therefore synthesized from r19's sources (commit 0298dc5) with only
``eco/rb/rtl.patch`` applied, by the flow's synthesis script. The test patch of
``eco/rb`` does not apply to r19's testbench and was left out, which does not
touch the netlist. Revision C's netlist is the same copy with
``eco/rc/rtl.patch`` on top.

Shorts on the ECO's nets
------------------------

All 15 shorts of r20 lie on M2, 18 nm high (one track's width), and each pairs
a new or reused net with a neighbour that the ECO had not touched
(``eco_rb_net82`` with ``net14615``, ``eco_rb_net74`` with ``_027445_`` and
so on). The window sets aside the guides of every net outside the change, and
r20 read that as the reason the router left the neighbours in place. r21 tried
that fix in ``flow/eco_route_window.tcl``: for every short on a changed net,
both nets lost their wires, got their guides back, and were routed again in a
further attempt around them alone, with every other wire held. Revision B's
second window left four such shorts (``eco_rb_net143`` with ``_069942_``,
``eco_rb_net84`` with ``_068806_``, ``eco_rb_net111`` with ``_046456_``,
``eco_rb_net108`` with ``_041867_``), and after the repair attempt's first
iterations all four stood at the same boxes to the nanometre, for example
(184.027, 50.526) to (184.064, 50.544) um. Wiring made from scratch would not
land there again, so the shorts come from the pins' access (the access points
and their vias, which the router takes from each class's first cell), most
likely between the access of a new cell and that of the cell beside it. In
r20's final DEF, five of its shorts that were looked up each lie over a new
cell, 0.2 to 0.5 um from its left edge (``eco_rb_net74``'s at x = 175.24 um
over ``eco_rb_73``, a NAND2x1 placed at 175.01 um). The repair was taken out
again. Keeping new cells a site away from their
neighbours, or off a class's access pattern, is the next thing to try.

The markers between clock nets and the supply rails are not r19's: the final
marker report of r19's routing (``reports/eco_drc.rpt`` of the r19 build)
holds none. In r20's first window 42 of the 198 lie within 2 um of the
window's edge and some outside the cut die area (x = 167.40 um against an
edge at 167.58 um), and in r21's first window 16 of the 34 involve a clock net
and no rail, several of them beside the net's own clock balance buffer. That points at the window
session's view of the untouched clock wiring rather than at the wiring
itself, but the cause was not found. In r21's first attempt the router's
fifth iteration (stubborn tiles) opened the clock nets of those markers and
grew from 8.1 to 16.8 GB before the watch stopped it, so routing now ends
after the fourth iteration (``eco_droute_iterations`` 3), by which the ECO's
nets in that window carried no marker.

Revision C: 629 cells
---------------------

Two causes made the copy large. First, ``register_key`` in
``flow/eco_cones.py`` was meant to drop the flop type that synthesis appends to
a register's name (``$_DFF_P_``, ``$_SDFF_PP0_``), but its pattern never
matched any of them, so registers were paired by their whole names. Revision C
gives ``ref_i[4:1]`` and ``ref_q[4:1]`` of the decision a synchronous reset
(their names end in ``$_SDFF_PP0_`` where revision B's end in ``$_DFF_P_``),
so they were taken as 8 new flops, and every register behind them saw a new
leaf: the 29 bits of the stage 3 magnitudes (``s3_mag_i``, ``s3_mag_q``) looked
changed, and their subtractors were copied whole. Second, the change adds a
mode to logic whose old function stays as it was when the mode is off, but
the new synthesis folds the mode into the whole decision, so few of its nets
match a database net.

The name pattern now drops every Yosys flop type. For the second cause, a
changed endpoint is first tested against each new register output in its
cone: when the endpoint's new function equals its database function while that
output is held at one value, the database's own input net is kept, and one gate
selects between it and the other cofactor (an AND2 or OR2 when that cofactor is
constant, an AO22 otherwise, with one shared inverter for each select). The
other cofactor must be a constant, a database net or a net of the new netlist
that does not depend on the select, directly or inverted; otherwise the cone
is copied as before.

==========================================  ===========  =========  ==========
Revision C against revision B's netlist     before       names      names and
                                                         fixed      gates
==========================================  ===========  =========  ==========
Endpoints changed                           51           30         30
Registers added                             18           10         10
Endpoints kept on their old cone            0            0          30
Database nets reused                        247          117        50
Cells to add                                526          263        106
==========================================  ===========  =========  ==========

The 629 of r20 counted revision C's netlist against r19's database, so it held
revision B's change too. The same comparison now gives 233 cells. The ten new
registers are the mode bit (``u_regs.reg_mode``), its two context stages in
the sequencer, tag bit 11 in the equalizer and the IDFT (five), and the
decision's ``s1_pi2_bpsk``.

Revision B on r19's database
----------------------------

==========================================  ====================  ====================
Revision B                                  r20, hand edit        r21, synthesized
==========================================  ====================  ====================
Registers whose input changed               8                     8
Database nets reused                        135                   150
Cells added, removed, resized, moved        105, 16, 0, 0         163, 23, 0, 0
Largest legalisation move                   0.9 um                1.7 um
Nets to route, routing groups               240, 2                341, 3
Routing                                     58 min, 12.5 GB       not finished
Shorts on the ECO's nets after routing      15                    0 and 4 in the first
                                                                  two windows
Other markers                               328                   34 and 150
==========================================  ====================  ====================

The patch session took 42 s and 2.5 GB. The first window (85 nets, 71 by 65
um) routed in 13.0 min at a peak of 8.6 GB with no marker on the ECO's nets
after its fourth iteration, and 34 markers in untouched wiring. The second
(85 nets, 72 by 63 um) routed in about 17 min at up to 10.3 GB and left the
four shorts above and 150 other markers. Its repair attempt took the session
to 37 min and 12.8 GB without removing them, and the run was stopped there,
before the third window (171 nets). So revision B has no routed database,
no finishing, fill, GDS or ``eco_summary.txt`` from this run, and the counts
in the table are the patch session's. Both sessions stayed under the
16 GB budget once the fifth iteration was dropped.

Revision C up to placement
--------------------------

The patch ran on revision B's placed database (``eco_placed.odb``, after
revision B's placement and before its routing, read-only), since revision B's
routed database came too late for it. It adds 106 cells, 10 of them flops,
removes, resizes and moves none, and places the new cells with every old cell
locked (largest move of a new cell 7.2 um). The patched netlist matches
revision C's on patterns of another seed at every register and macro input
and at every output port but the scan outputs.

Each new flop takes the clock leaf of the nearest register with the same
clock source and gate enables in the new netlist (``u_evm.s1_pi2_bpsk`` the
leaf of ``u_evm.ref_i[2]``, the IDFT tags the leaves of their neighbours in
the same tag array, ``u_regs.reg_mode`` a leaf of ``clk_core_regs``), and
joins a scan chain after the nearest flop of any shortest chain whose link to
the next flop is direct. The first form of ``flow/eco_flops.tcl`` stopped on
two faults here. It read the chain count from settings that the ECO does not
load, and it joined a chain at the first load of the flop's output, which was
a buffer that also fed ``u_cap_if.sc_slot_end``, so that the patched netlist's
check failed at that register's input. A link through a buffer or the lockup
latch, and a link after a synchronizer stage, are no longer taken. The chains
went from two of 1,028 flops and fourteen of 1,027 to twelve of 1,028 and four
of 1,027, and ``scripts/scan_shift.sh`` passes on the patched netlist with the
new chain report (16 chains, 2,184 shift cycles).

The 215 nets to route fall into 11 groups, because the change reaches the
register block, the sequencer, the equalizer, the IDFT and the EVM unit. They
include the 10 clock leaves that gained a flop, whose wiring would be routed
again in full.

Not checked
-----------

Revision B's ECO was stopped after two of its three windows, with four
shorts on its nets, so it has no clean layout, no ``6_final.odb`` and no
``eco_summary.txt``; ``nets_rerouted`` was not counted. Revision C was patched
and placed on revision B's placed database, not on its routed one, and not
routed. The shorts' cause is read from their fixed places, not from the
router's pin access data. The markers between clock nets and the rails were
compared with r19's report only, and their cause is open. No timing or
sign-off check ran on either revision. Revision B's netlist is r19's sources
with its RTL patch, not the netlist of ``make eco-rb-synth``, whose RTL has
moved on from r19's database. ``make eco-rb`` and ``make eco-rc`` were not run
end to end. Only the ``make -n`` listing was checked, and the ECO ran through
``flow/eco_functional.sh`` with ``ECO_BASE_DB`` set. The gate that keeps an old
cone tries one new register output at a time, and the comparison rests on
random patterns, with the check on other patterns as its only guard. The
check did fail once here on a bad patch (the scan join at a buffer above).
The 10 clock leaves that revision C's flops join would be routed again in
full, which the frozen clock tree check may count.
