Run r20: post-route timing against sign-off, and slew repair in the ECO
=======================================================================

r20 is a study on r19's databases, not a build. The flow's timer (OpenSTA in
OpenROAD with the libraries of ``flow/libraries.tcl`` and the mode's
constraints) was run on r19's final database ``6_final.odb`` and compared
endpoint by endpoint with sign-off's slacks of r19 (``sta.tsv`` of each mode
and corner). Each comparison takes the worst 300 endpoints of either side at
each corner and check, so that a row covers 300 to 460 endpoints. The slacks
come from ``scripts/endpoint_slacks.tcl`` (two threads, 7.3 GB at most for three
corners) and the tables from ``scripts/slack_offsets.py``. An offset is
sign-off's slack minus the flow's, so a negative offset is pessimism that the
flow did not see.

What sign-off read
------------------

Its logs show one extraction of the final layout (``6_final.odb`` written out
again) with the kit's ``rcx_patterns.rules`` and via resistances of 17.2 ohm
(V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8), one SPEF for SS, TT and
FF (the three files are the same). Timing ran in one session for each mode and
corner, with that corner's libraries alone, the SPEF read before and again
after the SDC, propagated clocks, on-chip variation with reconvergence
pessimism removal, and recovery, removal and gating checks. Its sequential
libraries are the kit's with one change: the clock gates' ``CLK`` to ``GCLK``
fall arc has no ``when`` condition.

Parasitics
----------

The flow's extraction of ``6_final.odb`` (``views/evm_slice.spef``) differs
from sign-off's SPEF in its date line alone. The ECO stage's own extraction
(``5_3_eco.spef``, read on ``6_final.odb``) gave the same slack as sign-off's
SPEF on every compared endpoint at every corner, in both checks. The offset
due to parasitics is 0.00 ps (mean, standard deviation and worst) everywhere.

Timer setup
-----------

The whole offset comes from the timer's setup. As the ECO stage ran in r19
(its corners in one session, here with TT added after SS, ``read_spef``
without a corner, the SDC read before the SPEF, ``scan_en`` free of case
analysis), functional mode:

The offsets (ps) against sign-off, as r19 ran and with the parasitics read for
every corner ahead of the SDC and after it:

======  =====  =========  ========  =======  =========  ==========  ===========
Corner  Check  Endpoints  r19 mean  r19 std  r19 worst  Fixed mean  Fixed worst
======  =====  =========  ========  =======  =========  ==========  ===========
SS      setup  325        +1.30     2.28     -5.16      -0.28       -1.53
SS      hold   300        -0.02     0.32     -5.61      -0.01       -1.57
TT      setup  303        -9.13     9.12     -19.53     -0.13       -0.29
TT      hold   337        +0.61     0.60     -2.60      -0.00       -0.99
FF      setup  311        -18.82    19.07    -43.97     -0.36       -0.76
FF      hold   456        -0.55     4.07     -18.85     -0.01       -0.37
======  =====  =========  ========  =======  =========  ==========  ===========

The standard deviations with the fix are 0.61 ps or less. The
causes, taken one at a time at FF:

==========================================  ===================  ===================
Change                                      Setup (mean, worst)  Hold (mean, worst)
==========================================  ===================  ===================
``scan_en`` held at 0 instead of free       0.00, 0.00           0.00, 0.00
FF alone in the session                     -23.92, -43.97       -0.45, -18.85
SPEF read ahead of the SDC as well          +5.50, -11.65        -0.19, -11.30
Sign-off's setup (libraries, checks)        0.00, 0.00           0.00, 0.00
==========================================  ===================  ===================

