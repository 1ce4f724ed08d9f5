Run r30: the mended RTL from synthesis on a new machine, and the lane 3 operand paths
====================================================================================

The machine that held r29's build was replaced, so this run builds the
mended RTL again from synthesis, at commit cfad1f1 (the scan stitching that
keeps a synchronizer's first stage off the end of the clk_reg chain), to
see the crossings check pass and to read the lane 3 operand paths that
failed r29's sign-off on a build of its own.

Set-up
------

A clean clone of commit cfad1f1, built at 12 threads (``make grt``, then
``make route``), beside two local runs of the CI script and, from the
tree's repair on, run r31 at three threads.

=========================  ===========  ===============================
Stage                      Wall time    Peak resident
=========================  ===========  ===============================
Synthesis                  13:52        1.6 GB
Floorplan                  4:46         2.9 GB
Placement                  16:17        2.1 GB
Tree                       10:57        3.5 GB
Tree's repair              19:54        3.4 GB
Global route               55:29        5.5 GB
Detailed route             stopped      44.6 GB
=========================  ===========  ===============================

This machine is slower than r26's: each stage took 1.3 to 1.8 times as
long.

Synthesis gives 122,070 cells and 35,078 um2, the floorplan the same
outline as r26 (350.622 x 235.170 um, core 79,943.8 um2), and the stages up
to the tree's repair the same figures as r26 (placed -3.4 ps of setup;
after the tree's repair -24.8 ps of setup and +1.2 ps of hold). The scan
stitching puts the clk_reg chain's lockup latch after
``u_rp_if.port_state[1]`` (``reports/scan_chains.txt``).

The global route differs from r26's: before its repair it reads -176.3 ps
of setup and -23.0 ps of hold (r26: -186.3 and -35.2), after it -81.2 ps
(378 endpoints) and +9.7 ps (r26: -59.1 and +5.1), with no overflow and
1,144,295 um of wire. Both runs used 12 threads on the same inputs; which
step first differs was not read.

Lane 3's operand paths
----------------------

The 19 worst endpoints at global route are again lane 3's ``operand_im``
registers, all from ``u_idft.g_lane[3].u_lane.sum_select[3]``; the next
family is ``e`` into ``operand_re`` of the same lane (-48.2 ps). The worst
path (``reports/grt_setup.txt``) at SS with the 5% derates::

    clock at sum_select[3]/CLK      646.87   (late; clkbuf_1_1_0 branch)
    data arrival at operand_im[3]/D 1604.44  (957.6 ps of data)
    clock at operand_im[3]/CLK      1554.78  (early; clkbuf_1_0_0 branch)
    clock reconvergence pessimism   +23.22
    slack                           -81.22

The two clocks share the tree only down to ``clkbuf_0_clk_core`` (about
190 ps); from there each takes about 450 ps through its own branch, gate
copy (``icg_clone_4`` against ``icg_clone_5``) and balance chains. The
derates on both sides cost about 60 ps (launch about 31 ps late, capture
about 29 ps early), of which the reconvergence credit gives back 23 ps; the
nominal arrivals differ by about 32 ps. On the tree stage's placement
estimate the two registers were balanced (632.2 and 626.1 ps for lane 3's
``e[32]`` and ``operand_im[16]``), and the chains of balance buffers were
unchanged at global route, so the tree keeps its structure: the miss is the
tree's depth below the split, read with derates, and the global route's
longer clock wires.

On a global-route estimate of the same database made afresh
(``read_guides``, then ``estimate_parasitics -global_routing``, in a
scratch session), the paths out of each lane's operand registers have 248
to 313 ps of slack, and the paths into them 10 to 78 ps; the same estimate
puts the clock about 150 ps earlier than the flow's session does and reads
-30.8 ps as its worst slack (capture-stream inputs), so it was used only to
compare the two sides of the operand registers, not for the slack itself.

From this, commit 1715884 clocks the 160 operand registers two balance
buffers late (useful skew, ``flow/skew.tcl``). See run r31.

Detailed routing
----------------

Started on the global route above, at -81.2 ps, to read the routed
parasitics and run the crossings check on a finished database::

    iteration 0: 29,866 markers, 57:30 (r26: 29,485)
    iteration 1:  2,585 markers, 1:19:50 elapsed (r26: 2,660)
    iteration 2: stopped at 40% (2,141 markers), 44.6 GB peak

It ran slower than r26's (65 minutes in all) beside the CI runs and r31,
and was stopped in its third iteration, since it could not end in time for
the sign-off checks, and its tree, without the useful skew, is not the one
that the next layout takes. The ECO stage, finish and sign-off were not
run on r30, so the crossings check of the mended scan stitching has still
not run on a finished database.
