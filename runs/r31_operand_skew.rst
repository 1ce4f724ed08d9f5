Run r31: the IDFT lanes' operand registers clocked late
=======================================================

Trial of commit 1715884 (``flow/skew.tcl``): after the tree's balancing,
the 160 operand registers of the four IDFT lanes (``operand_re`` and
``operand_im``) take their clock through two balance buffers
(``BUFx4_ASAP7_75t_L``, about 31 ps each at SS on the placement estimate)
put in front of them on each net that clocks them. Run r30
(``runs/r30_rebuild.rst``) gives the reasons.

Set-up
------

A clean clone of main with the files of commit 1715884 (the same content),
whose build folder took r30's synthesis, floorplan and placement with their
hash files (each stage's hash recipe gave r30's hash again, so make ran
none of them), then ``make tree``, ``make cts`` and ``make grt`` at three
threads beside r30's detailed routing and a local run of the CI script.

Tree
----

::

    skew: 160 registers on 21 clock nets clocked late through 2 buffers each (42 buffers)

On the tree stage's placement estimate at SS (a scratch STA session on
``4_1_tree.odb``), lane 3's ``operand_im[16]`` is clocked at 691.3 ps
and its launching ``e[32]`` at 634.2 ps (r30: 626.1 and 632.2), and lane 0's
``operand_re[0]`` at 681.6 ps; the two buffers add 57 to 65 ps. The
balancing itself is r30's (three rounds, 387, 277 and 43 buffers, target
626.7 ps).

====================================  ====================  ====================
Figure                                r31                   r30
====================================  ====================  ====================
After the tree's repair, setup        -5.5 ps (16           -24.8 ps (119
                                      endpoints)            endpoints)
After the tree's repair, hold         +1.5 ps               +1.2 ps
Global route, before repair            -171.2 / -22.2 ps     -176.3 / -23.0 ps
Global route, setup repair's end      -19.5 ps (36          -81.3 ps (289
                                      endpoints)            endpoints)
Hold endpoints after setup repair     1,882                 1,845
Global route, after the stage         -27.2 ps (114             -81.2 ps (378
                                      endpoints), hold +9.9     endpoints), hold +9.7
Overflow, wire                        none, 1,144,435 um    none, 1,144,295 um
====================================  ====================  ====================

After the tree's repair the worst paths are lane 0's ``cu_pick_re[2]`` into
its ``k``, ``r``, ``q`` and ``p`` registers and lane 3's twiddle residual
into ``cos_value`` and ``sin_value``; no operand register is among them.

At global route (``make grt`` at three threads, started at 22:37) the
setup repair of the stage's own session (the flow's estimate; on r30 a
fresh estimate made from the written guides read lane 3's operand paths
60 to 140 ps better, see ``runs/r30_rebuild.rst``) ended at -19.5 ps over 36 endpoints, after 1,500 cells
resized (1,470 of them threshold swaps) and 16 pin swaps; r30's ended at
-81.3 ps over 289 endpoints. The worst endpoints during and after it are
lane 3's ``r[20]`` and lane 1's ``partial`` registers, not operand
registers; whether those paths start at the operand registers, which the
skew has made later, was not read. The figures are from the repair's
log (``logs/5_1_grt.log``). The hold repair then added 2,071 buffers and
112 more in front of endpoints, and the stage ended (``grt_summary.txt``)
at -27.2 ps of setup over 114 endpoints and +9.9 ps of hold, against r30's
-81.2 ps over 378 and +9.7 ps. Its worst paths are now the capture
stream's inputs (``cap_tdata[21]`` into ``u_cap_if.in_data[21]``, -27.2 ps,
and the other ``cap_tdata`` bits), as in r27 and r28 (-29.5 and -28.8 ps
there); no IDFT path is among the eight worst.

Next
----

The whole layout with the useful skew: global route, detailed route, the
ECO stage, finish and sign-off at every level, and revisions B and C on its
database. On this machine, with nothing beside it, that takes about six
hours at 12 threads from synthesis.

Not checked
-----------

``flow/skew.tcl`` stops the tree stage when no register matches its
patterns or a match is not a register; neither stop has been seen on a bad
input. The useful skew's effect on hold at FF and on the scan shift paths
into the operand registers was left to the repairs and has not been read
on a routed database.
