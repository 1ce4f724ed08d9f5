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
session closed after 27 checks had passed and before the rtl check and the
goal had reported.

It was run again from the start in the next session, at seven jobs
(``-j 7``), from 05:06 to 06:40 UTC, with revision C's ECO routing at eight
threads beside it. The verdict:

::

    FAIL  rtl          4 of 6 items passed, 5302 s
            fail registers: 748 of 16569 registers' next states differ from the RTL: u_chest.a_negate,
                 u_chest.u_mult_a.carry[10], ... and 743 more
            fail macros: 20 of 1895 macro inputs differ from the RTL: u_idft.u_buf1_bank7.u_macro/clk, ...
            note: 111 registers of the RTL have no partner: u_dmrs_gen.u_sincos.y_stage[0][19],
                 u_idft.u_sequencer.delay[11][14], ... and 106 more
            note: 54 registers of the final netlist have no partner: scan_lockup_15, sram_clock_gate_0, ...
    SIGNOFF FAIL evm_slice-rb (not signed off): 28 passed; failed: rtl; not applicable: antenna,
                 rebuilt, levels, faults, record

Every other check passed, among them equiv (the final netlist proved equal
to revision B's synthesized netlist), gatesim (the bench, in revision B's
rounding mode, on the synthesized and the final netlist), bench, mutants,
frozen (5 of 5), slack (36 of 36), routing, DRC, LVS, IR and the goal
(``eco_cells`` = 125 against 400). Sign-off's figures went into
``runs/signoff.csv`` under ``evm_slice-rb``: setup +12.6 ps (``func``, SS),
hold +8.3 ps (FF), 170.79 mW, 111,739 cells at synthesis, 832,043 um of
wire.

The rtl check compares the final netlist with revision B's RTL. Its
``points.txt`` lists 748 unmatched registers: 456 are the IDFT lanes' ``v``,
``t3`` and ``t4`` (38 bits, three registers, four lanes), which the rounding
feeds, 122 the channel estimator's multiplier sums and carries, about 110
the DMRS sine and cosine stages and the rest in ``evm``. The 20 macro
inputs are the clock pins of the 16 IDFT banks and of the four channel
weight memories, which the flow's SRAM clock gates drive; 20 of those 21
gates have no partner. The 111 registers of the RTL without partner are
ones that synthesis removes (``delay[11][14]`` and its like, the low bits of
``rotate_q_sum`` and ``s2_sum``), which revision A's check matched without a
note.

The check ran differently for the two revisions. Revision A's (r23, the
same sign-off version) read the RTL once, ran its ABC proof at a conflict
limit of 3,000 (``&fraig -x -C 3000``), rested 1,059 points on the random
runs and found no difference in them; only ``scan_lockup_15`` had no
partner. Revision B's also read the RTL a second way (the folder
``read_slang-optimised``, an hour into the check) and ran ABC at a limit of
100. Since equiv proved the final netlist equal to revision B's synthesized
netlist, and the bench passes on both netlists in revision B's mode, the
failure lies between that synthesized netlist and the RTL as the rtl check
matched them; whether it is a real difference or the matching under a
smaller budget was not settled in this session. The next step is the rtl
check alone (``--only rtl`` into its own folder) with nothing beside it,
and if it fails the same way, the same check on revision A's database for
comparison. The machine's memory was given to revision A's detailed
routing instead (run r25).

Revision C
----------

``make eco-rc ECO_CORES=4`` on B's one-window database placed the change
(106 cells added, 10 of them flops, each on the clock leaf of the registers
beside it and in an existing scan chain, which then hold 1,027 or 1,028
flops) and split its 372 nets (157 of them old nets over new cells) into
three groups at the 16,000 um2 limit. It was stopped during the first
group's pin access to give revision B's sign-off the cores.

In the next session ``make eco-rc ECO_CORES=8`` ran again from the patch.
The first group's window (145.9 to 218.9 um east, 126.5 to 229.1 um north,
93 nets) stopped at the end of each routing attempt on a pin without access
point (DRT-1231), each time on a pin of an untouched net, which the engine
then adds to the group:

::

    attempt 1 stopped at u_idft.u_load.u_storage.usize[7]$_DFF_P_/SI and u_regs.reg_idft_aux[62]$_SDFFE_PN0P_/SI
    attempt 2 stopped at u_idft.u_sequencer.read_step[0]$_SDFF_PP0_/SI
    attempt 3 stopped at u_dmrs_gen.s2_cs[10]$_DFF_P_/D

Each attempt took about 17 minutes, most of it pin access over the whole
design. The four cells lie inside the window, 5 to 16 um from the nearest
new cell, so the new cells' placement is not what took their access away.
The fourth attempt ran its five iterations without stopping, but the
markers stayed:

::

    attempt 4 markers by iteration: 963, 666, 653, 647, 647, 647

Nearly every one of the 647 is between a net of the group and an untouched
net (shorts 265, end-of-line keep-out 161, rechecks 93, metal spacing 31,
cut spacing 32 and others); 250 lie within 20 um of (190, 160) um, around
the sequencer's configuration registers. Unlike revision B, revision C adds
flops, each on the clock leaf of its neighbours, so four clock leaf nets
(``clknet_3_7__leaf__092244_``, ``clknet_3_7__leaf__092245_``,
``clknet_leaf_21__098774__clone_1``, ``clknet_leaf_53_clk_core_regs``) are in
the group and rerouted whole under their non-default rule; they carry 91
of the markers, the first alone 48. The run was stopped at 06:41 UTC while
the session wrote the attempt's results, so that revision A's detailed
routing could have the machine; with markers left the ECO would have
failed. Revision C has no routed database.

Two causes are likely, neither tested yet. The router's message
(DRT-1231) comes when a routing tile takes up a net whose pin has no access
point inside that tile; here these are untouched nets, which the router
rips up in its first iteration after they share a marker with a net of
the group. Taking every untouched signal net of the last iteration's
markers into the group at the first stop, rather than one pin an attempt,
would turn the four attempts into two. The stuck markers point at the
clock leaf nets: rerouting a whole leaf at double spacing in a full region,
where only the new flop's clock pin needs a branch. Keeping a touched leaf's
wiring and routing only the branch to its new pins, or placing the new
flops where their leaf has room, are the next things to try.

Not checked
-----------

- Whether revision B's rtl failure is a real difference or the check's
  matching under its smaller budget (above).
- Revision C's routing: the cause of the pins that lose access and of the
  647 markers that stay.
- The cause of the 104 stuck markers in the three-window run.
- The ECO's own summary for the one-window run was written by running the
  finishing session a second time outside make, as above.
