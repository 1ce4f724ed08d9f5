Run r09: one level of gating in the RTL, and a tree balanced on its timed arrivals
==================================================================================

RTL of commit 407468a, in which every clock gate of ``cfo``, ``chest`` and
``eq`` takes ``clk_core`` itself with its unit's enable ANDed into its own.
Synthesis, floorplan and placement at six threads with the flow of that
commit; the tree stage and its repair at eight threads with the flow of commit
ec4c3db, in which the tree stage is as the r08 record and ``doc/plan.rst``
(Clock tree) describe; global route at twelve threads with that of commit
5c32c85 and detailed route at thirteen with that of commit b52b825.

Placement
---------

=================================  ============
Figure (SS setup, FF hold)         r09
=================================  ============
Setup WNS, ideal clocks            -64.9 ps
Setup TNS                          -14.46 ns
Hold WNS at FF, ideal clocks       -17.9 ps
Cells as placed (taps aside)       119,556
Utilization                        47.6%
SLVT share                         2.1%
=================================  ============

The placed margin is not held (r06 read -34.3 ps): ``cap_tready`` (-64.9 ps,
``ready & rst_n``, the synchronized reset coming from the middle of the core)
and the IDFT lanes' output sums (-61.0 ps), 470 endpoints in all.

Clock tree
----------

The design has 232 clock gates before the tree: 68 of the RTL and the rest
added by synthesis for registers with an enable, most of them under a unit's
gate. Five gates with more than 400 registers were split into 11 more copies.
All gates were swapped to ICGx4. The tree builder's 211 delay buffers were
taken out, and three rounds of balancing put in 1,100 buffers in chains (about
30 ps each)::

    round 0  registers from 256.9 to 566.0 ps, mean 419.2 ps, target 566.0 ps
    round 1  registers from 480.4 to 547.7 ps, mean 516.6 ps
    round 2  registers from 533.4 to 582.9 ps, mean 563.7 ps
    after    registers from 532.6 to 585.5 ps, mean 565.2 ps

By chain of gates (``runs/r09_clock_branches.txt``), 13,754 of the 16,313
registers arrive between 550 and 575 ps; 1,534 are free, 9,494 behind one
gate and 5,285 behind two.

Each SRAM is clocked by a copy of its gate beside it, through a tap from the
nearest net of the free tree, and counted in the balancing as if 75 ps later.
At SS with the flow's estimate, the SRAM clock pins lead the mean register
arrival by 55.7 to 92.0 ps (at least 40 required), and the 16 IDFT banks lie
within 25.3 ps of each other (at most 30). Three earlier trees on this
placement, each set aside after one look, hung the SRAMs from the finished
tree under their unit's gate (leads of 4.7 ps; banks 36 ps apart), from the
top of their gated net (the whole tree 50 ps later), or from one gate copy for
each column of four (82 ps of wire after the gate, which set the target for
everything at 711 ps).

The scan shift simulation of the tree's netlist passes on all 16 chains (1,022
flops each) in 2,174 shift cycles.

Repair after the tree
---------------------

Before repair the worst setup paths were the IDFT gate's enable, one OR4x1
driving the 23 copies of the gate across the lanes region (728 ps on that net
alone, -514 ps); repair_design buffered it. After 400 iterations of setup
repair and hold repair to its end (8 min 47 s in all)::

    setup_wns_ps -96.7       (r06: -100.1)
    setup_tns_ps -25865.7    (r06: -15321.0)
    setup_violations 552     (r06: 513)
    hold_wns_ps -0.4         (r06: -92.1)
    hold_violations 1        (r06: 948)
    cells 134471             (r06: 136632)

Hold repair added 10,577 buffers (r06: about 15,000). The worst setup paths are
``cap_tready`` (-96.7 ps, the reset path above) and, in the IDFT lanes, each
lane's ``control`` register to its ``operand_re`` and ``operand_im`` registers
(-90 ps), a select with a fanout of some forty.

Global route
------------

Global routing on M2 to M7 (clocks on M4 to M7, a quarter of every layer held
back) needed extra iterations and closed with no overflow::

    Layer   Resource   Demand    Usage   Overflow
    M2      1558950    396990    25.47%  0
    M3      2050828    515624    25.14%  0
    M4      1580677    176326    11.16%  0
    M5      1709177    179802    10.52%  0
    M6      1261022    178643    14.17%  0
    M7      1277485     20681     1.62%  0
    Total   9438139   1468066    15.55%  0
    wirelength 1,053,129 um

With global-route parasitics the worst setup slack was -226.2 ps and the worst
hold slack -87.3 ps, before that stage's repair: the tree, balanced on the
flow's M5 estimate of the clock wires, loosens once the clock nets have routes
(2,928 hold endpoints). One hundred moves of setup repair on a tenth of the
failing endpoints took the worst setup slack to -148.0 ps (988 endpoints).
Hold repair then took the total hold slack from -14.3 ns to -0.85 ns in about
1,600 iterations and 20 minutes, and after that inserted buffers for another
800 iterations without moving it (the worst endpoint, a scan input in ``cfo``
at -55.4 ps, never moved). The stage was stopped twice, the second time with
``-max_iterations 800`` given, which does not bound hold repair; neither
attempt wrote a database. The stage now routes and repairs slews only, and
the timing repair moves to the ECO on the routed database.

The third attempt routed and repaired slews only (12 threads)::

    setup_wns_ps -225.5      setup_violations 1289
    hold_wns_ps  -89.9       hold_violations 1584

The congestion picture (``runs/r09_congestion.png``, from the router's guides by
``scripts/congestion_map.py``) has no gcell near its capacity over most of the
core. Its hottest parts, with 470 gcells above 80% of their tracks, lie in the
channel estimate's region west of the weight SRAMs, in the ``cfo`` and
``despread`` channel, and east of the second buffer column beside ``evm``;
none overflowed.

Detailed route
--------------

Detailed routing started from that database at 13 threads (its first start
stopped at once on a layer option that the router no longer takes). Pin access
took 4 minutes, and the first iteration 26 minutes at 5 CPU hours, with a peak
of 43.9 GB, nearly all of this machine's 47 GB; a placement started beside it
had to be stopped. It left 35,040 violations on 862,009 um of wire and
1,367,994 vias, most of them on M2 and M3::

    Viol/Layer      M1     M2     M3     M4     M5     M6     M7
    EOL              0   1841    314    114      9      6      0
    Metal Spacing  239    843   1748    242    127     31      0
    Recheck         33   7011   4115    703    135     44     10
    Short            0   3229    600    139    150     39      2
    eolKeepOut       0  10953   1080    512     57     21      0

The second iteration took 33.5 minutes (peak 46.3 GB) and left 3,806
violations, and the third took 17.1 minutes and left 2,376. The run was
stopped in its fourth iteration at the end of the session, so r09 has no
routed database, and fill, the stream, the views and the sign-off run were not
reached with it.

M2 carries a quarter of the global route's demand at 25% usage with the same
quarter held back as on the upper layers, and it is also the layer of the
cells' pin access. The next attempt holds more of M2 and M3 back at global
route, so that the router's demand moves to M4 to M6, which are 10 to 14%
used, and runs at fewer threads to stay within memory.
