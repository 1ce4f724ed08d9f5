Run r21: a shallower clk_core tree (trial, not adopted)
======================================================

The clk_core tree pads every register to the latest unpadded branch, so the
few branches that arrive latest set the insertion delay of the whole tree.
This run tried three changes to those branches in one trial of the tree stage,
on the placed database of the current integration build (RTL 78a4d28). The tree stage, its repair
and the global-route stage were run at four threads. The integration build,
which takes the tree of this revision through the same stages, is the before
column.

The trial lowered the mean insertion delay by 74 ps at SS on the placement
estimate and by 81 ps on the first global route's parasitics. It needed 349
fewer hold buffers in the tree's repair and 706 fewer over both stages, and
the clock report passed at every corner. Setup after the tree's repair was
2.1 ps and 0.35 ns worse, IDFT lane 1 missed by 78.6 ps on the first route
before repair (30.1 ps in the integration build), and the global-route stage
ended 5.7 ps worse on setup. The change was therefore not adopted, and the
tree stage is unchanged.

Latest branches
---------------

The first balancing round of the integration build set its target at
``u_idft.u_buf1_bank4``, whose SRAM pin is counted 98.3 ps late for its lead:

::

   balance: round 0, 16410 registers from 263.7 to 623.2 ps, mean 434.2 ps, target 623.2 ps
   balance:   latest 623.2 ps at u_idft.u_buf1_bank4.u_macro/clk
   balance:   latest 606.9 ps at u_eq.rotate_i_sum[7]$_DFF_P_/CLK

Clock paths of the tree stage's database, with the balancing chains taken off
each path's arrival, showed three causes:

- The second gates hang from the leaves of their unit gate's tree. The 15
  second gates of ``u_despread`` sat four to six buffers (balancing chains
  included) under ``u_clock_gate.u_icg``, and the latest register, under
  ``cell3415``, arrived at 558.8 ps unpadded. The second gates under the
  IDFT's copies and ``u_emis_acc``'s gate sat two to six buffers down.
- ``u_eq``'s gate drives 392 registers spread over 125 by 113 um, and was not
  split because it has fewer than 400 sinks. It sat 55 um from the registers'
  centre, and its tree ran east to (107.6, 51.8) um and back west through a
  repeater to the registers at x = 46 um (555.7 ps unpadded).
