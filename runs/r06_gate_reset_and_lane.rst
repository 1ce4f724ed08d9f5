Run r06: clock gates with their own reset flop, and the lanes' registered Booth digits
=====================================================================================

RTL of commit 83dcb69, the flow of commit 4d1d886. Against r05 the RTL passes
the core reset to each clock gate's wrapper, which registers it beside the gate
(so the reset's buffer tree leaves the gating checks), and the IDFT lanes take
the constant multiplier's Booth digits and operand select as registered copies
for the real and imaginary rows, decoded a cycle ahead with the plan.

Synthesis and placement
-----------------------

Synthesis gave 107,891 cells and 16,489 flops (1,090 fewer cells than r05).

=================================  ============  ============
Figure (SS setup, FF hold)         r05           r06
=================================  ============  ============
Setup WNS, ideal clocks            -77.6 ps      -34.3 ps
Setup TNS                          -22.4 ns      -3.26 ns
Failing setup endpoints            507           230
Hold WNS at FF, ideal clocks       -17.9 ps      -17.7 ps
Utilization                        47.7%         47.6%
SLVT share                         2.4%          2.9%
=================================  ============  ============

Placed timing is inside the 5% target. What fails, by register group::

    1    -34.3   cap_tready             (ready & rst_n behind the reset's buffers)
    2    -32.8   u_idft.u_sequencer.theta
    84   -31.1   u_idft lanes k, p, q, r
    25   -30.8   u_idft lanes out_point (rounding)
    106  -29.9   u_idft lanes operand_re/im
    7    -21.1   u_idft.u_sequencer step, digit_step, read_step
    3    -18.7   u_cap_if.ready, in_slot

Clock tree
----------

The mean register arrival is 654.8 ps at SS. Before repair the worst setup
paths are no longer gating checks but the lanes' constant multiplier, at
-124 ps from ``cu_pick_re`` to ``p``, some 90 ps worse than at placement: the
launching and capturing registers sit on different leaves of a tree about
650 ps deep. 607 endpoints fail before repair, against 1,079 in r05.

After 400 iterations of setup repair and hold repair to its end (it stopped
with RSZ-0064, unable to repair every hold check within the margin), the tree
stage closed at::

    setup_wns_ps -100.1     (r05: -163.0)
    setup_tns_ps -15321.0   (r05: -52372.1)
    setup_violations 513    (r05: 854)
    hold_wns_ps -92.1       (r05: -38.3)
    hold_violations 948     (r05: 193)
    cells 136632            (r05: 139114)

Hold before repair missed at 7,413 endpoints (worst -181 ps, TNS -159 ns),
more than in r05, with the deeper tree (655 against 597 ps). The skew between
branches and the derate on a tree this deep remain the limit after placement;
routing waits for a shallower tree.

Global route
------------

Global routing on M2 to M7 (clocks on M4 to M7, 25% of every layer held back)
needed extra iterations and then closed with no overflow::

    Layer   Resource   Demand    Usage   Overflow
    M2      1552906    399046    25.70%  0
    M3      2039892    506035    24.81%  0
    M4      1575075    180296    11.45%  0
    M5      1702868    175102    10.28%  0
    M6      1258755    171735    13.64%  0
    M7      1272314     18714     1.47%  0
    Total   9401810   1450928    15.43%  0
    wirelength 1,044,611 um, 137,159 nets, 4 min 54 s

With global-route parasitics the worst setup slack is -137.2 ps and the worst
hold slack -89.8 ps, before the repair of that stage. That repair was stopped
after 30 minutes without a finished iteration (867 failing endpoints), so the
stage wrote no database. Detailed routing was not started, since timing is
not near its target.
