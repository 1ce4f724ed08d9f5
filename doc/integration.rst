Integration notes
=================

The measurement ASIC's top places four copies of ``evm_slice``, one for each
receive antenna port. Each copy is a hardened block, connected by its ports
and its supply bumps alone. The top provides the two clocks, the two resets
and the test controls, connects each slice's capture stream, result stream
and register port, and places its supply bumps over the slices.

The port budgets are the specification's. The outline, the clock insertion
delay, the power and the IR drop below are those of run r23's routed
database, which is revision A. They are measured again on each revision's
own database when its views are built.

Views
-----

Each revision is handed over with the views below, built by ``make views``
from the routed database in its build folder: ``build/evm_slice`` for
revision A, and ``build/evm_slice_rb`` and ``build/evm_slice_rc`` for the ECO
revisions, whose ECO stage writes ``6_final.odb`` and ``6_final.gds`` there.
The views land in the folder's ``views/`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Content
   * - GDS
     - ``evm_slice.gds``
     - The full layout with the standard cells' layouts merged. The SRAM
       macros are abstracts on this kit, so their cells stay empty.
   * - LEF abstract
     - ``evm_slice.lef``
     - Outline, signal pins, VDD and VSS on M9, and obstructions on M1 to
       M9 over the whole block, so no top wire may cross the slice.
   * - Liberty
     - ``evm_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - One timing view for each corner, of functional mode
   * - Netlist
     - ``evm_slice.v``
     - Verilog of the routed block, for flat timing at the top
   * - SPEF
     - ``evm_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the routed block, for flat timing at the top
   * - SDC
     - ``evm_slice_func_SS.sdc`` to ``evm_slice_shift_FF.sdc``
     - The block's constraints for ``func`` and ``shift`` at each corner

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. It is written from
constraints without ``set_driving_cell``, because a driving cell on the clock
port is counted into every arc (about 25 ps). OpenSTA's model writer sets the
port delays, loads and derates aside, so the views' arcs carry no on-chip
variation inside the slice. The clock pins carry the shortest and longest
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

The kit's extraction rules hold a single corner, with no maximum or minimum
RC variant, so the three SPEF files are the same extraction and the corners
differ only in their cells. Sign-off extracts with the same single set on
this kit. Interconnect variation between corners is therefore covered by
neither the views nor the slice's own sign-off.

The constraint views read no other file. They are the mode's SDC as sign-off
reads it, with every figure that sign-off's procedures compute written out.
Each port budget counts from the clock pin of the register nearest the mean
clock arrival at that corner, named by ``-reference_pin``, so flat timing
with the netlist, the SPEF and these constraints gives sign-off's port slack.
Each file also states the mean arrival itself in its second line. The
constraints carry the slice's assumptions at its ports: a
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.

OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, so in ``shift`` it leaves the gated registers untimed, and it would
leave them out when choosing the reference register (in r23 a mean of
179.9 ps against 211.7 ps for ``clk_reg`` at SS). The ``shift`` constraints
therefore take the reference registers and the mean of the ``func``
constraints at the same corner, which come from the same tree. For r23 these
are the registers that sign-off chose in both modes at every corner. A flat
``shift`` analysis in OpenSTA still leaves the gated registers untimed, where
sign-off times them.

Building and checking the views
-------------------------------

================================================= ===============================================================
Command                                           Result
================================================= ===============================================================
``make views``                                    Revision A's views, running the flow first where its inputs
                                                  have changed
``make views BUILD_DIR=build/evm_slice_rb``       Revision B's views from the database as it stands, likewise
                                                  ``_rc``. ``VIEW_DB_FROM_FLOW=0`` does the same for a copy of
                                                  any run's database.
``make views-check``                              The views, then ``scripts/views_check.sh`` on them
``make views-all``                                Views and check of every revision whose ``6_final.odb``
                                                  exists, each database as it stands
``make views-check-broken``                       The check on copies of the views with one view broken, each
                                                  of which must fail
``make views-flat``                               Flat timing of one slice from its netlist, SPEF and ``func``
                                                  constraint views at each corner
================================================= ===============================================================

The views are rebuilt when the database or the scripts that write them
change. For r23 they took about 20 minutes at four threads while sign-off
ran beside them. On a copy of them the check took 19 seconds, and flat
timing at the three corners 6 minutes at two threads.

The check reads every view back and fails on any step that does not run:

* Every file is present and not empty, no constraint view sources a file or
  lacks its arrival line, and each SPEF names ``evm_slice``.
* OpenROAD reads the abstract after the kit's technology LEF. The macro must
  be a ``BLOCK``, every port of the netlist view must have a pin with shapes
  and the same direction, no other signal pin may exist, and VDD and VSS must
  be supply pins on M9.
