Run r33: main's flow from synthesis on a new machine, through the ECO stage
==========================================================================

The machine that held r32's build was replaced, so main's flow was built
again from synthesis: the scan stitching of cfad1f1, the useful skew of
1715884, the port-clock step of 59600f2, and two ECO changes of this run's
commits (4523dba: pass 2 reads how pass 1 routed from a record beside pass
1's database; 03d2a12: the setup repair's threshold swaps keep their nets'
wires).

Set-up
------

Main at 712b690 to fa6fab6 (the stages up to routing have the same inputs
at every one of them), build folder empty. ``make place NUM_CORES=12``,
then ``make grt NUM_CORES=3`` (the tree, its repair and the global route
at three threads, as r31), ``make route NUM_CORES=12`` and ``make eco
NUM_CORES=12``, beside two local runs of the CI script up to the global
route and nothing after it.

=========================  ===========  ===============
Stage                      Wall time    Peak resident
=========================  ===========  ===============
Synthesis                  8:52         1.7 GB
Floorplan                  3:32         3.0 GB
Placement                  9:43         2.2 GB
Tree (3 threads)           7:37         3.6 GB
Tree's repair (3 threads)  12:02        3.6 GB
Global route (3 threads)   46:55        5.7 GB
Detailed route             1:09:44      47.6 GB
ECO pass 1, repair         6:56         9.0 GB
=========================  ===========  ===============

This machine is faster than r30's to r32's (synthesis 8:52 against 13:52,
detailed routing 1:10 against 2:58).

Synthesis to global route
-------------------------

Synthesis gives 122,070 cells, as r30; the placement reads -3.4 ps of setup
on the placement estimate, as r30. The tree stage differs from r31's:
``skew: 160 registers on 31 clock nets clocked late through 2 buffers each
(62 buffers)``, where r31 printed 21 nets and 42 buffers on the same
inputs; which step first differs was not read. After the tree's repair:
-4.6 ps of setup over 6 endpoints and +3.0 ps of hold (r31: -5.5 ps).

The global-route stage ends (``grt_summary.txt``) at -11.5 ps of setup
over 38 endpoints (TNS -215.6 ps) and +9.7 ps of hold, without overflow,
1,127,798 um of guides (r31: -27.2 ps over 114 endpoints, +9.9 ps). The
worst paths are lane 0's twiddle generator (``lane_m[1]`` into
``phase[15]``, -11.5 ps), lane 3's ``first`` into ``partial_re``, lane 1's
``sum_select`` into ``operand_re`` (-10.6 ps) and the capture stream's
inputs (``cap_tdata[39]`` into ``u_cap_if.in_data[39]``, -10.5 ps). The
scan stitching puts the clk_reg chain's lockup latch after
``u_rp_if.rp_rdata[1]`` (``reports/scan_chains.txt``).

Detailed routing
----------------

::

    markers by iteration   29,888  2,705  1,396  39  3  3  0
    wall time 1:09:44, peak resident 47.6 GB (12 threads)
    wire 891,042 um: M2 153,965, M3 265,291, M4 181,434, M5 154,889, M6 106,990, M7 28,470; none on M8 or M9

ECO pass 1
----------

