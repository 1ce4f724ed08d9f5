Run r22: pin access around the functional ECO's cells, and revision B on r22's database
=======================================================================================

r22 takes up the two faults that r21 left in the functional ECO
(``flow/eco_functional.sh``): shorts on M2 at the pins of new cells, and
markers between clock nets and the supply rails in every routing window. The
fixes were tried on r19's routed database (``6_final.odb`` of the r19 build)
with the revision B netlist of r21 (r19's sources with ``eco/rb/rtl.patch``).
Every OpenROAD session of that part ran at four threads under a watch that
stops a job above 16 GB or below 3 GB of free memory, while the release build
ran beside it.

Shorts at the pins of new cells
-------------------------------

The short that r21 left between ``eco_rb_net111`` and ``_046456_``, at
(188.131, 63.936) to (188.231, 63.954) um on M2, came back in the first trial
to the nanometre although the new cell beside it (``eco_rb_114``, an XNOR2x2)
had been moved off its neighbours. Its wiring shows the cause.
``_046456_`` is an untouched net of r19 whose M2 segment runs from x = 187.416
to 188.370 um along the top track of that row, over sites that were empty when
it was routed. ``eco_rb_114`` now sits under it, and the access point of its
output pin puts a via and an M2 stub on the same track. The window session
holds every untouched wire, so the router can neither move ``_046456_`` nor
find another access point (the class's points come from its first cell). The
other shorts of the trial were all of this kind, an ECO net against an old
net whose M1 or M2 wiring crosses the new cell.

Three changes in the engine deal with this.

* Old nets whose wiring on M1, M2 or the vias V1 and V2 crosses a new cell, or
  the free site beside it, lose their wires and are routed again with the
  change (``nets_cleared`` in ``reports/eco_summary.txt``).
* New cells keep one free site from every old cell in their row (placement
  padding), and stay 0.5 um clear of the first cell of each class of cells,
  by blockages that exist only during the placement. The class key (master,
  orientation, and offsets on the M1 and M2 track patterns) gives 530 classes
  on r21's patched database where the router counted 524, so every first cell
  of the router's is covered.
* ``flow/eco_spacing.tcl`` checks both rules after placement and stops the ECO
  on a fault. On r21's placement it failed with 117 faults (105 of the 163 new
  cells against an old cell, 4 beside a first cell).

Markers between clock nets and rails
------------------------------------

The routing stage draws a clock net's pin stubs at the default rule (they
carry ``TAPER`` in the DEF), while the net itself has a non-default rule with
double spacing. The router does not read that per-path rule back from the
database, so a window session judges every stub under double spacing and
finds it too close to the M1 and M2 rails. That is why the markers appear only
in windowed sessions, why all 33 of the first window below involve a net with
a non-default rule, and why r20 saw the rewrite drop ``TAPER``. Each window
now takes the rule off the untouched nets for the session and puts it back
before the database is written (472 nets on r19's database). Nets of the
change keep their rule and are routed under it.

Stale access points
-------------------

The second window of the second trial crashed while the router read the
database (signal 11 in ``io::Parser::setAccessPoints``). The first window had
written back new access points for the classes it saw, and the output pin of
``u_idft.cell869`` (an INVx4 outside that window) still referred to one that
had been replaced. Each session computes its own access points, so the window
and finishing sessions now clear those in the database first
(``flow/eco_access.tcl``). The router then read the same database without
fault.

Trials on r19's database
------------------------

==========================================  ====================  ====================  ====================
Revision B on r19's database                r21                   r22, first trial      r22, second trial
==========================================  ====================  ====================  ====================
Cells added, removed, moved                 163, 23, 0            163, 23, 0            163, 23, 0
New cells against an old cell               105                   0                     0
Nets routed (patched, cleared)              341, 0                341, 0                341, 237
Window 1 markers, on the ECO's nets         34, 0                 33, 0                 5, 0 (one place)
Window 2 markers, on the ECO's nets         154, 4 shorts         2, 2 shorts           crashed on reading
Window 3 markers, on the ECO's nets         not routed            13, 13 shorts         not routed
Markers with a clock net                    184 of 188            33 of 48 (window 1    0 of 5
                                                                  only, before the
                                                                  rule change)
==========================================  ====================  ====================  ====================

The first trial had only the spacing rules, and its first window still ran
the old window script. Its windows took 17.6, 15.0 and 19.1 min at up to 8.4,
9.7 and 11.1 GB, and the patch session 68 s at 2.6 GB. Every one of the 15
shorts of windows 2 and 3 joins a net of the change to an old net, and every
old net among them is one that the second trial cleared. The second trial's
patch session took 93 s at 3.8 GB, and its first window 15.0 min at 8.8 GB.
Its five markers all lie at one place on M2, an end of line 18 nm from the
end of an untouched net's segment (``_041787_``, cleared, against
``net14617``), left after the fourth iteration. Routing now runs to the sixth
iteration, since later iterations no longer open clock nets. The second trial
was stopped after its crash, when the release began its detailed routing.

Revision B on r22's database
----------------------------

r22's routed database (``6_final.odb`` of the release build, RTL of commit
3f20f86) was copied into the build folder once the release had left its
routing stages, and revision B's netlist is that of ``make eco-rb-synth`` on
the same commit. The ECO ran at eight threads under the same watch, from
09:19 to 09:29 UTC.

==========================================  ==============================
Revision B on r22's database                r22
==========================================  ==============================
Registers whose input changed               8 (``u_idft.lane_out`` bits)
Classes of cells kept clear                 847
Largest legalisation move                   1.5 um
Spacing faults after placement              0
Nets routed (patched, cleared)              469 (284, 185) in one window
Window                                      106 by 84 um
Markers after iterations 0 to 3             739, 37, 10, 0
Routing session, peak memory                9.0 min, 14.4 GB
Patch session                               53 s, 3.7 GB
Stream errors                               0
==========================================  ==============================

=====================================  ==============================
Count (``reports/eco_summary.txt``)    Revision B on r22
=====================================  ==============================
cells_added                            125
cells_removed                          13
cells_resized                          0
cells_moved                            0
nets_rerouted                          911 as counted
nets_patched                           284
nets_cleared                           185
=====================================  ==============================

Revision B routed clean on r22's database. Fill went from 277,882 to
277,918 cells, and the finishing session wrote ``6_final.odb``, DEF,
netlist and GDS. 125 cells added and none moved are within the 400 that an
ECO may add or move.

Not checked
-----------

``nets_rerouted`` counts 911 nets whose wire changed. 472 of them are
neither patched nor cleared, which is close to the 475 nets whose
non-default rule each window sets aside. They were not compared by shape, so
whether their wires or only their encoding changed is open. Sign-off of
revision B (``signoff run signoff/evm_slice_rb.toml``) was started after
the deadline of this run and stopped before it judged anything. Revision C
was synthesized (``make eco-rc-synth``) but its ECO on revision B's routed
database was started only after the deadline and stopped at once, so it
has no result here. The second trial on r19's database was not finished.
The class key for the first cells is matched to the router's count, not to
its code. Clearing old nets over new cells raised the nets routed by
185 on r22's database. A placement that avoids old M1 and M2 wiring would
route fewer, and was not tried. No timing ran on either revision.