* OpenSTA reads each Liberty view into a four-slice top
  (``tests/cases/four_slice``), whose ports carry the budgets below with the
  top's registers placed at the slice's mean arrival. The top must link,
  every port of the netlist view must be a pin of the view in the same
  direction, and every stream and register port must lie on a timed path,
  except the result record's top two bits, which are always zero and tied.
  The worst slack of each interface is reported at each corner. A miss is
  reported, not failed, because the views describe the block as it is.
* KLayout reads the GDS. Its only top cell must be ``evm_slice`` with the
  abstract's outline, the device layers and every metal and via from M1 to
  M9 must hold shapes, and every pin of the abstract must have a label.

On broken copies of r23's views the check printed the following, and failed
each time (``make views-check-broken``):

===================================== ===========================================================================
Broken view                           Check's output
===================================== ===========================================================================
TT Liberty cut at 150,000 bytes       ``evm_slice_TT.lib does not read: ... line 4912, unterminated string
                                      constant``, ``FAIL timing_TT``
LEF without the pin ``rp_irq``        ``FAIL port rp_irq has no pin in the abstract``, ``FAIL lef``
GDS cut at 50 MB                      ``evm_slice.gds does not read: Unexpected end-of-file``, ``FAIL gds``
``func`` SDC sourcing sign-off's file ``FAIL evm_slice_func_TT.sdc does not stand alone``, ``FAIL standalone``
===================================== ===========================================================================

Outline and pins
----------------

The die is 350.622 x 235.170 um (82,456 um2, within the specification's
83,000 um2), long axis east-west, the outline at the requirements' starting
utilization of 46% (runs r26, r29 and r30). The plan's first estimate of
303.75 x 202.5 um was replaced when the outline was derived from the
synthesized area. The pin spans below are read from the floorplan database
of run r30; the other figures of this document are r23's, on the RTL
before the two mends, and will be read again from the views of the mended
design's signed-off database.

===== ================================================================ ===== ===========================
Edge  Pins                                                             Layer Span along the edge (um)
===== ================================================================ ===== ===========================
West  ``cap_*``                                                        M4    3.0 to 232.1
East  ``res_*``                                                        M4    118.0 to 232.6
North ``rp_*``                                                         M5    162.6 to 257.8
South ``clk_core``, ``clk_reg``, resets, ``scan_en``, ``test_mode``,   M5    163.3 to 257.1
      ``scan_in``, ``scan_out``
===== ================================================================ ===== ===========================

Port budgets
------------

These are the specification's budgets in ``func``. The outside share is the
time that the top may take between the clock edge and the slice's pin. Both
shares count from the mean clock arrival at the slice's registers, and the
slice's share includes the 30 ps setup uncertainty. The slice assumes a
``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output, and
guarantees its share at every corner with 5% on-chip variation on cells and
wires.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 18 20

   * - Edge
     - Ports
     - Clock
     - Top's share
     - Slice's share
   * - West
     - ``cap_tdata[127:0]``, ``cap_tvalid``, ``cap_tlast``, ``cap_tuser``
     - ``clk_core``
     - 650 ps input delay
     - 350 ps
   * - West
     - ``cap_tready``
     - ``clk_core``
     - 650 ps output delay
     - 350 ps
   * - East
     - ``res_tdata[127:0]``, ``res_tvalid``, ``res_tlast``, ``res_tuser[1:0]``
     - ``clk_core``
     - 400 ps output delay
     - 600 ps
   * - East
     - ``res_tready``
     - ``clk_core``
     - 400 ps input delay
     - 600 ps
   * - North
     - ``rp_req``, ``rp_we``, ``rp_addr[15:0]``, ``rp_wdata[31:0]``
     - ``clk_reg``
     - 4.5 ns input delay
     - 5.5 ns
   * - North
     - ``rp_rdata[31:0]``, ``rp_ack``, ``rp_irq``
     - ``clk_reg``
     - 4.5 ns output delay
     - 5.5 ns
   * - South
     - ``rst_core_n``, ``rst_reg_n``
     - none
     - Asynchronous
     - One ``clk_core`` period to the synchronizer
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - both
     - Timed in ``shift`` at 10 ns, half a period each way
     - Constant in ``func``

The west bus is driven by the capture-memory controller from across the die,
straight from its ECC correction, and its 650 ps must include the top's whole
route to the slice's west edge. ``rp_req`` reaches only a synchronizer, and
``rp_we``, ``rp_addr`` and ``rp_wdata`` are sampled in ``clk_core`` only after
the request has passed it, so the top may treat them as the slice does: one
``clk_core`` period for the request and one ``clk_reg`` period for the held
inputs, without a hold requirement into ``clk_core``.