Derates (the SDC's 5%, and 10% on the SRAMs) and reconvergence pessimism
removal are the same in both timers, as the last row shows.

``read_spef`` without ``-corner`` annotates the first corner alone, so TT and FF
time on other wire values (``net16604``: 30.2 fF of wire at FF where the SPEF
has 33.9 fF). On the path that failed sign-off, ``u_evm.sr_tag[7]`` into
``u_res_if.skid_data[101]``, the flow's fast corner put the launch clock at
296.2 ps and the capture clock at 340.3 ps where sign-off has 302.0 and
362.2 ps, and read +13.7 ps of hold against sign-off's -1.0 ps (sign-off's
``hold.rpt`` at FF in ns, then the flow's fast corner in ps)::

  0.0063    0.0009    0.3020 ^ u_evm.sr_tag[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0111    0.0014    0.3622 ^ u_res_if.skid_data[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -0.0138    0.3564   clock reconvergence pessimism
                     -0.0010   slack (VIOLATED)

  5.8533    0.7500  296.1925 ^ u_evm.sr_tag[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  9.3220    1.2594  340.3040 ^ u_res_if.skid_data[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -13.6401  334.6639   clock reconvergence pessimism
                     13.7323   slack (MET)

The r19 flow's +0.2 ps was its worst endpoint elsewhere (the SRAM input
``u_emis_acc.u_emis_mem.u_macro/wd_in[49]``, +1.5 ps at sign-off). The worst
setup offsets are the registers of ``u_regs.phase_table`` on paths
from the core reset synchronizer (``u_rst_core.rst_n_synced``). The SDC's
order moves the paths from and to ports (731 of the 733 endpoints that it
moves): the port budgets take the clock's mean arrival when the SDC is read,
which without parasitics picks another reference pin (``scan_out`` setup
-11.65 ps, hold from ``res_tready``, ``cap_tlast`` and ``scan_in[14]``
-11.30 ps). The offsets left, up to 1.6 ps, are largest on paths from the
capture and scan ports, and were not traced further.

Shift mode
----------

The flow never times shift mode after routing, since the ECO repairs on the
functional constraints with ``scan_en`` free. With the kit's gate views and
``test_mode`` at 1, the fall arc's condition loses the clock behind the clock
gates in the flow's timer: 4,096 of sign-off's 36,837 setup endpoints and 2,328
of its 34,988 hold endpoints are timed, and 289 to 293 of sign-off's worst 300
hold endpoints at each corner are missing from the flow. With the gate views
as sign-off has them, one corner to a session and the SPEF read first, the
flow's slacks equal sign-off's at SS, TT and FF on every compared endpoint
(offset 0.00 ps in both checks). In functional mode the condition has no
effect (last row above).

Whole-design routing
--------------------

The ECO's repair times on the routed parasitics, and its placement is then
routed again as a whole. Endpoints whose launch and capture paths hold the
same cells and masters before and after r19's ECO show what that routing
alone does (``5_2_route`` with its SPEF against ``6_final``, with the
parasitics read by corner, worst 500 endpoints of either side):

======  =====  =========  ======  =====  =======
Corner  Check  Endpoints  Mean    Std    Worst
======  =====  =========  ======  =====  =======
SS      setup  288        +1.50   3.29   -11.10
SS      hold   491        -0.37   1.01   -6.60
FF      setup  478        +1.39   3.61   -6.64
FF      hold   429        -0.28   0.72   -5.65
======  =====  =========  ======  =====  =======

The worst moves are ``u_idft.g_lane[3].u_lane.eh[37]`` (setup 36.8 to
25.7 ps at SS), ``u_chest.pair_word[40]`` (hold 32.2 to 25.6 ps at SS) and
``u_regs.reg_comb``'s scan input (hold 11.4 to 5.8 ps at FF). Over the worst
3,000 the spread stays the same (hold standard deviation 0.8 ps at SS, 0.6 ps
at FF) and the worst setup move grows to -26.1 ps, on an SRAM input with
106 ps left.

Post-route margins
------------------

``flow/eco.tcl`` now reads the routed SPEF for every corner, ahead of the SDC
and again after it. The ECO's margins are the worst timer offset with that
setup plus the worst move of the whole-design routing among the worst 500
endpoints: setup 1.6 + 11.1 = 12.7, so 13 ps, and hold 1.6 + 6.6 = 8.2, so
9 ps (they were 10 and 10).

Slew
----

Sign-off's 12 pins over the 320 ps limit are loads of ``net16604``, a BUFx5
that timing-driven placement's repair put in front of 34 gates of the IDFT
(``OA21x2`` A1 inputs, one ``OAI21x1``) in two groups 46 um apart, the driver
at the west end (47.3 by 16.2 um in all). No cell of the net moved after
placement (the same places in ``3_place`` to ``5_3_eco``), and only its
parasitics changed:

===============================  ==========  ===========
Net16604 at SS                   Wire cap    Worst slew
===============================  ==========  ===========
Placement estimate               20.0 fF     128.2 ps
Routed (``5_2_route``)           33.5 fF     318.2 ps
After the ECO's routing          33.9 fF     347.2 ps
===============================  ==========  ===========

Placement's repair had no fanout bound, and judged slew on an estimate that
read 40% of the limit where routing gave 99%. The global route's repair (10%
margin) left it unchanged, and no stage after routing repaired slew. On the
pins over 250 ps, the whole-design routing raised slew by 1.7% on average
(standard deviation 3.8%) and by at most 9.3% (this net).

Two changes. Placement sets a fanout bound of 24 for its repairs (including
the ones inside timing-driven placement), and the ECO repairs slew and
capacitance on the routed parasitics with margins of 20%, ahead of its timing
repair. Placement from r19's floorplan at four threads (10.2 min, 2.1 GB):

===============================  ========================  ========================
Placement                        r19                       Fanout bound 24
===============================  ========================  ========================
The 34 gates                     one BUFx5, 34 loads,      two BUFx2 in a chain, 21
                                 47.3 x 16.2 um            loads (24.8 x 4.9 um) and
                                                           16 (35.0 x 11.1 um)
Their estimated slew             128.2 ps                  125.7 and 132.5 ps
Buffers inserted by the repairs  4,313 and 47              4,669 and 13
Cells                            116,879                   117,849
Nets over 24 loads               1,172                     153 (clock nets)
Setup WNS, TNS                   -64.5 ps, -68.2 ps        -45.9 ps, -127.5 ps
                                 (``cap_tready``)          (``cap_tready``)
Worst inside the core            -0.8 ps, 9 endpoints      -7.2 ps, 20 (IDFT lane 3);
                                                           ``u_cap_if.ready`` -20.3 ps
Hold WNS (ideal clocks)          -18.1 ps                  -17.9 ps
===============================  ========================  ========================

The r19 column is main's placement run again at four threads, which gave
r19's figures exactly. The bound costs setup inside the core at placement,
which the later stages' repairs have not been run to recover.

The ECO's repair (``flow/eco.tcl`` on r19's ``5_2_route.odb`` and its SPEF, two
threads, 8.9 min and 7.0 GB at the margins above, up to and including its
incremental global route):

======================================  ======================  ======================
Figure                                  r19's ECO (10, 10 ps)   r20's ECO (13, 9 ps)
======================================  ======================  ======================
Setup before (SS)                       -31.8 ps, 117           -31.8 ps, 115
Hold before (FF)                        -8.3 ps, 110            -11.6 ps, 78
Pins over 320 / 256 ps before (SS)      0 / 64                  0 / 64 (13 found by
                                                                the repair)
Slew repair                             none                    11 buffers, 1 resized
Setup after repair                      -9.9 ps, 2              -2.0 ps, 1
Hold after repair                       +10.0 ps, 0             +7.0 ps, 0
Hold buffers, endpoint buffers          (1,687 cells in all)    374, 150
Cells added, resized, threshold swaps   1,687, 14, 632          535, 18, 667
Nets to route again                     6,445                   2,384
======================================  ======================  ======================

The ECO's summary::

  before setup_wns_ps -31.8 setup_tns_ps -691.1 setup_violations 115 hold_wns_ps -11.6 hold_violations 78 slew_violations 0 cap_violations 0
  slew repair: cells added 11 resized 1
  repaired setup_wns_ps -2.0 setup_tns_ps -2.0 setup_violations 1 hold_wns_ps 7.0 hold_violations 0 slew_violations 0 cap_violations 0
  cells added 535 resized 18 moved 9 reconnected 581 threshold_swaps 667 nets_rerouted 2384

Hold repair found 909 endpoints under the 9 ps margin and stopped at its
buffer bound (RSZ-0060, 374 buffers), and the three rounds of 50 endpoint
buffers left hold at +7.0 ps, under the margin. Eight rounds (400 endpoint
buffers, 785 cells in all) reached +8.4 ps, and the rounds were left at three. The slew repair split
``net16604``, its BUFx5 keeping 16 of the gates and the new BUFx6f, which
drives the other 18 (the east group among them), resized ``u_cfo.cell1724`` (AO21x1 to AO21x2, 303.6 ps at its
output) and put eight repeaters on long nets. The hold figures before repair
differ because r19's FF corner timed without the SPEF. An earlier run at a
5 ps hold margin added 278 cells (267 hold buffers) and ended at setup
-2.0 ps and hold +5.0 ps.

Not checked
-----------

Detailed routing and ``flow/eco_route.tcl`` were not run (about 48 GB), so
neither change has routed parasitics: the placement's split nets and the ECO's
new nets were never extracted, and whether ``net16604``'s loads end under the
limit after routing is open. The ECO's repair judged its new nets without wire
(EST-0027, no estimate source in the session). On the incremental global
route's estimate the two halves of ``net16604`` read 58 to 92 ps. A variant
that gave the session the global route's estimate as its source
(``estimate_parasitics -global_routing``, then the SPEF again) put 23 buffers
on the same 12 nets, but its setup repair then read -69.0 ps at
``cap_tready``, so it was not kept. The
placement with the fanout bound went no further than placement. The
capacitance margin was not measured. ``flow/eco_route.tcl`` still reads its
SPEF without a corner, so its figures after the ECO have the FF error above.
The margins rest on r19's database only, and the shift-mode match relies on
gate views that the flow does not use.
