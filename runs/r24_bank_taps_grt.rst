Run r24: the shared IDFT bank tap at global route
=================================================

The 16 IDFT banks share one clock tap, a balance chain and a buffer tree
(run r23). On the release build's placement, the tree stage, its repair and
the global-route stage of that tree end at -31.4 ps of setup, against
-25.3 ps for the per-bank taps of commit 1b30c9a on the same placement. This
run finds where the 6 ps go and tries a change to the tree stage's balancing,
judged at global route. The tree stage, its repair and the global-route
stage ran at four threads with the flow of commit b82fa19 from the
shared-tap build's placement (synthesis, floorplan and placement were not
run again, since their input hashes matched).

Cause
-----

Both databases fail worst at the same endpoint, lane 3's
``operand_im[9]``, whose capture clock is the same to within 1.8 ps. The
loss is on the launch side. In the baseline the path starts at
``sum_select[20]``, a copy of lane 3's sum select whose clock arrives
5.6 ps before the mean register arrival at SS. With the shared tap it
starts at ``sum_select[19]``, whose clock arrives 13.0 ps after the mean.

::

   baseline    sum_select[20]/CLK  633.01   data arrival 1554.64   slack -25.34
   shared tap  sum_select[19]/CLK  649.88   data arrival 1557.65   slack -31.36

After the global route's repair the shared tap's data path is 13.9 ps
shorter (907.8 against 921.6 ps from clock pin to D), so the later launch
costs 3.0 ps of arrival, and the rest of the loss is in the capture clock
(1.8 ps), its pessimism removal (1.0 ps) and the setup time (0.2 ps). The
launching copy sits behind ``u_idft.u_clock_gate.u_icg_clone_3``, where the
shared-tap tree has two chain buffers in front of ``clkbuf_regs_5_clk_core``
against one in the baseline. The second (``clock_balance_1168``) came from
the third balancing round, which adds a whole step of about 30 ps to any
branch more than half a step short of the target. The registers' late
spread at SS on the first global route grew from 57.8 to 68.7 ps, and the
latest register from 666.1 to 675.4 ps. The target itself is unchanged
(623.3 ps against 623.2 ps).

The banks' earlier clock is not what the final slack shows. With the shared
tap the banks arrive 118 to 124 ps ahead of the mean register arrival at SS,
about 20 ps earlier than their own taps put them. Before the global route's
repair this set the worst endpoint (``u_buf1_bank4`` ``wd_in[35]`` at
-56.4 ps, against -52.1 ps in a lane register for the baseline), and 452
endpoints failed against 345. Within its first ten iterations the repair's
worst endpoint was a lane register again, and after it a single bank pin
fails on the new route below (``u_buf0_bank7`` ``wd_in[36]``, -1.4 ps). A later bank clock would give
those pins time that they no longer need, take the same time from the
banks' read paths and their input hold, and leave the lane paths as they
are, so it was not tried.

Failing endpoints
-----------------

The database keeps no routes, and the route guides read back give no
parasitics (GRT-0008), so each global-route database was routed again in a
separate session with the flow's layers and adjustments
(``scripts/setup_groups.tcl``), and the failing setup endpoints were
grouped on that route's parasitics. Pin access first made no difference to
the result. The new route of the shared-tap database comes within 0.3 ps of
the flow's worst slack (-31.7 against -31.4 ps, 170 endpoints against 153).
The baseline's does not (-71.0 against -25.3 ps, 206 against 134). Its
worst path has 144 ps from clock to output at ``q[14]`` of lane 1, so some
of its nets take other routes than the flow's incremental ones, and its
lane figures are not comparable.

