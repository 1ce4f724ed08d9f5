Run r15: revision A from a clean checkout with the flow's fixes after r13
=========================================================================

Revision A (the frozen RTL with the one change of commit 69676a1) built by
``make`` in a fresh clone with an empty build folder, at 12 threads, and
signed off by ``make signoff``. Synthesis to detailed routing ran at commit
89925d8. The ECO stage first stopped at once on an option that this
OpenROAD no longer takes (DRT-0511 from ``pin_access``); commit d67f049
dropped the option, the clone was brought to it, and ``make signoff`` went
on from the ECO stage, since no earlier stage's inputs had changed.

What changed since r13
----------------------

- Synthesis without abc's ``dc2`` step (run r14) and with unpacked-array
  registers named by element and bit.
- The tree stage splits leaf clock nets that span more than 60 um into
  groups of at most 40 um behind buffers of their own, so that the long
  span is a net of buffers, which the global router holds to the clock
  layers (17 nets and 69 buffers in r15).
- Repair at global route keeps 10% slew and capacitance margins and
  repairs slew again after hold repair: the global route's electrical
  report is empty (r13: 19 pins at 400 ps).
- The ECO stage computes every access point again before routing, pads new
  cells by a site, and routes the whole design again along the guides if
  incremental routing stops on DRT-1231.

Flow figures
------------

The flow's own figures (SS for setup, FF for hold; the tree's and global
route's on estimated parasitics, the routed ones on the flow's extraction):

====================================  =================  ==================
Figure                                r13                r15
====================================  =================  ==================
Cells at synthesis                    108,414            110,449
Setup WNS placed, ideal clocks        -54.0 ps, 115      -42.7 ps
Setup after the tree's repair         -86.5 ps, 536      -38.5 ps, 68
Hold buffers after the tree           9,822              11,774
Setup at global route, repaired       -157.4 ps, 858     -74.1 ps, 183
Worst at global route, not a port     IDFT lanes         -29.7 ps (IDFT)
Hold buffers at global route          702                1,104
Slew misses at global route           19                 0
Global route overflow                 0                  0
Detailed-route markers by iteration   27,392 to 0        28,270, 2,622,
                                                         1,408, 17, 1, 1, 0
Detailed route                        67 min, 45.7 GB    61 min, 48.4 GB
Setup routed, extracted (flow)        -134.1 ps          -23.5 ps, 13
Hold routed, extracted (flow)         -13.6 ps, 302      -12.5 ps, 251
====================================  =================  ==================

The worst endpoint at global route was ``cap_tready`` (-74.1 ps), whose path
runs from the core reset synchronizer through the reset's test bypass and
the reset buffer tree to the capture interface's output gate; on the
routed parasitics it was no longer the worst. The IDFT lanes' adders, which
limited r13, are within 30 ps at global route.

The ECO stage
-------------

On the routed parasitics, sizing and threshold swaps (61 in place, 1
resize) and 427 hold buffers repaired the design. Incremental routing of
the 1,688 changed nets ran two iterations (3,098 and 1,570 markers) and
then stopped on DRT-1231 at ``u_regs.slot_table[451]``'s SI pin, in its
third iteration, so the access points computed again before routing did
not prevent it. The stage then took out every signal wire and routed the
whole design again along the guides: 29,779 markers after the first
iteration, 4,239 after the second.
That second pass ran in the same session as the first and stalled at
1,570 markers (29,779, 4,239, 2,969, 1,590, then 1,570 in each of the last
three iterations), where the routing stage had converged to none from the
same guides: 1,436 metal spacing markers, most on M1 and M2 at the pins of
the clock tree's balancing buffers on their non-default-rule nets, 85 to
recheck, 22 end-of-line keep-outs, 16 shorts and 11 cut or end-of-line
spacings. The stage took 2 h 40 min and 49.0 GB. On its own extraction the
repaired design read +0.8 ps of setup and -0.6 ps of hold (one endpoint),
against -23.5 ps and -12.5 ps (251 endpoints) before it. The 427 buffers
and one resized cell are 428 cells added or moved.

Two changes follow, neither made yet: the whole-design pass should run in a
session of its own, as the routing stage does (the database written with its
wires taken out, then read again), and the access points computed again
ahead of incremental routing did not prevent DRT-1231, so that step can go.

Verdict
-------

``signoff run signoff/evm_slice.toml -j 8 --record``: SIGNOFF FAIL, 24 checks
passed (r13: 23). slack, clocks and rtl are open under their pending rows,
which now carry r15's figures; electrical failed only because its pending
row was stale (no pin over a limit), and the row is removed. The check
lines are in ``runs/r15_signoff.txt``. The project's own checks: scan shift
and the four-state reset simulation pass; the clock report passes at SS and
misses at TT and FF, and the layout report misses on size (134,584 cells).

==================================  ==================  ====================
Sign-off figure                     r13                 r15
==================================  ==================  ====================
Setup at SS                         -134.1 ps, 557      -6.2 ps, 2
Hold at FF, TT, SS                  -8.9, -10.1, -15.4  -15.2, -8.9, -4.3
Hold endpoints at FF                223                 25
Clock-pin slew at TT                71.3 ps, 29 pins    65.4 ps, 18 pins
Pins over the slew limit at SS      23                  0
rtl: registers differing            2,030 or unpaired   65 (21 unpaired)
rtl: macro inputs unmatched         1,204               0
IR drop, VDD and VSS                1.72%, 1.61%        1.52%, 1.61%
Cells placed, final                 133,896             134,584
==================================  ==================  ====================

Setup misses on two endpoints, from ``u_idft.symbol_state[1][0]`` into the
write data of ``u_idft.u_buf1_bank3``. Hold misses into scan inputs only,
the worst from ``u_emis_acc.u_store.sum[34]`` into
``u_idft.g_lane[3].u_lane.r[13]``'s SI pin (-15.2 ps at FF), where the ECO
stage's own extraction had read -0.6 ps on one endpoint. Clock-pin slew
misses on narrower leaf nets of ``u_emis_acc`` than the split reaches (the
worst at ``u_emis_acc.u_sum.e2_word[4]``). The rtl check's differences all
come through the IDFT lanes' ``partial_re`` and ``partial_im``, which the
check names by flat bit and the renaming in synthesis by element; they are
assigned whole in the RTL and must keep flat names.

The clock report (``runs/r15_clock_SS.txt`` and the TT and FF reports):
every SRAM leads by 40 ps or more at SS, with the IDFT banks within 27.9 ps;
``u_idft.u_buf0_bank5`` leads by 39.7 ps at TT and 31.1 ps at FF, and the
banks spread over 32.4 and 36.3 ps there.

Not checked
-----------

The router's 1,570 markers left by the ECO stage are not judged by
sign-off's routing check, and its DRC ran on 161 of the die's 805 windows.
