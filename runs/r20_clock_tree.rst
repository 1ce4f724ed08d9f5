Run r20: clock tree across the SRAM columns and its SRAM lead at every corner
=============================================================================

The tree stage of this revision, its repair and the global-route stage were
run on r19's placement (RTL of r19, commit 0298dc5) at four threads, as
``flow/flow.mk`` runs them. The clock figures are those of
``scripts/clock_report.tcl`` at SS, TT and FF on the global route's
parasitics, which the global-route stage now writes after its first route
(``5_1_grt_tree_ss.spef``). Clock-pin slew at the registers was read in the
same sessions. r19's own tree (its ``4_cts.odb``) was taken through the same
first route for the before column. Detailed routing needs about 48 GB and was
not run, so no routed figure of this tree is measured. The tree stage took 6
minutes and its repair 27 at four threads. The clock reports are
``runs/r20_clock_SS.txt`` and the TT and FF reports.

Clock-pin slew
--------------

r19's 30 clock pins over 60 ps at TT lie on three leaf nets with the same
layout. The worst, ``clknet_2_3__leaf__091909_``, is driven by a BUFx16f at
(245.4, 72.0) um, just west of the column of ``u_idft`` buffer 1 banks 0 and 1
(x 249.7 to 266.4 um, y 30.2 to 114.7 um, with a 0.5 um gap). Ten of its
eleven registers lie east of the column at x 272 to 285 um. A macro blocks M1
to M4, so the router crossed on M5 and M6, 22 um south of the registers:

==================================  ================================
Routed net (r19, 6_final.odb)       ``clknet_2_3__leaf__091909_``
==================================  ================================
Driver-and-sink span                48 um (half perimeter)
Wire by layer                       M2 1.1, M3 12.9, M4 21.7, M5 50.1,
                                    M6 19.3 um (105 um)
Extracted load                      18.8 fF, 2.9 kOhm in all
Driver output slew, TT              13.1 ps
Wire delay to the far register      24.4 ps
Slew at the far register, TT        74.4 ps
==================================  ================================

Most of the resistance is the M5 and M6 detour (19.3 and 11.9 Ohm/um), and
the driver and its input were not at fault. r19 had 80 leaf nets with 552
register clock pins across an SRAM column from their buffer. The tree stage
now merges macros whose gaps are under 2 um into columns and gives the
registers that a column separates from their leaf buffer a buffer of their
own at their centre, after the tree builder's buffers are legalised (one of
the three nets was missed while its buffer still sat on the macro). r20 has
85 such buffers and no leaf net across a column. The crossing moves to a net
of buffers, which the global router keeps on M4 to M7.

No wider rule was applied to the clock nets. The kit's width tables allow no
double width on M4 to M7 (the next legal width is 0.12 um on M4 and M5 and
0.16 um on M6 and M7, five times the minimum). The global route's estimate
reads one resistance and capacitance per layer, so a rule of double spacing
would not show before routing. The global route does not repeat r19's detour:
r19's tree reads 52.2 ps at most at TT on its parasitics, so the gain on the
routed miss is not shown here.

SRAM lead at FF
---------------

The clock path of ``u_idft.u_buf1_bank0`` (the least FF lead in r19) has 12
stages with 68 ps of wire delay at both SS and FF, while its cell delay falls
from 390 ps at SS to 220 ps at FF, a ratio of 0.56. The registers' paths
carry about 45 ps of wire. A lead of 68 ps at SS therefore shrinks to about
29 ps at FF, as r19's routed report read (29.4 ps). The tree stage had
balanced the lead at SS alone (75 ps).

The balancing now counts the SRAM pins at one common lead that meets both
corners, from each pin's slow and fast leads over the register mean and the
measured fast-to-slow ratio of a chain buffer (0.51 on early FF against late
SS arrivals). It aims at 50 ps at FF on early arrivals, and lowers that aim
towards 42 ps where it would make an SRAM pin the latest sink of the unpadded
tree. In r19 the SRAM pins set the whole tree's target (630.0 ps at
``u_idft.u_buf1_bank0`` against 618 ps for the latest register). In r20 the
first round counted a lead of 106.1 ps at a fast aim of 43.4 ps, and the
target stayed at the latest register (619.7 ps). The SRAM tap is now taken
from the earliest net of the free tree within 60 um rather than the nearest.
A trial that reached 150 um for the tap took taps over longer wires and
spread the banks over 30.6 ps at SS, so it was not kept.

Bank spread
-----------

The chain buffer measures about 30 ps at SS, and a chain rounded to the
nearest step leaves each bank anywhere within half a step of its aim, so the
banks can spread over a whole step. r19's tree stage left them 26.8 ps apart
on its estimate, and the routed design read 39.3 ps at SS. A branch with SRAMs
and registers under it could also be padded past the SRAM's need from above.
A branch that clocks SRAMs alone now gets up to two BUFx6f trim buffers (about
19 ps) besides its chain, a mixed branch is padded by whole steps rounded
down, and a fourth round trims. The first trial counted a fast ratio of 0.6 in
its first round and padded the SRAM branches for a lead 18 ps short of the one
that the later rounds counted, so the first round now counts the measured
0.51. At the tree stage the banks spread over 15.2 ps, and the global route
moved single banks by 3 to 17 ps against the placement estimate. A trim of the
banks on the global route's parasitics was tried and dropped, because the
incremental route moved the banks by several ps again (SS spread from 23.3 to
25.9 ps, FF from 26.2 to 20.2 ps).

Results
-------

The clock figures are on the first global route's parasitics, and setup and
hold after the tree's repair on the placement estimate, as the flow reports
them.