=============================  ==================  ==================  ==================
Group (new route)              Baseline            Shared tap          Change tried
=============================  ==================  ==================  ==================
Lane operand registers, from   78, -71.0 ps        54, -31.7 ps        97, -37.2 ps
the sum selects
Lane butterfly inputs (p, q,   40, -18.4 ps        41, -17.2 ps        29, -18.1 ps
r, k), from the picks
Other lane registers           8, -5.9 ps          5, -2.6 ps          10, -28.1 ps
(twiddle, partial sums)
``cap_if`` input registers,    68, -24.2 ps        61, -21.6 ps        38, -13.4 ps
from ``cap_tdata``
Other IDFT registers (unload   4, -18.7 ps         7, -17.2 ps         6, -15.3 ps
index, sequencer angle)
SRAM gate enables              1, -8.1 ps          1, -7.0 ps          3, -21.3 ps
(``chest`` gate copies)
Bank write data (``wd_in``)    8, -36.8 ps         1, -1.4 ps          24, -29.4 ps
All failing endpoints          206, -2.93 ns       170, -1.57 ns       206, -2.48 ns
Flow's own figure              134, -1.20 ns,      153, -1.39 ns,      150, -1.38 ns,
                               -25.3 ps            -31.4 ps            -30.3 ps
=============================  ==================  ==================  ==================

No bank address or write-enable pin fails in any of the three. The SRAM
gate enable of both earlier trees is the copy for ``u_chest.u_wmem3``, from
``u_cfo.state[0]``. In the flow's own report of the shared-tap database the
20 worst paths of ``clk_core`` all end in lane 3's operand registers.

Change tried
------------

Since the loss came from a whole chain buffer on one launch branch, the
later balancing rounds were given the trim buffers that SRAM branches
already use (commit b82fa19). A register branch then gets chain and trim
buffers that bring it nearest to the target, to within about a third of a
step, where it used to get a whole step once it was more than half a step
short. The first round still gives whole steps alone. The banks' tap, chain
and lead are unchanged.

::

   balance: round 1, 16410 registers from 534.6 to 595.2 ps, mean 567.5 ps, target 623.3 ps
   balance: round 1 added 405 buffers
   balance: a chain buffer measures 29.0 ps over 774 buffers (0.51 of it at the fast corner), a trim buffer 22.4 ps over 311
   balance: round 3, 16410 registers from 603.0 to 632.9 ps, mean 619.7 ps, target 623.3 ps

The register spread fell, both on the estimate and on the first global
route, but setup did not follow. At the end of global route the worst path
is again lane 3's ``operand_im[9]``, now from ``sum_select[3]``. Its launch
clock comes 22.4 ps earlier than the shared tap's and its capture clock
9.6 ps earlier, since the capture branch took a trim buffer in place of a
chain buffer. The clock therefore gives 12.8 ps back, but the repair left
this copy's data path at 920.0 ps (907.8 ps on the shared tap), and the
slack ends at -30.3 ps. After the tree's repair the change is worse than
either tree. Its hold repair ended at +5.0 ps with 579 more buffers than
the shared tap's, and the stage's summary after legalisation reads -8.2 ps
on 60 endpoints, the worst in ``u_seq``. The global route's repair cleared
them.

In round 1 the trim buffer was counted at 17.9 ps, as measured on the four
SRAM trims of round 0, while in front of register branches it measured
22.4 ps. The branches that took trims in round 1 therefore came out later
than counted, and the later rounds only add delay, so that was not taken
back.

The change gains 1.1 ps of setup at global route and loses 5.2 ps after the
tree's repair, so it is not kept: the flow goes back to whole steps in the
later rounds, as at commit 8b7c51e.

Results
-------

Figures of the shared tap and the change tried are from runs of the tree
stage, its repair and the global-route stage on the same placement, the
baseline's from the release build (commit 1b30c9a), and the register
spread on the estimate from run r23. Clock figures are from
``scripts/clock_report.tcl`` on the global-route database with the tree's
parasitics as first routed. The SS and FF files of that SPEF are identical,
so TT was read with the SS file. The baseline's and the shared tap's TT
reports were made in this run as well.

