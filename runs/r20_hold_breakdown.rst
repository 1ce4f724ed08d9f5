Run r20: where the hold buffers came from, and scan chains stitched by clock gate
=================================================================================

r19 met hold only after 18,420 hold buffers: 12,381 in the tree's repair,
4,352 at global route and 1,687 in the ECO. This run breaks down the hold
endpoints of r19's tree before its repair (``4_1_tree.odb``), then stitches
the scan chains by clock gate and runs the tree stage and its repair again
on r19's placement.

The breakdown comes from ``scripts/hold_breakdown.tcl``, one session for each
corner with that corner's Liberty alone, the flow's placement estimate of the
parasitics (clock nets on M5) and propagated clocks. It lists every endpoint
within 10 ps of a hold miss, walks the launch and capture clock pins up the
tree to the net where their paths part, and reads the late arrivals there
and at both clock pins. The unshared clock path below is the sum of the
launch and capture arrivals less twice the arrival at that point. The same
script lists every shift hop (each scan input and the flop that drives it)
with the same figures, whatever its slack.

Hold endpoints of r19's tree
----------------------------

Counts are violating endpoints, then endpoints within 10 ps (0 to 10 ps).
The functional constraints time the scan inputs as well: with ``scan_en``
held at 0 the timer keeps the scan flop's SI checks, so the functional mode
and the repair's view (``scan_en`` free) give the same lists.

====================================  ===============  ===============  ===============
r19's tree, functional mode           FF               TT               SS
====================================  ===============  ===============  ===============
All endpoints                         6,269 / 3,727    4,762 / 2,313    3,795 / 1,299
Scan inputs (SI)                      4,282 / 2,775    3,430 / 1,754    2,656 / 973
Functional data pins (D)              1,724 / 929      1,193 / 532      1,000 / 323
SRAM pins                             120 / 22         0 / 22           0 / 0
Paths from input ports                143 / 1          139 / 5          139 / 3
Output ports                          0 / 0            0 / 0            0 / 0
Parting at the root (port)            2,868 / 242      2,538 / 289      2,426 / 251
Parting at a clock gate               221 / 466        112 / 257        26 / 121
Parting at a buffer level             3,037 / 3,018    1,973 / 1,762    1,204 / 924
On the same leaf net                  0 / 0            0 / 0            0 / 0
Mean unshared path, root parting      761 ps           942 ps           1,261 ps
Mean unshared path, buffer parting    340 ps           478 ps           709 ps
Under different clock gates           6,012 / 3,337    4,562 / 2,189    3,617 / 1,259
Violating without CRPR                22,397           20,290           18,973
====================================  ===============  ===============  ===============

Of the 16,418 shift hops in r19, 5,124 stayed on one leaf net, 8,875 parted
at a buffer level, 836 at a clock gate and 1,582 at the root, and 8,291 went
from one clock gate's branch to another's. No endpoint whose launch and
capture share a leaf net came within 10 ps of a miss, at either corner.

The scan order is the first cause. Scan inputs were 68% of the violating
endpoints at FF, and every one of them parted above the leaf: chains running
through stripes by location alone crossed gate groups and tree branches at
every other hop.

The depth of the tree, with the derate on its unshared part, is the second
cause, and the one behind the functional misses, which the scan order cannot
reach. A register sits 16.7 cells below the port on average (at most 19):
6.5 buffers of the tree builder, 7.9 balancing buffers, 1.6 clock gates and
other buffers, and 0.7 repeaters. Of the clk_core registers, 1,533 are
ungated, 9,961 sit under one clock gate and 4,895 under two (none under
three). The mean late arrival at the clk_core registers was 629.6 ps at SS
in the tree stage's log. The port net itself forks into the free registers'
tree (``clock_balance_897``) and the gated trees (``clock_balance_943``), so
a pair that parts there shares no clock path at all. With the 5% derate on
each side, about 761 ps unshared at FF is some 38 ps of pessimism before any
real skew, and 1,180 of the 1,724 violating data pins at FF parted at the
root.

Missing pessimism removal is not a cause. OpenSTA removes clock
reconvergence pessimism when ``sta_crpr_enabled`` is set and the analysis is
on-chip variation. A session set up as the flow's printed
``sta_crpr_enabled 1``, ``sta_crpr_mode same_pin`` and ``on_chip_variation``,
and no flow script changes either. One endpoint at FF
(``u_chest.divide_m[1][8]``'s scan input, launch and capture parting at
``wire17676``):

::

   with CRPR      -20.11  377.73   clock reconvergence pessimism
                          -11.96   slack (VIOLATED)
   without CRPR           -32.08   slack (VIOLATED)

Over the whole design at FF, 22,397 endpoints would miss without it,
against 6,269 with it (table above for TT and SS).

In the shift constraints the timer stops every clock at its clock gate:
with ``test_mode`` at 1, ``report_disabled_edges`` lists each gate's
CLK-to-GCLK arc as disabled by the constant on SE, and the gated registers
have no clock arrival. The shift-mode lists therefore hold only the ungated
registers and the ports (FF: 185 violating, 100 within; TT: 164 and 38; SS:
153 and 20). The flow's repair times the shift paths in its functional view
with ``scan_en`` free, where the gates pass the clock.

Scan chains by clock gate
-------------------------

``flow/scan.tcl`` now groups the clk_core flops by the clock gates above
them (205 groups at stitching, before the gates are split), orders each
group nearest-first from where the last one ended, takes the groups west to
east by their centre, and cuts that sequence into the 16 chains. Chain
lengths, the clk_reg flops and lockup latch at the head of chain 15, and the
rule that no chain ends on a synchronizer's first stage are as before.