The SRAM macros have a typical view only, derated by 10% at every corner
(:doc:`plan`, section Memories), so every slack, arrival and skew figure in
this document is an estimate. Run r23 meets the slice's share at every port
and corner. The two ports that
r19 missed at SS now pass there. ``cap_tready`` has 89.3 ps of setup slack,
launched from the capture port's own flop, and ``cap_tvalid`` 54.8 ps into
``u_cap_if.in_tvalid``. The least port margin is on the capture data at SS
(13.8 ps on ``cap_tdata[127]``).

Slack at the ports
~~~~~~~~~~~~~~~~~~

The figures below are the worst slack of each interface on r23's views in
ps, setup and then hold. The four-slice column times the Liberty views inside
the four-slice top (``make views-check``), and the flat column times the
netlist, SPEF and constraint views of one slice (``make views-flat``, which
runs ``scripts/views_flat.tcl`` in OpenSTA).

=================== ====== ==================== ===================
Interface           Corner Four slices, Liberty Flat, one slice
=================== ====== ==================== ===================
Capture inputs      SS     +71.9 / +131.1       +13.8 / +44.0
Capture inputs      TT     +157.6 / +84.4       +111.3 / +22.0
Capture inputs      FF     +201.9 / +58.3       +163.0 / +8.6
``cap_tready``      SS     +77.5 / +158.0       +89.3 / +190.1
``cap_tready``      TT     +134.5 / +118.5      +146.5 / +141.3
``cap_tready``      FF     +169.5 / +93.1       +181.1 / +112.9
Result outputs      SS     +351.6 / +47.6       +360.7 / +80.8
Result outputs      TT     +406.3 / +32.8       +416.0 / +55.6
Result outputs      FF     +439.4 / +21.6       +448.3 / +40.3
``res_tready``      SS     +149.8 / +185.9      +94.0 / +95.6
``res_tready``      TT     +282.4 / +114.6      +237.6 / +49.5
``res_tready``      FF     +354.4 / +73.5       +316.5 / +21.6
Register inputs     SS     +5291.7 / +87.0      +5183.6 / +63.4
Register inputs     TT     +5345.1 / +60.5      +5262.6 / +43.3
Register inputs     FF     +5374.5 / +42.4      +5304.9 / +28.2
Register outputs    SS     +5314.3 / +58.1      +5330.8 / +63.5
Register outputs    TT     +5360.0 / +37.1      +5374.1 / +40.1
Register outputs    FF     +5386.9 / +24.0      +5399.1 / +26.6
=================== ====== ==================== ===================

The flat figures equal sign-off's r23 reports in 35 of the 36 entries. The
exception is the hold of ``res_tready`` at TT (+49.5 ps flat, +50.5 ps in
sign-off), because the flat path's endpoint ``u_res_if.emis_table_sent`` has
a worse hold path from inside the slice, and sign-off lists each endpoint's
worst path only. The flat block's worst setup (+12.4, +111.3 and +163.0 ps at
SS, TT and FF) and worst hold (+15.7, +11.1 and +8.3 ps) equal sign-off's.
The Liberty views read every input better than flat timing, by up to 108 ps
in setup (register inputs at SS) and 90 ps in hold (``res_tready`` at SS),
because the views' checks carry no on-chip variation inside the slice and
count from the mean arrival rather than from a register's derated clock path.
They read every output worse, by up to 33 ps (result outputs' hold at SS,
+47.6 against +80.8 ps). The top can be planned with the Liberty views, but
it must be timed flat with each slice's netlist, SPEF and constraint views
before sign-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk_core``
     - 1.000 ns
     - 10 ns
     - The top's core clock tree
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - The host's register clock, asynchronous to ``clk_core`` in ``func``

In ``shift`` both clocks come from the tester at 100 MHz and are timed
together. The top balances its own registers that talk to a slice against
the slice's mean clock arrival at its registers, from the clock pin, at each
corner:

======== ====== ================= ============== =============
Clock    Corner Mean arrival (ps) Shortest (ps)  Longest (ps)
======== ====== ================= ============== =============
clk_core SS     549.6             417.7          576.3
clk_core TT     413.7             316.6          439.6
clk_core FF     337.0             257.5          360.3
clk_reg  SS     211.7             163.4          220.1
clk_reg  TT     164.4             129.6          172.7
clk_reg  FF     138.4             110.9          146.2
======== ====== ================= ============== =============

