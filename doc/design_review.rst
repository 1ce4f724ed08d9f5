Design review
=============

The plan of the slice was first reviewed before design work, by reviewers who
had only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show, each with its failing case.
The plan was then changed as each fix says, and :doc:`plan` contains the
fixes. R10 was found later, when the datapath arithmetic was derived, and is
fixed in :doc:`datapath`.

Bench runs are named by their plusargs, as ``design.json`` lists them
(``+test=case +case=NAME`` for a model case). Every run checks its
results against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - DMRS on symbols 2 and 11 with a frequency error at the 0.1 ppm limit
       (28 GHz, 120 kHz spacing). The phase between the DMRS symbols is about
       1.41 rad, so averaging them before the phase is known scales H by
       cos(φ/2) = 0.76, and a perfect signal reads about 31% EVM (6.6% at
       3.5 GHz and 30 kHz).
     - Serious
     - Both despread DMRS symbols are stored, and H = (Z1 + Z2·e^-jφ) / 2 is
       formed during the first data symbol, once φ is known. The common phase
       is measured from the first DMRS symbol.
     - ``+case=cfo_r1``, a clean 256QAM slot at 0.1 ppm with DMRS on symbols 2
       and 11, at the model's EVM floor. ``model/check_model.py``.
   * - R2
     - The IDFT returns √M·x and the passes scale only by 2^-S, and every M
       has a factor 3, so the gain is never one. At M = 3,240 it is 0.889
       (11.1% EVM on a perfect signal), at M = 1,800 it is 1.326 (32.6%, and
       256QAM level 5 is decided as 7), at M = 12 it is 0.866.
     - Serious
     - A gain register c, written by software with the allocation, is
       multiplied into every weight in ``chest``. Its formula is corrected
       by R10.
     - ``+case=gain_r2``, clean slots at M = 12, 24, 1,800 and 3,240, each at
       the model's EVM floor. ``+test=workload +case=workload`` and ``+case=sizes_mixed`` for
       the other sizes. ``model/check_idft.py``.
   * - R3
     - M = 12 with comb offset 0. Subcarrier 11 is interpolated from 10 and
       12, and 12 lies outside the allocation, so H11 = H/2 and EVM = 1/√M
       (28.9% at M = 12, 1.8% at 3,240). With offset 1, subcarrier -1 is read
       at RB 0, and subcarrier 3,300 at the carrier's last RB.
     - Serious
     - At the first and last allocated subcarrier the single neighbour inside
       the allocation is copied. Nothing outside the allocation is read.
     - ``+case=edges_r3``, M = 12 and 24 at RB 0 and at the carrier's last
       RBs, comb offsets 0 and 1.
   * - R4
     - Back-to-back full-band slots. Slot n+1's first DMRS symbol touches all
       275 entries within 3,300 cycles, while slot n's table can be read only
       about 9,000 cycles later, after its last transform and unload. Two
       tables of 64-bit entries need 550 entries, and the macro has 512.
     - Serious
     - Three 42-bit accumulators per word (768 entries), as two tables of 384
       that alternate by slot. Capture waits at a slot's first beat only while
       the table of two slots back is still unsent.
     - ``+test=workload +case=workload`` and ``+test=stalls +case=emission_r4``, back-to-back full-band
       slots with every emission table checked, with and without backpressure
       on the result stream.
   * - R5
     - At power-up the synchronized reset puts ``seq`` in idle and every
       clock-gate enable falls, so the IDFT, ``eq`` and ``evm`` see no clock
       edge while reset is asserted. Their synchronously reset control flops
       stay unknown, and a core reset in mid-slot leaves their state as it
       was.
     - Serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - The four-state reset simulation (Icarus), in which no control output of
       any gated unit is unknown after reset. A bench case that resets the
       core alone in mid-slot while the IDFT is gated is not yet among the
       cases.
   * - R6
     - Slot n at M = 3,240 with 256QAM followed by slot n+1 at M = 12 with
       QPSK. Slot n+1's DMRS needs the new allocation from its first beat,
       while slot n's last symbol still needs the old pass shifts and
       modulation for about 11,000 cycles. With group hopping the root also
       changes between the two DMRS symbols.
     - Minor
     - Slot registers are copied into a slot context at ``cap_tuser``, each
       IDFT buffer carries its own M, shifts and modulation, and the DMRS root
       is a field per DMRS symbol. Writes take effect at the next slot start.
     - ``+case=sizes_mixed``, adjacent slots of different size, modulation and
       roots. ``+case=modulations``.
   * - R7
     - Revision A's EVM sums do not depend on the order of points, so nothing
       reads the output index and synthesis removes its counter. The
       pi/2-BPSK rule of revision C needs the index parity, which differs from
       the storage parity (M = 12: storage 4 is output 1, storage 5 is output
       4), so the ECO would rebuild about 120 cells.
     - Minor
     - Revision A reports each symbol's largest error with the output index of
       its point, and the index reaches the decision instance. The ECO
       estimates are stated in the plan.
     - Every bench case checks the peak index (``+test=workload +case=workload``,
       ``+case=modulations``). The revision C sign-off (``evm_slice-rc``)
       counts the added and moved cells.
   * - R8
     - The twiddle generators were left out of the cell estimate. A pipelined
       16-stage CORDIC per lane is at least 1,100 cells, and about 2,700 with
       the platform's adder mapping, so the lanes were short by 3,000 to 7,000
       cells and a 46 um lanes region would reach 55 to 63% after growth.
     - Minor
     - The generators have their own line (4 x 2,000), the estimate is
       57,500 cells, and the lanes and east regions were widened (57 and 29 um
       in the floorplan).
     - ``runs/synth_cells.txt``, the count per unit at the first synthesis.
       The placed density per region.
   * - R9
     - An SRAM clock offset of 40 ps at SS is about 22 ps at FF, where buffer
       delays are about half, so direct register-to-SRAM inputs still need
       about 15 ps of hold padding there.
     - Minor
     - The SRAM clock pins are at least 40 ps early at every corner (91 to
       115 ps at SS in r20, so that FF keeps at least 40 ps).
     - The project's clock report, the SRAM pins' arrival against the mean
       register arrival at each corner.
   * - R10
     - The plan's gain c = 2^S / (√M·β) inverts β. The despread DMRS carries
       the DMRS amplitude, so H is β times the data's channel, the equalized
       data is c·X/β, and the IDFT output is c·√M·x / (β·2^S). The plan's c
       gives x/β², correct only at β = 1. With the DMRS 3 dB above the data
       (β = √2), a clean QPSK slot comes out at half scale and reads 50% EVM.
     - Serious
     - c = 2^S·β / √M, as the datapath arithmetic gives. Both formulas agree at
       β = 1.
     - ``+case=gain_r2``, whose slots at M = 24 and 3,240 have β = √2.
       ``model/check_model.py``.