- Bank 4 and bank 7 of IDFT buffer 1 found only late nets of the free tree
  within the 60 um tap reach (401 and 379 ps against a median of 249 ps in the
  trial's log), since the free tree reaches the ends of the east column after
  eleven levels.

Trial
-----

The trial changed the tree stage in three places. Each second gate more than
one level under its unit gate was hung from a BUFx16f beside that gate, one
buffer for each group of second gates within 40 um (34 buffers for 12 unit
gates), and the tree buffers left idle went. A gate with more than 200 sinks
spread over more than 150 um (half perimeter) was split by location like the
gates over 400 sinks, which split ``u_eq``'s gate in two. An SRAM whose tap was
more than 60 ps after the median tap was given the free tree's net within
120 um with the least arrival plus 0.45 ps/um of wire:

::

   clock: second gates of 12 unit gates hung from 34 buffers beside the gate, 41 idle tree buffers taken out
   clock: SRAM u_chest.u_wmem1.u_macro tap at 322.558075 ps against a median of 248.9 ps, taken from clknet_1_0_1_clk_core_regs at 207.619995 ps
   clock: SRAM u_idft.u_buf1_bank4.u_macro tap at 400.388611 ps against a median of 248.9 ps, taken from net20997 at 65.996155 ps
   clock: SRAM u_idft.u_buf1_bank7.u_macro tap at 378.280487 ps against a median of 248.9 ps, taken from clknet_1_1_1_clk_core_regs at 208.223923 ps
   balance: round 0, 16410 registers from 301.3 to 549.2 ps, mean 422.3 ps, target 549.2 ps
   balance:   latest 549.2 ps at u_idft.g_lane[1].u_lane.q[37]$_DFF_P_/CLK

A first attempt fed all second gates of a unit gate from one buffer. The
IDFT's copy 7 then drove 30 second gates from one buffer (38 ps), and every
gate spread over more than 150 um was split, however few its sinks. The root
tree took 11 more gate copies as sinks than in the integration build and grew
deeper. That attempt ended at a target of 663.4 ps and was not taken further.

The latest branch of the trial is IDFT lane 1 under copy 7 of the IDFT gate
and its second gate ``u_idft.cell48060`` (549.2 ps). Its registers east of
buffer 1's bank column are reached through a leaf split buffer and a wall
buffer in series. The next registers in the first round's list, at
524.1 ps, are on the same branch.

Results
-------

The mean arrival and the path depth at the tree stage come from the tree
stage's log and from the clock paths of its database (placement estimate, SS).
The clock reports are those of ``scripts/clock_report.tcl`` on the repaired
database, on the placement estimate and on the first global route's
parasitics (TT on the SS file, as in r20). The worst clock-pin slew at TT was
read in a separate session with the same parasitics.

=========================================  =====================  =====================
Figure                                     Integration build      Trial
=========================================  =====================  =====================
Balancing target, first round (SS)         623.2 ps (SRAM pin)    549.2 ps (lane 1)
Mean register arrival, tree stage (SS)     623.8 ps               549.6 ps
Cells from port to register, mean          18.5                   15.5
Balancing delay per register, mean (SS)    232.4 ps               178.2 ps
Balancing buffers                          1,406                  1,281
Hold endpoints found by the tree's repair  2,494                  2,295
Hold at the start of its repair            -233.0 ps, -20.89 ns   -172.6 ps, -16.94 ns
Hold buffers of the tree's repair          3,627                  3,278
Hold after the tree's repair (FF)          -0.1 ps, 1 endpoint    +2.4 ps
Setup after the tree's repair (SS)         -19.4 ps, -0.99 ns,    -21.5 ps, -1.34 ns,
                                           111 endpoints          140 endpoints
Cells after the tree's repair              126,992                126,518
=========================================  =====================  =====================

=========================================  =====================  =====================
Clock report                               Integration build      Trial
=========================================  =====================  =====================
Estimate: mean at SS / TT / FF             621.1 / 465.0 /        547.0 / 409.0 /
                                           377.3 ps               332.0 ps
Estimate: least SRAM lead SS / TT / FF     82.9 / 67.4 / 48.0 ps  94.5 / 68.8 / 54.0 ps
Estimate: bank spread SS / TT / FF         19.8 / 13.6 / 23.7 ps  16.2 / 15.8 / 17.8 ps
Estimate: worst clock-pin slew, TT         42.2 ps                42.2 ps
First route: mean at SS / TT / FF          638.2 / 479.8 /        557.1 / 417.4 /
                                           390.9 ps               339.6 ps
First route: register spread at SS         51.9 ps                51.0 ps
First route: least SRAM lead SS / TT / FF  95.3 / 71.2 / 51.9 ps  95.5 / 71.4 / 56.3 ps
First route: bank spread SS / TT / FF      10.4 / 16.1 / 26.7 ps  18.8 / 15.1 / 17.5 ps
First route: worst clock-pin slew, TT      43.6 ps                43.5 ps
Verdict at SS / TT / FF (both)             PASS / PASS / PASS     PASS / PASS / PASS
=========================================  =====================  =====================

The global-route stage ran to its end on both trees (the integration build at
twelve threads in 23 minutes, the trial at four in 20):

=========================================  =====================  =====================
Global-route stage                         Integration build      Trial
=========================================  =====================  =====================
First route before repair: setup, hold     -54.6, -11.7 ps        -91.8, -14.1 ps
Hold endpoints found by hold repair        2,122                  1,716
Hold buffers, endpoint buffers             2,020, 45              1,697, 11
Hold at the end                            +9.6 ps                +9.4 ps
Setup at the end                           -27.2 ps, 181          -32.9 ps, 128
                                           endpoints              endpoints
Setup TNS at the end                       -1.63 ns               -1.52 ns
Overflow                                   0                      0
=========================================  =====================  =====================

Over the tree's repair and the global-route stage the trial needed 4,986 hold
buffers against 5,692. The worst setup path at the end is in IDFT lane 3 on
both trees (``sum_select[19]`` to ``operand_im[9]`` in the trial).

Setup
-----

Setup after the tree's repair lost in the IDFT lanes, as in the integration
build, and at two new endpoints. Over the 62 endpoints that miss in both
databases, the capture clock came 75.3 ps earlier on average and the data
74.8 ps, so the lower delay itself cost nothing. Single endpoints lost 7 to
11 ps where the capture register's branch came down more than the launch's
(``u_idft.g_lane[2].u_lane.operand_re[2]``: required time 85.2 ps earlier,
arrival 73.8 ps). The enables of the SRAM gates of ``u_chest.u_wmem1`` and
``u_wmem3`` now miss by 15.2 and 10.6 ps. No SRAM pin was the latest sink in
the trial, so the first round kept the full fast lead of 50 ps where the
integration build had lowered it to 42 ps. The u_chest SRAM pins then led the
register mean by 105 to 111 ps at SS on the tree stage's estimate (91 to
100 ps in the integration build), and their gates took the clock that much
earlier against enables launched by registers.

On the first route's parasitics (flow constraints, both corners' SPEF, before
the global-route stage's repair), lane 1 misses at 48 endpoints by up to
78.6 ps against 27 endpoints and 30.1 ps in the integration build, while
lanes 0 and 2 are better. The worst path runs from ``sum_select[28]`` under
IDFT copy 7, the trial's latest branch, to ``operand_re[4]`` under copy 1,
whose clock pin arrives about 58 ps earlier. The launch side carries a
balance buffer of 63 ps on that route, against about 30 ps for a chain buffer
on the estimate.

Not checked
-----------

- Detailed routing, extraction and sign-off were not run on either tree.
- The setup loss in lane 1 was not traced below the two branches named above,
  and no trial was made to mend it or the two SRAM gate enables.
- The leaf split and wall buffers in series on lane 1's latest branch were
  not changed, and the next limits below it (``u_emis_acc``'s two-gate
  branch, ``u_seq``'s free registers) were not examined.
- The path depth and the balancing delay per register were read with a
  script that is not in the repository.