=======================================  ===================  ===================  ===================
Figure                                   Baseline             Shared tap           Change tried
=======================================  ===================  ===================  ===================
Balance buffers by round                 772, 367, 218, 49    680, 298, 201, 37    680, 405, 257, 73
Register spread on the estimate,         36.3 / 34.8 /        39.5 / 41.3 /        35.5 / 34.4 /
SS / TT / FF                             41.1 ps              46.1 ps              42.1 ps
Setup after the tree's repair            -19.4 ps, -0.99 ns,  -20.1 ps, -1.13 ns,  -25.3 ps, -1.45 ns,
                                         111 endpoints        115 endpoints        140 endpoints
Hold after the tree's repair (FF)        -0.1 ps, 1 endpoint  -0.1 ps, 1 endpoint  -8.2 ps, 60
                                                                                   endpoints
Hold buffers of the tree's repair        3,627                3,664                4,243
Setup at global route, before repair     -52.1 ps, 345        -56.4 ps, 452        -54.0 ps, 365
Setup at global route                    -25.3 ps, -1.20 ns,  -31.4 ps, -1.39 ns,  -30.3 ps, -1.38 ns,
                                         134 endpoints        153 endpoints        150 endpoints
Hold at global route (FF)                +9.7 ps              +10.0 ps             +9.9 ps
Hold buffers at global route, and at     2,140 and 40         1,954 and 41         1,689 and 49
endpoints
Mean register arrival, SS                638.6 ps             636.9 ps             631.9 ps
Register spread SS / TT / FF             57.8 / 43.6 /        68.7 / 55.1 /        52.9 / 43.8 /
                                         45.8 ps              51.7 ps              39.4 ps
Bank spread SS / TT / FF                 16.8 / 18.8 /        5.7 / 6.1 / 6.0 ps   8.2 / 8.1 / 7.9 ps
                                         26.7 ps
Least bank lead SS / TT / FF             90.2 / 69.3 /        118.3 / 90.7 /       111.2 / 84.4 /
                                         52.0 ps              74.9 ps              69.5 ps
Least SRAM lead SS / TT / FF             90.2 / 66.5 /        87.0 / 63.3 /        97.4 / 72.2 /
                                         52.0 ps              50.3 ps              58.9 ps
Clock report SS / TT / FF                PASS                 PASS                 PASS
Run time, tree / repair / global         8.2 / 22.5 / 55.4    11.9 / 27.3 / 60.1   15.1 / 28.0 / 63.9
route (threads)                          min (12 / 12 / 12)   min (4 / 4 / 12)     min (4 / 4 / 4)
=======================================  ===================  ===================  ===================

The least SRAM lead is the emission memory's for the shared tap at every
corner and for the baseline at TT, a bank's for the baseline at SS and FF,
and ``u_chest.u_wmem1``'s for the change tried at every corner. The 6 ps between the baseline and the
shared tap are the skew between copies of one lane's sum select and its
operand registers, which the balancing sets to within half a step (about
15 ps), and the repair of the global-route stage, which shortens each
copy's path by a different amount. Neither the shared tap nor the bank
leads set that figure.

Not run or not checked
----------------------

- The failing endpoints were grouped on a new global route of each
  database, which repeats the flow's figure for the shared tap only (to
  0.3 ps). For the baseline (-71.0 against -25.3 ps) and the change tried
  (-37.2 against -30.3 ps) the groups are indicative, and their bank
  write-data counts (8 and 24) were not confirmed on the flow's own routes.
  The new route's hold figures (-17.5 ps on 280 endpoints for the shared
  tap) differ from the flow's and were not broken down.
- A later bank clock (less fast lead for the banks, or more balance at the
  shared tap) was not run, for the reasons under Cause.
- The trim buffer's delay in front of register branches was not measured
  before round 1. Whether counting it as measured (about 22 ps) would have
  kept the repair's result was not tried.
- Detailed routing, extraction and sign-off were not run. The build folder
  of this run holds the databases of the change tried, not of the flow now
  committed.