The mean is stated in each constraint view and equals sign-off's figure for
r23. The shortest and longest are the rising edge's clock tree paths of the
Liberty views, which include the SRAMs' clock pins. Their midpoint is not the
mean (378 against 414 ps at TT), so the top must balance to the mean. A view
taken before routing is not used, because its latency differs from the
routed block's.

The project's clock report on r23's routed parasitics finds the slice's SRAM
clock pins at least 40 ps ahead of its mean register arrival at every corner
(the least lead is 74.2, 62.7 and 49.6 ps at SS, TT and FF), where r19 had
only 29.4 ps at FF. The ``clk_core`` registers on port paths lie within
16.4 ps of that mean, and the three ``clk_reg`` port registers 21.5 to
35.6 ps before it. The same report puts the IDFT's 16 SRAM banks 37.9 ps
apart at SS, over its 30 ps limit, so the report misses at SS. The spread
lies inside the slice, and the timing figures above include it.

Resets and test mode
--------------------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous. Each passes
a synchronizer of its own clock inside the slice. The register port reset
takes effect, and ends, two ``clk_reg`` cycles after ``rst_reg_n`` changes.
The core reset passes one more flop, so it takes effect, and ends, three
``clk_core`` cycles after ``rst_core_n`` changes, and the capture port closes
one edge before the logic behind it. The top must keep each clock running
while its reset is asserted and hold each reset low for at least four cycles
of its own clock. What a reset of one domain
alone does is specified in :doc:`interface`, section Resets.

``scan_en`` and ``test_mode`` must be 0 in functional operation. In ``shift`` both are 1, the reset synchronizers are
bypassed so the reset pins act directly, and every clock gate is open. Each
slice has 16 scan chains of 1,027 or 1,028 flops (r23). Chain 15 begins with
the ``clk_reg`` flops, followed by a lockup latch, so ``scan_in[15]`` is
timed from ``clk_reg`` and the other inputs from ``clk_core``. The scan flops
have only an inverting output, so every chain inverts at each stage, and the
patterns must account for it. The top connects each slice's ``scan_in`` and
``scan_out`` to its test controller, with half a 10 ns period on each side of
the pins.

Power
-----

The supply pins are VDD and VSS on M9. The slice is fed only at its bump
sites, on a 50 um lattice under 16 um pads, the two rails offset by 25 um in
both directions. VDD has 35 sites at (25 + 50i, 25 + 50j) um from the die's
origin, for i = 0 to 6 and j = 0 to 4, and VSS 24 sites at
(50 + 50i, 50 + 50j) um, for i = 0 to 5 and j = 0 to 3. The top must place each
slice so that these sites fall on its bump lattice, and sign-off feeds the
slice at points on the M9 straps under each pad.

================================================ ================================
Item                                             Value
================================================ ================================
Slice power at TT, workload (r23)                170.8 mW, of which macros 126.9 mW
Current per rail at 0.70 V                       244 mA, 7.0 mA per VDD bump, 10.2 per VSS
Static drop limit per rail                       3% of 0.70 V, 21 mV
Slice's share                                    2.0%, 14 mV
Slice's drop (r23)                               1.51% on VDD (10.6 mV), 1.63% on VSS (11.4 mV)
Top's share                                      1.0%, 7 mV
================================================ ================================

The drop in the top's grid between a bump and the slice's M9 adds to the
slice's own drop at every cell, so the specification's 3% is shared between
the two levels. The top's check must add the slice's reported drop to its
own. The plan's estimate of 113 mW held the macros at 73 mW, and sign-off's
power from the workload is 170.8 mW, so the current per rail is half as much
again as planned (244 against 161 mA).

Revisions
---------

Revision B belongs to the next stepping, so revisions A and B both ship.
Revision C follows once its test case is approved. B and C are ECOs on the
routed database of the revision before, with the ports, the pin shapes and
their order, the outline and the clock tree kept, so the abstract and the
bump sites are the same in every revision. The timing views, the parasitics
and the clock figures are each revision's own.

======== ================================ ============================================ ==========================
Revision Ports                            Registers                                    Views
======== ================================ ============================================ ==========================
A        As above                         As in :doc:`interface`                       Built from r23
B        No change                        No change. Butterfly outputs round half to   Built by ``make views`` on
                                          even inside the IDFT.                        B's own routed database
C        No change                        ``MODE`` (0x0019) bit 0 is the pi/2-BPSK     Built by ``make views`` on
                                          mode bit, read and written like ``MOD`` and  C's own routed database
                                          0 after a core reset, where A and B read 0.
                                          Bits 31:1 read 0.
======== ================================ ============================================ ==========================

On revisions A and B ``MODE`` is read-only and a write to it is ignored.
Revision C contains B's rounding.
