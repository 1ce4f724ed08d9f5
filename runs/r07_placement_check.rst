Run r07: placement of the RTL with the frequency-error fix
==========================================================

RTL of commit 2217ada, which adds to r06's only the fix in ``cfo`` (a 4-bit
count of the symbols that each angle serves, 25 more cells). The run went
through placement, to see that no clock gate is left with a tied enable and
how the placed timing moves.

======================================  ============  ============
Figure (SS setup, FF hold)              r06           r07
======================================  ============  ============
Cells at synthesis                      107,891       107,995
Setup WNS, ideal clocks                 -34.3 ps      -76.2 ps
Setup TNS                               -3.26 ns      -17.6 ns
Failing setup endpoints                 230           519
Hold WNS at FF, ideal clocks            -17.7 ps      -16.0 ps
Utilization                             47.6%         47.6%
======================================  ============  ============

By unit::

    (ports)    1    -76.2   cap_tready
    u_cap_if   2    -21.7   u_cap_if.ready
    u_idft     470  -68.0   u_idft.g_lane[1].u_lane.r[42]
    u_regs     45   -55.2   u_regs.phase_table[227]
    u_rp_if    1    -52.1   u_rp_if.access_wait

The RTL change lies in ``cfo``, which has no failing endpoint in either run,
so the difference is placement's own variation between nearly equal netlists:
the 5% target that r06 met is not held with margin. ``cap_tready`` is
``ready & rst_n`` behind the core reset's buffer tree, and the register
block's phase-table writes come from the address decode across the block;
both are the next RTL changes, with the lanes' output-sum select.
