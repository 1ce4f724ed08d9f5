Run r20: synthesis and placement that rebuild exactly
=====================================================

The RTL of r19 (commit 0298dc5) with the flow of commit 8ed6f93, synthesized
five times in clean build folders, then floorplanned and placed twice at four
threads and once at two. The later stages were not run. Four of the
syntheses ran the script of commit 006cc63, which differs from 8ed6f93's in
comments only, and the fifth, of 8ed6f93, gave the same netlist.

Cause
-----

The netlists of r12 and r13 differ in 914 lines, but sorted they hold the
same lines: the 204 alias buffers that ``insbuf`` adds for the kept wires of
the ``eq_add`` adders (in ``chest``, ``eq`` and ``cfo``) connect the same
pairs of nets, and only the instance name that each pair received differs.
With the installed Yosys and this RTL the difference is larger. Two
syntheses of one checkout, started together in two build folders, gave
110,757 and 110,842 cells, and their logs first differ in ``wreduce`` inside
``synth``.

Two sources were found by writing the design unsorted after each step of the
script and of ``synth`` in two runs, and comparing the files:

- ``read_slang`` parses on several threads by default, which numbers the
  names in a different order each run. ``alumacc`` orders the two operands of
  an adder by a hash that follows this numbering, so ``s5_square_i`` and
  ``s5_square_q`` of ``evm`` changed sides between runs, and the mapping
  after it followed. With ``-j 1`` the two runs stayed identical through
  ``alumacc`` and to the end of mapping.
- ``splitnets`` creates its wires in an order that differs from run to run:
  the design after the renaming of array bits held the same lines in a
  different order. With the reader on one thread, this order alone still
  changed the order of the connections that ``insbuf`` turns into buffers,
  which gave the r12 and r13 difference again (888 lines, the same 204
  pairs).

Turning off the threads of Yosys's own passes (``YOSYS_MAX_THREADS=1``) left
the difference as large, and so did that together with address
randomisation turned off (``setarch -R``).

Fix
---

``flow/synth.tcl`` now calls ``read_slang`` with ``-j 1``, writes the design
sorted by name and reads it back after each of its three ``splitnets``
(after the array bits are named, after the registers are named, and after
flattening), and sets ``YOSYS_MAX_THREADS`` to 1 before the first pass. The
last is a precaution and was not seen to change a netlist here: Yosys's
parallel passes divide their work by the core count, which differs between
machines. Synthesis took 5 min 23 s against 5 min 4 s before, at the same
1.67 GB peak.

Runs
----

Lines apart count the output of ``diff`` between the two netlists.

==========================================  ==================  ===========
Synthesis (RTL 0298dc5 unless named)        Cells               Lines apart
==========================================  ==================  ===========
r12 against r13 (RTL 68e4811)               108,414 both        914
Before the fix, two runs                    110,757 / 110,842   812,242
``YOSYS_MAX_THREADS=1``                     110,951 / 110,761   810,680
The same, and ``setarch -R``                110,710 / 110,759   566,383
Reader on one thread only                   110,858 both        888
The fix, two runs (``g1``, ``g2``)          111,226 both        0
The fix, varied (see below)                 111,226 both        0
==========================================  ==================  ===========

The varied runs changed two groups of conditions at once, not one at a time.
The first ran from a second clone of the branch at another path, into a
build folder three levels deeper, with ``TMPDIR``, ``HOME``, ``LC_ALL=C`` and
``YOSYS_MAX_THREADS=8`` set outside. The second ran from the worktree under
``taskset -c 0-1`` (two cores visible) with ``TZ=Asia/Tokyo``, six minutes
after ``g1``.

Every file that synthesis writes was compared (netlist, unit and cell
statistics, inverter map). The only difference is the second line of
``synth_cells.txt``, which names the checkout's commit by design
(``RTL: commit 9b51a62`` for ``g1``, run before the fix was committed;
``006cc63`` for the later runs).

Placement
---------

``make place NUM_CORES=4`` ran on ``g1`` from the worktree and on the deeper
build folder from the second clone, one after the other. The floorplan
and placement databases are byte-identical, and so are the DEF files written
from each ``3_place.odb`` (44,310,354 bytes, MD5 c8d47ef5...). Both summaries
read::

  setup_wns_ps -71.4
  setup_tns_ps -72.2
  hold_wns_ps -18.0
  hold_violations 247

The worst path is the output ``cap_tready`` (-71.4 ps, r19: -64.5 ps at 12
threads); inside, two ``u_idft`` endpoints fail by at most 0.6 ps. The
placement scripts use no random seed or time limit, so nothing in them was
changed. A third floorplan and placement at two threads, from a copy of
the same netlist in a third folder, gave the same databases byte for byte,
so these stages do not follow the thread count either, at least between two
and four.

The two netlists of the reader-on-one-thread runs, which differ only in the
instance names of the 204 alias buffers, were placed the same way to see how
far such a difference carries. It carries far, as from r12 to r13:

============================  ===============  ===============  ===============
Placed, four threads          Fixed netlist    One-thread       One-thread
                                               reader, run 1    reader, run 2
============================  ===============  ===============  ===============
Cells (synthesis)             111,226          110,858          110,858
Setup WNS (``cap_tready``)    -71.4 ps         -35.8 ps         -53.4 ps
Setup TNS                     -0.07 ns         -0.06 ns         -0.06 ns
Worst inside the core         -0.6 ps          -16.9 ps         -1.0 ps
Hold WNS, endpoints           -18.0 ps, 247    -17.7 ps, 294    -17.9 ps, 287
============================  ===============  ===============  ===============

The output ``cap_tready`` sets the worst slack in all three, and it moves by
tens of picoseconds with the order of the netlist alone. A placed figure is
therefore one sample of a wide spread, which the fix makes repeatable but not
better: the fixed netlist happens to place worst of the three.

Not checked
-----------

The fixed netlist has 387 cells more than r19's (111,226 against 110,839),
and places at -71.4 ps against r19's -64.5 ps. Both are the result of one
fixed order among many, not a choice of the best. Its later stages (tree,
routing, ECO, sign-off) were not run, so their repeatability is not shown,
and the sign-off's rtl check, which pairs registers by name, was not run on
it. Synthesis was compared on this machine and this Yosys only, and no clock
was set back or forward (the runs spanned about 40 minutes).