On the routed database's own extraction (``eco_1/reports/eco_summary.txt``)
the design reads +2.5 ps of setup, no setup miss, and -24.4 ps of hold over
13 endpoints (the worst ``u_idft.twiddle_theta[10]``'s scan input).

The port-clock step found 379 registers on port paths and one more than
30 ps after the mean, ``u_evm.index[3][8]`` (+30.9 ps at SS, +18.6 at FF),
with no balance buffer that it may take out; it stays at +30.9 ps, inside
the sign-off's 50 ps.

==============================  =====================================
Step                            Result
==============================  =====================================
Slew repair                     14 buffers
Setup repair (outside the       119 threshold swaps; +2.5 to +14.0 ps
incremental global route)
Hold repair                     381 buffers, stopped at its bound
                                (RSZ-0060), then 65 at endpoints;
                                -24.4 to +7.4 ps
Nets to route                   1,843 of the repair (460 cells added,
                                483 reconnected), none left without
                                wire by the incremental global route
                                (r32: 827 after 838 swaps), 461 old
                                nets over changed cells: 2,304, over
                                99% of the die, above the window's
                                bound of 2,000, so the whole design is
                                routed again
==============================  =====================================

The hold repair's log warns ``EST-0027 no estimated parasitics. Using wire
load models``: the nets that the repair makes have no parasitics until
they are routed, and the pass's margins stand for that.

Pass 1's whole-design route (12 threads, 1:12:06): markers 30,395, 2,690,
1,406, then 4, 2, 2 and none. Its result, on a new extraction: +15.4 ps of
setup, -19.5 ps of hold over 2 endpoints; the record beside 5_3_eco.odb
reads ``whole``.

ECO pass 2
----------

Pass 2 (6:40) read +14.9 ps of setup and -19.5 ps of hold on pass 1's
extraction; the port-clock step left ``u_evm.index[3][8]`` at +30.4 ps.
The repair added 3 buffers and reconnected 2 cells: 14 nets to route, in
one window (190.95 to 238.83 um east, 19.95 to 108.87 um north), routed
with no marker at the first attempt. After it, on the stage's extraction:
setup +15.4 ps, hold +4.3 ps, no miss. Finish and the stream followed
(``make gds``).

Layout picture: ``runs/r33_final_units.png`` (``make final-picture``).

Timing and crossings at sign-off
--------------------------------

``signoff run signoff/evm_slice.toml --only timing,crossings --out
build/signoff-r33-timing -j 8`` on the final database, at commit fa6fab6:

::

    FAIL  crossings    9 of 10 items passed, 91 s
            fail pending/*: nothing fails under the pending row evm_slice:crossings: remove the row
    PASS  electrical   13 of 13 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 543 s
    FAIL  slack        36 of 37 items passed, 547 s
            fail pending/*: nothing fails under the pending row evm_slice:slack: remove the row
    PASS  corners      11 of 11 items passed, 547 s
    PASS  exceptions   3 of 3 items passed, 1310 s
    FAIL  clocks       16 of 17 items passed, 1311 s
            fail pending/*: nothing fails under the pending row evm_slice:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 1311 s
    PASS  sdc          21 of 21 items passed, 1311 s
    figures: period_ns=1 setup_slack_ns=0.012032 hold_slack_ns=0.004284 timed_endpoints=78812 ...

Each check's only failed item is its pending row, which r29's failures had
put there: on this layout nothing fails under them, so the three rows were
taken out of ``signoff/pending``. Setup is +12.0 ps and hold +4.3 ps at
sign-off; the port registers lie within 30.4 ps (SS), 23.2 ps (TT) and
18.1 ps (FF) of the clock's mean, against 50 ps, the worst
``u_evm.index[3][8]``; clock-pin slew at TT is at most 30.1 ps; the
crossings check passes on the mended scan stitching.

Sign-off
--------

``SIGNOFF_REVISIONS= make signoff NUM_CORES=12 RUN_NAME=r33`` at commit
fa6fab6 (revision A alone; its views and own checks beside it, with the
timing and crossings run above and, from 22:37, revision B's synthesis and
functional ECO at four threads). The sign-off read ``signoff/pending``
when it started, before commit 2313413 took the three rows out::

    SIGNOFF FAIL evm_slice (not signed off): 25 passed; failed: crossings, slack, clocks;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the three failed on its pending row alone ("nothing fails under
the pending row"); every other item passed. It took 3,187 s. Figures
(``runs/signoff.csv``): setup +12.0 ps, hold +4.3 ps, 173.5 mW at TT,
die 82,456 um2, cells 20,688 um2, wire 891,270 um, 78,812 timed endpoints,
122,080 cells at synthesis, 5,768 cycles a symbol. Coverage 99.5% of lines
and 98.3% of branches, mutants 26 of 30 and 14 of 20 in control, IR drop
1.83% on VDD and 2.07% on VSS, the rtl check 7 of 7 (17,871 of 18,925
registers' next states proved, 0 differences in 64 random runs).

The project's own checks of ``scripts/signoff.sh`` all passed: the views
(built and read back), the scan shift through every chain of the final
netlist, the four-state reset simulation, the layout report (141,487
cells, 48.7% utilization) and the clock report at SS, TT and FF on the
views' parasitics (``runs/r33_final_clock_SS.txt``, ``_TT``, ``_FF``,
written by ``scripts/clock_report.tcl``):

=====================================  =======  =======  =======
Figure                                 SS       TT       FF
=====================================  =======  =======  =======
IDFT banks' spread (plan: 30 ps)       12.6     11.0     10.0
Least SRAM lead (plan: 40 ps)          85.1     65.9     52.9
=====================================  =======  =======  =======

So the clock report's rows go from ``signoff/pending`` too, which is now
empty. Why this tree's bank net no longer detours, where r26's and r32's
did, was not read.

Revision B
----------

``make eco-rb ECO_CORES=4`` from 22:37, beside the sign-off: synthesis of
B's patched copy (7:13), the functional ECO on r33's final database (112
cells added, none removed), its 401 nets routed in one window (167.01 to
298.68 um east, 31.35 to 116.85 um north) with no marker at the first
attempt (21:16), fill and stream. Its sign-off and revision C were not run
before the session's end.

Timing and crossings again, with the rows gone
----------------------------------------------

``signoff run signoff/evm_slice.toml --only timing,crossings --out
build/signoff-r33-timing2 -j 6`` at commit a58812b (``signoff/pending``
empty), on the same final database, from 23:13::

    PASS  crossings    9 of 9 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  slack        36 of 36 items passed, 510 s
    PASS  corners      11 of 11 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 1242 s
    PASS  constrained  19 of 19 items passed, 1243 s
    PASS  clocks       16 of 16 items passed, 1243 s
    PASS  sdc          21 of 21 items passed, 1243 s
    SIGNOFF PARTIAL evm_slice (not signed off): 9 passed; not run: lock, design, bench, ...

This is a partial run and signs nothing off. A whole sign-off run with the
pending file as it is now was not made before the session's end.