Second review
-------------

The plan with these fixes was reviewed a second time in the same way, with
cases worked by hand. R11 is R10 found again, and R13 is a case that the
plan already handles. R14 and R15 concern revision C, which is not yet
built, so their fixes are specified for it and their tests are among the
revision C tests of :doc:`plan`. The runs ``+test=arming +case=half_set``,
``+test=table_stall +case=emission_stall`` and ``+test=table_swap
+case=hopping_short`` are those of the sign-off configuration's extra bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - The gain c = 2^S / (√M·β) divides by the DMRS amplitude where it must
       multiply. With β = √2 every constellation arrives at half amplitude.
     - Serious
     - As R10.
     - As R10.
   * - R12
     - Software writes slot n+1's set one register at a time while slot n
       runs. If slot n+1's first beat arrives after ``ALLOC`` is written but
       before ``GAIN`` and ``IDFT_SHIFT``, its context mixes old and new
       values and the EVM is plausible but wrong. A set written before slot
       n's first beat replaces slot n's own.
     - Serious
     - ``ARM`` (0x0005) is written last, and a slot's first beat waits until
       it is set. The slot start copies the set, clears ``ARM`` and sets
       ``SET_TAKEN`` (interrupt bit 2), after which the next set may be
       written.
     - ``+test=arming +case=half_set``: adjacent slots that change every slot register,
       every other set written slowly while the next first beat waits.
   * - R13
     - Full-band slots with one data symbol each, and ``res_tready`` low
       from cycle 9,000 to 11,000. Slot n+2 would reuse slot n's emission
       table before it is sent.
     - No fault
     - None needed. The capture of a slot waits at its first beat until the
       table of the slot two before has been sent (R4).
     - ``+test=table_stall +case=emission_stall``: full-band slots of one
       data symbol, the result stream held for 2,000 cycles at or near each
       emission table. The run fails unless a stall holds a first beat. The
       stall reaches the capture inside slot n+1, so slot n+2's first beat
       is never offered during it and the wait for the table of two slots
       before is not exercised by this run; it stays a listed weakness.
   * - R14
     - Revision C as planned turns a QPSK reference by 90 degrees, which
       leaves the QPSK set and its four-point decision. An even point sent
       as (0.707, 0.707) and received as (0.9, -0.1) is decided as (0.707,
       -0.707), with an error power of 0.41 where 0.69 is right, so the EVM
       of a noisy signal reads low.
     - Serious
     - Specified for revision C. The decision picks between the two legal
       points by the sign of I + Q at an even output index and of Q - I at
       an odd one. The ECO estimate rises from 60 to about 120 cells.
     - ``model/check_model.py`` on the worked points and on the noisy
       pi/2-BPSK slots of ``pi2_bpsk`` (it fails with ``--rotated-qpsk``).
       In revision C, ``+test=case +case=pi2_bpsk`` and the test of the
       worked points.
   * - R15
     - A single mode flop decides every symbol in flight, while the
       modulation travels with the slot context and each IDFT buffer.
       Software writes the next set early, so the last symbols of a slot are
       decided in the next slot's mode.
     - Serious
     - Specified for revision C. The mode bit is a slot register field at
       ``MODE`` (0x0019), copied with ``MOD`` into the slot context and into
       each IDFT buffer's tag. Its copies are in the estimate.
     - ``model/check_model.py`` on ``mode_change`` (it fails with
       ``--live-mode``). In revision C, ``+test=back_to_back
       +case=mode_change``, which fails unless each set is written before
       the slot before unloads its first symbol and each slot starts before
       the slot before unloads its last.
   * - R16
     - Group hopping at M = 48, whose 24-element sequences come from a phase
       table, with groups 3 and 17 on the two DMRS symbols. One table cannot
       serve both.
     - Serious
     - Each DMRS symbol already has its own table (``DMRS0_TABLE``,
       ``DMRS1_TABLE``). The tables were not copied at the slot start, so
       the next slot's writes reached a slot still reading them. Both are
       now part of the slot set.
     - ``+test=table_swap +case=hopping_short``: M = 48 slots with their own table per DMRS
       symbol, changing from slot to slot, each set written right after
       ``SET_TAKEN``.