=========================================  =====================  =====================
Figure                                     r19 tree               r20 tree
=========================================  =====================  =====================
Clock-pin slew at SS / TT / FF, worst      55.3 / 52.2 / 51.2 ps  49.6 / 47.1 / 47.2 ps
Clock pins over 60 ps at TT                0 (30 routed, 74.4 ps) 0 (routed: not run)
Leaf nets across an SRAM column            80 (552 pins)          0
Least SRAM lead at SS / TT / FF            60.3 / 45.0 / 33.4 ps  91.2 / 67.9 / 54.8 ps
IDFT bank spread at SS / TT / FF           34.6 / 28.0 / 27.4 ps  23.3 / 24.7 / 27.0 ps
Mean register arrival at SS / TT / FF      640.3 / 479.5 /        630.8 / 474.7 /
                                           388.8 ps               388.0 ps
Register spread at SS                      68.3 ps                52.1 ps
Clock report at SS / TT / FF               MISS / PASS / MISS     PASS / PASS / PASS
Tree cells (buffers and gates on clock     3,846 (1,456 balance)  4,074 (1,573 balance,
nets)                                                             27 trim, 85 wall)
Setup after the tree's repair (SS)         -81.6 ps, 154,         -77.3 ps, 263,
                                           -1.35 ns               -4.10 ns
Hold after the tree's repair (FF)          -17.6 ps, 227          -19.1 ps, 345
Hold buffers of the tree's repair          12,381                 12,445
Global route before repair: setup, hold    -95.5, -18.0 ps        -90.8, -13.1 ps
=========================================  =====================  =====================

The global-route stage ran to its end on r20's tree in 46 minutes. r19's tree
went through the same stage (every old cell locked) in the r19 record:

======================================  ======================  ======================
Global-route stage                      r19 tree                r20 tree
======================================  ======================  ======================
Hold buffers, endpoint buffers          4,356, 72               4,569, 63
Hold at the end                         +9.6 ps                 +8.0 ps
Setup at the end                        -95.5 ps, 234           -90.8 ps, 423
Setup TNS at the end                    -2.86 ns                -6.31 ns
Worst inside the core                   -28.7 ps                -45.4 ps
Overflow                                0                       0
======================================  ======================  ======================

Setup is worse on r20's tree. After the tree's repair the worst endpoints
are the capture interface's ports as in r19, then paths inside IDFT lane 1
from ``cu_pick_im[2]`` (-36.7 ps against r19's worst inside of -24.9 ps), and
11 SRAM data inputs (-14.4 ps at worst), which lose the extra lead. At the end
of the global-route stage the worst inside the core runs from the core reset
synchronizer (``u_rst_core.rst_n_synced``) to ``u_regs.phase_table``
(-45.4 ps), then the IDFT sequencer (-38.2 ps) and lane 1's twiddle
(-33.9 ps). On the first route's parasitics at SS, the lane 1 path from
``cu_pick_im[2]`` to ``q[43]`` has 22.7 ps less clock skew margin than on r19's
tree (its capture pin arrives 24.9 ps earlier), and the sequencer path 4.0 ps
less. The reset paths have 16.5 ps more, so their miss lies in the data path
after repair. Neither cause was traced further.

Depth
-----

Mean late arrival and padding by unit and clock gates in series, at SS on
r20's global route (unpadded is the arrival less the balancing chains):

=============  =====  =====  ============  ========  ==============  ===============
Unit           Gates  Pins   Mean (ps)     Stages    Padding (ps)    Latest unpadded
=============  =====  =====  ============  ========  ==============  ===============
u_emis_acc     2      463    637.0         15.2      139.9           589.0
u_despread     2      519    620.6         15.8      85.3            578.4
u_eq           1      856    630.6         15.6      200.3           564.3
u_idft         2      3,706  631.5         16.3      187.8           514.1
SRAM pins      1      20     523.8         12.8      179.5           496.8
u_idft         1      2,754  633.7         16.0      229.6           466.4
u_chest        1      1,552  626.2         16.8      243.2           424.2
u_regs         0      1,103  630.9         17.4      294.9           374.2
=============  =====  =====  ============  ========  ==============  ===============

Every register is padded to the latest unpadded branch, which is a unit's
gate followed by a second gate that synthesis added for an enable. The
latest path (``u_despread.zs_last``, 16 stages) runs through six BUFx16f of
the free tree, the unit's gate, three levels of the tree under it, a balance
buffer, the second gate, two levels and a split buffer. The SRAM pins bind
about as hard. Two banks (``u_idft.u_buf1_bank4`` and ``bank7``, at the ends
of the east column) have taps about 130 ps later than the other SRAMs'
(496.8 and 489.6 ps unpadded, against 377 ps at most for the rest), and with
their lead of about 92 ps at SS they need the same target of about 589 ps.

A shallower tree is within reach, but it needs three changes at once. The
second gates can hang from the top net of their unit gate's tree instead of
its leaves, which saves two or three levels (60 to 90 ps at SS) on the
branches that set the target. ``u_eq``'s deepest one-gate branch (564 ps) and
the taps of the two east banks must then come earlier too. With all three,
the next limit is the IDFT's second gates at about 514 ps, about 75 ps below
r20's target, and the chains shrink by as much on every register. This was
estimated from the table and not tried.

Not checked
-----------

Detailed routing, extraction and sign-off of this tree were not run, so the
routed clock-pin slew that r19 missed is not measured, nor whether the
leaf-net change removes it. The setup loss at the tree's repair and at
global route is open. The FF bank
spread (27.0 ps against 30 ps) has the least margin of the clock figures, and
the SRAM lead of 91 to 115 ps at SS costs the write paths into the banks up
to 40 ps more than the 75 ps the plan had counted.