A first trial without more changes gave hops of up to 237 um between gate
groups and at the ends of the nearest-first paths, against 55 um before.
They loaded IDFT flops on setup paths, and setup TNS after the tree's repair
fell from -1.35 to -2.73 ns (222 endpoints). Each hop over 20 um now gets a
``BUFx4`` beside its launching flop (266 buffers), so the long wire loads the
buffer.

Every run below used r19's floorplan and netlist and four threads. Placement
from r19's floorplan gave a summary identical to r19's, and the tree stage
with r19's scan order repeated r19's tree and repair figures exactly. The
tree itself does not depend on the scan order (mean arrival 629.6 ps in all
three runs).

=========================================  ===================  ===================
Tree stage and its repair                  r19 order            by clock gate
=========================================  ===================  ===================
Shift hops on one leaf net                 5,124 of 16,418      12,081 of 16,418
Shift hops between different gates         8,291                206
Longest shift hop                          55.0 um              236.7 um (buffered)
Shift hops, total length between flops     51,368 um            46,444 um
Hold, FF, before repair (viol. / 10 ps)    6,269 / 3,727        2,248 / 1,600
Scan inputs among them                     4,282 / 2,775        209 / 658
Data pins among them                       1,724 / 929          1,773 / 931
Hold, TT, before repair (viol. / 10 ps)    4,762 / 2,313        1,481 / 824
Hold, SS, before repair (viol. / 10 ps)    3,795 / 1,299        1,233 / 407
Endpoints found by hold repair             7,938                2,942
Hold buffers                               12,381               4,857
Hold after repair                          -17.6 ps, 227        -0.9 ps, 1
Setup WNS after repair                     -81.6 ps             -80.4 ps
Setup TNS after repair                     -1.35 ns, 154        -1.52 ns, 141
Cells after repair                         134,143              126,919
Repair time (four threads)                 30 min               15 min
=========================================  ===================  ===================

From the logs of the two repairs and of the new tree stage:

::

   r19 order      [INFO RSZ-0046] Found 7938 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 12381 hold buffers.
   by clock gate  scan: 205 clock gate groups
                  scan: stitched 16434 flops, chains of 1027 to 1028, 266 hops over 20 um buffered
                  [INFO RSZ-0046] Found 2942 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 4857 hold buffers.

Setup TNS is 0.16 ns worse. The worst endpoints are the same as in r19
(``cap_tready``, then ``u_cap_if.ready`` and ``u_cap_if.in_slot`` from the
port ``cap_tvalid``, then the IDFT lanes). ``u_cap_if.ready`` lost 21 ps
(-45.5 to -66.3 ps) on a port path with no scan hop on it. There r19's
setup repair took out placement's buffer after ``cap_tvalid``'s input
buffer and sized that up, and this run's repair, which works on 30% of the
failing endpoints, left both as placed. The IDFT lanes went from 148
endpoints and -1.17 ns to 135 and -1.30 ns. The one hold miss left after
the repair is a functional path at FF (``u_despread.zs_data[12]`` into
``u_chest.pair_word[12]``'s D pin, -0.85 ps).

The worst hold path before repair at SS is now the hop from chain 15's
lockup latch (clk_reg) into its first clk_core flop, -128.2 ps in the
functional view, where the two clocks have different periods and the
latch's half cycle does not count. The repair mended it. In shift mode the
two clocks are in phase and the latch gives half a period.

Global route
------------

The global-route stage of the current flow (every cell but the repairs'
new and resized ones locked through its legalisations, commit bd9f3ad) ran
on the new tree's repaired database at four threads. r19's own stage ran
before that commit; the record of r19 also gives that stage run on r19's
tree at four threads, the fair comparison.

=========================================  ===================  ===================
Global-route stage                         r19's tree           by clock gate
                                           (commit bd9f3ad)
=========================================  ===================  ===================
Endpoints found by hold repair             4,305 (r19)          1,672
Hold buffers, endpoint buffers             4,356, 72            1,530, 13
Hold at the end                            +9.6 ps              +10.0 ps
Setup at the end                           -95.5 ps, 234        -91.2 ps, 219
Setup TNS at the end                       -2.86 ns             -2.74 ns
Overflow                                   0 (r19's own stage)  0
Stage time                                 not recorded (r19's  27 min, 5.2 GB
                                           own: 72 min, 12      (four threads)
                                           threads)
=========================================  ===================  ===================

::

   [INFO RSZ-0046] Found 1672 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1530 hold buffers.
   grt: 13 buffers in front of endpoints that hold repair left

Over both stages the new order needed 6,400 hold buffers where r19's tree
had needed 16,733 (12,381 and 4,352). The worst setup endpoints at global
route are again ``cap_tready`` (-91.2 ps) and ``cap_tvalid`` into
``u_cap_if.ready`` (-69.7 ps); inside the core the worst is -27.4 ps in the
IDFT lanes.

What would change in the tree
-----------------------------

The functional misses (1,773 data pins and 133 SRAM pins at FF) need the
tree, which this run leaves as it was. A shared trunk from the port down to
where the free and gated trees split would let CRPR credit the common part
of every pair that now parts at the port. The balancing buffers (7.9 per
register) sit below the split points, so they add to the unshared path
twice; delaying a whole branch at its top, once, rather than each leaf
net, would cut it. Registers under two gates in series add a second
gate's delay on one side only.

Not checked
-----------

- The breakdown and the repair use the flow's placement estimate, not
  routed parasitics. The flow's repair sees SS and FF only.
- Detailed routing, the ECO and sign-off were not run on the new order.
- The shift-mode clock stop at the clock gates was not followed further;
  whether sign-off's shift-mode hold covers the gated registers was not
  checked here.
- ``scripts/scan_shift.sh`` passed on the new tree netlist (16 of 16
  chains, 2,184 shift cycles), and its broken-chain run failed chain 15 as
  it should.
