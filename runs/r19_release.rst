Run r19: revision A from a clean checkout with the global route's and the ECO's fixes
=====================================================================================

Revision A (the frozen RTL with the changes of commits 69676a1 and 0298dc5)
built by ``make signoff NUM_CORES=12`` in a fresh clone with an empty build
folder. Synthesis to the tree's repair ran at commit c2929e1 and the global
route and detailed routing at commit ae7d870, which changed no input of the
earlier stages. The ECO stage stopped on GRT-0116 at the end of its
incremental global route (its repair had added 1,687 cells); commit a86bd47
lets that route end with overflow, since the ECO's routing session routes
the whole design again, and ``make signoff`` went on from the ECO stage.

What changed since r15
----------------------

- The tree stage counts a leaf net's driver in its span, splits leaf nets
  over 50 um (59 nets, 197 buffers in r19), takes the tree builder's delay
  buffers out at once and puts repeaters on clock nets that reach over
  70 um (52).
- The global-route stage holds the tree's cells in place through its
  legalisations, and puts a buffer in front of each endpoint that hold
  repair leaves under its 10 ps margin (84 in r19).
- The ECO repairs with setup and hold margins of 10 ps, buffers the
  endpoints that hold repair leaves, and routes the whole design again in
  a session of its own (``flow/eco_route.tcl``).
- Synthesis names by element only the arrays that the reader takes for
  memories, and ``seq`` stores only the upper ten bits of ``active_last``.

Flow figures
------------

The flow's own figures (SS for setup, FF for hold; the tree's and the
global route's on estimated parasitics, the routed ones on the flow's
extraction):

=====================================  ====================  =====================
Figure                                 r15                   r19
=====================================  ====================  =====================
Cells at synthesis                     110,449               110,839
Setup WNS placed, ideal clocks         -42.7 ps              -64.5 ps (``cap_tready``;
                                                             -0.8 ps inside)
Setup after the tree's repair          -38.5 ps, 68          -81.6 ps, 154
Hold after the tree's repair           -2.8 ps, 20           -17.6 ps, 227
Hold buffers after the tree            11,774                12,381
Setup at global route, repaired        -74.1 ps, 183         -90.2 ps, 315
                                                             (``cap_tready``)
Hold buffers at global route           1,104                 4,268 and 84 at
                                                             endpoints
Hold at global route                   +1.6 ps               +0.1 ps
Global route overflow                  0                     0
Detailed-route markers by iteration    28,270 to 0 (7)       28,517, 2,763, 1,523,
                                                             46, 2, 2, 0
Detailed route                         61 min, 48.4 GB       86 min, 48.4 GB
Setup routed, extracted (flow)         -23.5 ps, 13          -31.8 ps, 117
Hold routed, extracted (flow)          -12.5 ps, 251         -8.3 ps, 110
ECO: cells added                       427                   1,687 (and 14 resized,
                                                             632 threshold swaps)
ECO routing markers by iteration       stalled at 1,570      28,720, 2,647, 1,450,
                                                             44, 0
ECO routing                            not completed         71 min, 48.7 GB
Setup after the ECO (flow)             +0.8 ps               -9.7 ps, 2
Hold after the ECO (flow)              -0.6 ps               +0.2 ps, 0
=====================================  ====================  =====================

The setup misses at global route lie on the capture interface's ports
(``cap_tready`` and ``cap_tvalid`` into ``u_cap_if.ready``), whose budgets
bind against the clock's latency at the port registers; inside, the worst
was -37.0 ps in the IDFT lanes, and detailed routing took the design to
-31.8 ps (117 endpoints) on the flow's extraction.

Global route
------------

The stage's hold repair, which had stalled in r16 and r18, finished: 4,305
endpoints under the 10 ps margin at the start (worst -17.6 ps), 4,268 hold
buffers, and 84 more in front of endpoints that the repair left under the
margin (the worst left at +3.7 ps, the D input of
``u_cap_if.buffer_data[1][25]``). After the last slew repair and
incremental route, hold read +0.1 ps and setup -90.2 ps on 315 endpoints (``cap_tready`` worst,
then ``cap_tvalid`` into ``u_cap_if.ready`` at -61.9 ps; inside, -37.0 ps
in the IDFT lanes). The stage took 72 minutes, most of it in hold repair
at about 1.5 endpoints a second.

Two diagnostic sessions on r18's tree and one on r19's looked at what the
stage's incremental routes do to the tree:

=====================================================  =============  ==================================
Legalisation after the first slew repair (33 buffers)  Cells moved    Nets routed again
=====================================================  =============  ==================================
Whole design free (r18's tree)                         20             39,185 (2,345 of 3,601 tree nets)
Every cell but the new ones locked (r19's tree)        new ones only  5
=====================================================  =============  ==================================

With the whole design free, 11 tree nets became over 5 ps slower (the net
from ``clkbuf_1_1_1_clk_core`` to ``clock_balance_81`` 56.0 to 76.5 ps)
although no tree cell moved, and hold went from -50.6 to -66.5 ps. With the
tree's cells alone held (the stage as run in r19), 5 tree nets grew and
hold read -47.2 ps. With every old cell locked, only the 5 nets of the new
buffers were routed again and slack did not move. The stage now locks
every cell that the repairs did not add or resize before each legalisation
(commit bd9f3ad), and the whole stage was run that way on r19's tree at four
threads beside the sign-off:

======================================  ==========================  ========================
Global route stage on r19's tree        r19 (tree cells held)       every old cell locked
======================================  ==========================  ========================
Setup after sizing                      -90.2 ps, 311               -95.5 ps, 230
Setup TNS after sizing                  -5.69 ns                    -2.82 ns
Hold buffers, endpoint buffers          4,268, 84                   4,356, 72
Hold after the last route               +0.1 ps (+3.7 before it)    +9.6 ps
Setup at the end                        -90.2 ps, 315               -95.5 ps, 234
Setup TNS at the end                    -5.62 ns                    -2.86 ns
Worst inside the core                   -37.0 ps                    -28.7 ps
Largest legalisation move               19.4 um                     19.3 um
======================================  ==========================  ========================

The worst endpoints stay the capture interface's ports. That database was
not routed.

The ECO stage
-------------

On the routed parasitics (setup -31.8 ps on 117 endpoints, hold -8.3 ps on
110) the repair at its 10 ps margins sized 14 cells, swapped 632 in place
and added 1,687 buffers, with the endpoint buffers among them. It left
setup at -9.9 ps on 2 endpoints and hold at +10.0 ps. Its incremental
global route then stopped on GRT-0116 (congestion) without a report, and
commit a86bd47 lets it end with overflow. The routing session took out the
wires of all 132,841 signal nets and routed the design again: 28,720
markers after the first iteration, then 2,647, 1,450, 44 and none, in 71
minutes and 48.7 GB. On its own extraction the design read setup -9.7 ps
(2 endpoints, ``u_cap_if.ready`` from ``cap_tvalid`` and ``cap_tready``)
and hold +0.2 ps. The 1,687 added and 14 resized cells are far over the
400 that the specification allows a functional ECO; this is the timing
ECO of the base revision.

Verdict
-------

``signoff run signoff/evm_slice.toml -j 8 --record``: SIGNOFF FAIL with 24
checks passed; rtl and electrical failed, slack and clocks open. The rtl
check failed only on its stale pending row ("nothing fails under the
pending row evm_slice:rtl: remove the row"), so every compared register of
the final netlist now matches the RTL, with 1,042 of 51,741 compare points
resting on 20,000 random cycles; the row is removed. electrical failed on
12 pins over the 320 ps slew limit (347.2 ps at SS). The two worst are
loads of one net (``net16604``, a BUFx5 from placement's repair with 34
loads in the IDFT), and no stage after the global route repairs slew: the ECO repairs timing only,
and the ECO's routing of the whole design changes every net's parasitics.
The check lines are in ``runs/r19_signoff.txt``.

==================================  ====================  ====================
Sign-off figure                     r15                   r19
==================================  ====================  ====================
Setup at SS                         -6.2 ps, 2            -4.5 ps, 1 (and the
                                                          output ``cap_tready``
                                                          -14.7 ps)
Hold at FF                          -15.2 ps, 25          -1.0 ps, 1
Hold at TT and SS                   -8.9 ps, -4.3 ps      pass
Clock-pin slew at TT                65.4 ps, 18 pins      74.4 ps, 30 pins
Pins over the slew limit            0                     12 (one net)
rtl: registers differing            65                    0
IR drop, VDD and VSS                1.52%, 1.61%          1.85%, 1.70%
Cells placed, final                 134,584               140,193
Final utilization                   49.3%                 49.8%
==================================  ====================  ====================

The setup misses are the capture interface's: ``cap_tvalid`` into
``u_cap_if.ready`` (-4.5 ps) and the output ``cap_tready``, which runs from
the core reset synchronizer through the reset's test bypass and buffer tree
to the interface's output gate (-14.7 ps). The hold miss is
``u_evm.sr_tag[7]`` into ``u_res_if.skid_data[101]`` (-1.0 ps at FF, both
modes); the flow's own two-corner timing on its extraction read +0.2 ps. The worst clock-pin slew is on
``clknet_2_3__leaf__091909_`` (12 pins over 40 um, a BUFx16f driver), a
net that the tree stage did not split; its cause has not been traced.

The project's own checks: scan shift (16 chains) and the four-state reset
simulation pass. The clock report passes at TT and misses at SS (the 16
IDFT banks spread over 39.3 ps, limit 30) and at FF (eight SRAMs lead the
mean register arrival by less than 40 ps, the least 29.4 ps at
``u_idft.u_buf1_bank0``); the layout report misses on size (140,193 cells,
2.80 times the planned 50,000). Reports: ``runs/r19_clock_SS.txt``, the TT
and FF reports, and ``runs/r19_layout_report.txt``.

Run times at 12 threads: synthesis 4.5 min, floorplan 2.3, placement 9.0,
tree 4.4, tree repair 16.6, global route 72 (most in hold repair), detailed
route 86, the ECO's repair 6.5 and its routing 71, finishing and views
about 7, sign-off 41 and the project's checks about 10.

Not checked
-----------

DRC ran on 161 of the die's 805 windows. The changed legalisation of the
global-route stage (every old cell locked) was run through that stage
alone, not through routing and sign-off.
