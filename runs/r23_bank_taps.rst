Run r23: IDFT banks on one clock tap
====================================

The 16 IDFT bank clock pins must lead the mean register arrival by at least
40 ps at every corner and lie within 30 ps of each other. Run r22 met the
lead but its banks spread over 37.9 ps at SS once routed (23.2 ps at TT,
23.9 ps at FF). This run changes how the tree stage clocks the banks, and
judges the change at the tree stage on the placement estimate. The tree
stage and its repair were run at four threads on the release build's placed
database (RTL and flow of commit 38d8bc4), once unchanged as the baseline and
again with the change.

Cause
-----

Each bank had a tap of its own on the earliest free-tree net within 60 um,
and a chain of balance buffers in front of the tap set its lead at SS. On the
baseline tree the taps hang from nets whose drivers switch at 68 to 428 ps at
SS, so the chains hold 0 to 16 buffers. Buffer delay at FF is about half of
its SS value and wire delay is not, so chains balanced at SS no longer match
at FF. On the same tree's first global route, the tap inputs spread over
22.4 ps at SS and 32.6 ps at FF, while the path from each tap to its pin
differed by at most 9.5 ps. A late bank tap also set the balancing target:

::

   balance: round 0, 16410 registers from 263.7 to 623.2 ps, mean 434.2 ps, target 623.2 ps
   balance:   latest 623.2 ps at u_idft.u_buf1_bank4.u_macro/clk

Change
------

The banks now share one tap on the earliest free-tree net within 60 um of the
centre of their clock pins, so the balancing puts a single chain in front of
it. A tree of BUFx16f buffers then halves the banks along the longer side of
their pins, first by IDFT buffer and then by the north and south halves of
each channel, down to groups of four. Each group's buffer drives the gate
copies of its four banks, and each copy still takes the unit gate's enable
and test enable. The two 80 um nets from the top buffer to the channels take
a repeater each under the existing rule for clock nets over 70 um. Every bank
pin is then reached through the same tap, chain and number of buffers. The
``chest`` and emission SRAMs keep a tap each.

::

   clock: 16 banks clocked through one tap and 7 buffers, each by its own gate copy

In the first run of the change, the balancing also put trim buffers in front
of four gate copies for rests under half a step. Those banks came 14 ps after
the others (spread 15.1, 10.9 and 8.4 ps at SS, TT and FF). The balancing now
adds nothing below a branch that clocks SRAMs alone.

With the bank taps on one early net, no SRAM pin sets the target any longer.
The target fell to the latest register (602.3 ps), and the tree's repair
ended at -39.7 ps of setup against -19.4 ps. The worst endpoints are in the
IDFT lanes. On the worst path (``sum_select[20]`` to ``operand_im[11]`` in
lane 3) the launch clock came 1.2 ps earlier and the capture clock 24.2 ps
earlier, since the chain in front of ``clkbuf_1_1_0_clk_core``, on the
capture register's branch, held one buffer instead of two. The target is
therefore held at least 21 ps after the latest register, which puts it back
at 623.3 ps and the mean register arrival at 623.7 ps.

Results
-------

Figures are from the clock report (``scripts/clock_report.tcl``, placement
estimate) on the tree stage's database and from the tree stage's and the
repair's logs. "Without margin" is the shared tap with the target at the
latest register. The worst clock-pin slew at TT was read in a separate
session on the same estimate.

=======================================  ===================  ===================  ===================
Figure                                   Baseline             Without margin       Committed
=======================================  ===================  ===================  ===================
Balancing target, first round (SS)       623.2 ps (bank pin)  602.3 ps (register)  623.3 ps
Mean register arrival SS / TT / FF       623.8 / 467.2 /      602.1 / 451.1 /      623.7 / 467.1 /
                                         379.1 ps             366.3 ps             378.9 ps
Register spread SS / TT / FF             36.3 / 34.8 /        41.7 / 39.8 /        39.5 / 41.3 /
                                         41.1 ps              45.4 ps              46.1 ps
Bank pins at SS                          519.8 to 540.2 ps    492.8 to 499.8 ps    511.2 to 518.2 ps
Bank spread SS / TT / FF                 20.5 / 13.2 /        6.9 / 6.9 / 6.8 ps   6.9 / 6.9 / 6.8 ps
                                         23.3 ps
Least bank lead SS / TT / FF             83.6 / 67.8 /        102.3 / 75.9 /       105.5 / 78.2 /
                                         48.3 ps              60.8 ps              62.8 ps
Least SRAM lead SS / TT / FF             83.6 / 67.8 /        93.9 / 70.2 /        91.3 / 67.4 /
                                         48.3 ps              56.6 ps              54.4 ps
Port registers from the mean, SS         -3.7 to +11.3 ps     -12.1 to +5.2 ps     -4.0 to +11.2 ps
Clock report SS / TT / FF                PASS                 PASS                 PASS
Worst clock-pin slew, TT                 43.0 ps              43.0 ps              not measured
Tree stage, worst setup / hold           -637.8 / -200.3 ps   -642.6 / -181.5 ps   -631.4 / -216.8 ps
(before repair, set by gate enables)
Tree stage run time                      10.8 min             12.8 min             12.2 min
Setup at the start of repair             -78.2 ps, 365        -91.1 ps, 453        not read
Setup after the tree's repair            -19.4 ps, -0.99 ns,  -39.7 ps, -2.66 ns,  -20.1 ps, -1.13 ns,
                                         111 endpoints        200 endpoints        115 endpoints
Hold after the tree's repair (FF)        -0.1 ps, 1 endpoint  +1.0 ps              -0.1 ps, 1 endpoint
Hold endpoints, hold buffers             2,494, 3,627         2,435, 3,903         2,544, 3,664
Cells after the tree's repair            126,992              127,048              126,817
=======================================  ===================  ===================  ===================

The bank spread is now set by the last level's wires. Without the margin,
the gate copies of the south half of IDFT buffer 0 got their clock 11.1 ps
after their group buffer at SS, against 6.3 to 6.4 ps in the other three
groups. The SRAM leads at SS are larger than before, because the first round
no longer lowers the fast lead to 42 ps when no SRAM pin is the latest sink.
Without the margin, the repair left eight write-data pins of
``u_idft.u_buf0_bank3`` failing by up to 9.6 ps and three of ``bank7`` by up
to 14.7 ps, and the enables of the gate copies of ``u_chest.u_wmem1`` and
``u_wmem3`` by 5.9 and 1.6 ps. None of these failed in the baseline. The
banks of the committed tree lead by 3.2 ps more at SS than without the
margin.

Not run or not checked
----------------------

- The tree's repair of the committed change first stopped after 3 minutes
  for memory, and ran in full later (``make cts NUM_CORES=4``, 19:52 to
  20:20 UTC) once the release build's detailed routing had ended. Its
  setup after repair is within 0.7 ps of the baseline's, with 37 more hold
  buffers. Which endpoints fail, and whether the bank write pins and the
  chest gate enables are among them, was not read. The clock report was
  not run on the repaired database.
- The worst clock-pin slew at TT was not read on the committed tree.
- Global route, detailed routing, extraction and sign-off were not run, so
  the bank spread on routed parasitics is not known. The growth of r22's
  spread from global route to the routed database was not traced.
- The paths into the banks and the gate enables were not examined on the
  committed tree, where the larger SRAM lead costs them setup.
- Bank paths and the slew were read with scripts that are not in the
  repository.
