Reference model
===============

The reference model computes the slice's result stream bit for bit from the
register writes and the capture beats of a sequence of slots. It repeats every
operation of :doc:`datapath` on Python integers and NumPy ``int64`` arrays.
These hold every intermediate value exactly, because none is wider than 51
bits (the twiddle product of a radix-5 pass). The model has no notion of
time, and its records are the same whatever gaps the capture stream has and
whatever backpressure the result stream sees.

================================ ==============================================
File                             Contents
================================ ==============================================
``model/evm_slice_model.py``     The slice: registers, capture, datapath, records
``model/stimulus.py``            Signal side and register values of each slot
``model/make_cases.py``          Writes the test cases in ``tests/cases/``
``model/check_model.py``         Model check
``model/numerics.py``            Rounding, sine and cosine, angle
``model/idft.py``                IDFT layout, schedule and register values
================================ ==============================================

Model
-----

``SliceModel.run`` takes the register writes, each tagged with the slot it
belongs to, and the capture beats, and returns the result beats as
``(res_tuser, res_tlast, res_tdata)``. The writes of slot 0 are applied before
the first beat, and those of slot s just after the first beat of slot s - 1.
The slot registers are copied when a slot's first beat arrives, as the
interface gives it.

The capture side counts beats against ``CARRIER_RB`` and ``DATA_POS`` and sets
``FORMAT_ERROR`` for each of the four cases that :doc:`interface` lists,
otherwise ignoring the flags. A completed slot then goes through the
datapath in this order:

#. Emission sums of every carrier subcarrier of every symbol.
#. Local DMRS phases from the table or from ``Q``, ``NZC``, ``RECIP`` and
   ``CS``, with ``t(n)`` formed as the two modulo accumulators form it.
#. Despreading, the correlation and ``phi``.
#. Channel estimate on the comb, the empty comb with the end rule, and the
   weights with ``GAIN``.
#. For each data symbol, its common phase, the equalizer, the IDFT and the
   EVM decisions, sums, peak and peak index.
#. Symbol records, the slot record and the emission table.

The IDFT decodes ``IDFT_RADIX``, ``IDFT_SHIFT`` and ``IDFT_AUX0`` through the
layout of ``model/idft.py`` and computes each pass on whole arrays. The
butterflies, the twiddle phases and the single rounding per output are those
of the IDFT model. The order of the butterflies within a pass changes no
value, so the bank schedule is left to the IDFT model. The model check shows
that both give the same points at all 53 sizes.

Revisions
---------

``SliceModel(revision)`` models revision A, B or C, and A is the default.
Revision B rounds every IDFT output half to even (``round_shift_even``) where
A rounds half up, and changes nothing else. Revision C adds to B the mode bit,
bit 0 of ``MODE``, which reads 0 and ignores writes in A and B. In C it is a
slot register, copied into the slot context with ``MOD``, and a slot whose
copy is set decides every point with ``decide_pi2_bpsk`` at its output index.
Its records report ``MOD`` as written. ``check_idft.py --revision B`` runs the
IDFT model's checks with the half-to-even rounding.

The model refuses a slot offered while ``ENABLE`` is 0. It arms each slot's
set (``ARM``) just before the slot's first beat, and a slot start clears
``ARM`` and sets ``SET_TAKEN``. The phase tables are copied at the slot start
with the other slot registers, so a table written while a slot runs reaches
only the slots after it.

Stimulus
--------

``model/stimulus.py`` builds one slot as a handset would send it and as the
tester's front end would capture it:

* random QPSK to 256QAM points of unit mean power (TS 38.211, clause 5.1),
  transform-precoded by an M-point DFT scaled by ``1/sqrt(M)``,
* the DMRS on comb ``2n + COMB`` of the allocation at amplitude ``beta``
  relative to the data, the other comb empty, with the low-PAPR type 1
  sequence of TS 38.211, clause 5.2.2 (``delta = 1``), from the group and
  sequence number of each DMRS symbol and a cyclic shift,
* a channel of a few taps, each a delay and a complex gain,
* a frequency error as a common phase that grows by ``2 pi f T`` per symbol
  position, with ``T`` the symbol with its normal cyclic prefix,
* white Gaussian noise on every carrier subcarrier of every symbol, at a
  signal-to-noise ratio taken against the mean received power of the data
  subcarriers,
* 16-bit I and Q, scaled so that the largest part of the slot is 2^14, which
  leaves 6 dB of headroom.

The register values of the slot follow from its parameters.

================ ==============================================================
Register         Value
================ ==============================================================
``CARRIER_RB``   Resource blocks of the carrier
``ALLOC``        ``RB_START`` and ``RB_NUM``, with ``M = 12 * RB_NUM``
``SYMBOLS``      ``L1``, ``L2`` and ``COMB``
``DATA_POS``     One bit for each data symbol position
``GAP_RECIP``    ``round(2^16 / (L2 - L1))``
``GAIN``         ``round(2^14 * c)`` with ``c = 2^S * beta / sqrt(M)``
``IDFT_*``       From ``idft.registers(M, S)``, ``S = round(log2(M) / 2)``
``MOD``          0 to 3 for QPSK to 256QAM
``DMRSn_ZC``     ``q`` and ``NZC`` of TS 38.211, clause 5.2.2.1, or ``TABLE``
``DMRSn_RECIP``  ``round(2^27 / NZC)``
``DMRSn_CS``     ``round(2^16 * alpha / 2 pi)``
``DMRSn_TABLE``  ``round(4096 * phase)`` of each element in turns, with the
                 cyclic shift included
================ ==============================================================

Sequences of fewer than 36 elements use the table. Their ``phi(n)`` values
for the groups that the cases use are typed in from TS 38.211, Tables
5.2.2.2-1 to 5.2.2.2-4, and the 30-element sequence is computed from its
formula. Note that ``CS`` is exact only where ``alpha / 2 pi`` is a multiple
of 2^-16 turn, because its error grows with ``n``. Transform-precoded PUSCH
uses ``alpha = 0``, and the (+1, -1) cover of DMRS port 1 is exactly half a
turn, so the cases use only these two.

Test cases
----------

``python3 model/make_cases.py`` writes every case from fixed seeds into
``tests/cases/<case>/``, and ``tests/cases/README.rst`` lists the parameters
of each slot and the number of lines of each file. The testbench chooses a
case with ``+case=<case>``, and reads the records of the revision under test.
A case holds one record file for each revision that can run it, and a case
that writes ``MODE`` runs only in revision C.

=============== ===== =========================================================
Case            Slots Purpose
=============== ===== =========================================================
``workload``    3     Back-to-back full-band slots, M = 3,240, 256QAM, 12, 12
                      and 3 data symbols, three taps, 0.03 ppm, 35 dB
``sizes_mixed`` 4     Adjacent slots of different size, modulation, allocation
                      start and DMRS roots, both table and ZC sequences
``modulations`` 4     One slot each of QPSK, 16QAM, 64QAM and 256QAM
``cfo_r1``      1     Clean 256QAM at 0.1 ppm (28 GHz, 120 kHz), DMRS on 2
                      and 11, ``beta = sqrt(2)``
``gain_r2``     4     Clean 256QAM at M = 12, 1,800, 24 and 3,240, two of them
                      with ``beta = sqrt(2)``
``edges_r3``    4     Clean 256QAM at M = 12 and 24, at RB 0 and at the
                      carrier's last RBs, with comb offsets 0 and 1
``emission_r4`` 4     Back-to-back slots of 106 RBs with one to three data
                      symbols, noise on every resource block
``short``       1     One QPSK slot of a 6-RB carrier
``pi2_bpsk``    6     Revision C: pi/2-BPSK at M = 12, 48 and 3,240 from 5 to
                      15 dB, two slots with ``MOD`` other than QPSK
``mode_change`` 3     Revision C: 16QAM, pi/2-BPSK at 6 dB and QPSK, back to
                      back at M = 1,200
=============== ===== =========================================================

Every file holds one hexadecimal value per line.

============== ===============================================================
File           Line
============== ===============================================================
``count.hex``  Three lines: the line counts of ``regs.hex``, ``cap.hex`` and
               ``res.hex``
``regs.hex``   64 bits: slot index in 63:56, register word address in 47:32,
               data in 31:0
``cap.hex``    130 bits: ``cap_tuser`` in 129, ``cap_tlast`` in 128,
               ``cap_tdata`` in 127:0
``res.hex``    Revision A's records, 131 bits: ``res_tuser`` in 130:129,
               ``res_tlast`` in 128, ``res_tdata`` in 127:0
``res_rb.hex`` Revision B's records, as ``res.hex``
``res_rc.hex`` Revision C's records, as ``res.hex``
============== ===============================================================

The writes of slot s are made after slot s - 1 has started, and ``ARM`` is
written last.
Slot 0 writes every slot register, its phase table entries, ``IRQ_ENABLE``
and then ``CTRL.ENABLE``. Later slots write only the registers and table
entries that change. The writes of slot s can land while slot s - 1 still
reads its DMRS (``hopping_short`` does so on purpose). Table slots and ZC slots alternate where their tables differ, and in
``edges_r3`` the M = 12 slots use group 18 with the port 1 cover, whose six
entries are the first six of group 0 at M = 24.

EVM floor
---------

A clean slot reads the model's EVM floor. For 256QAM the floor is 0.1% at
every size from 12 to 3,240. Of this, 0.049% comes from the decision step 314,
which is ``4096 / sqrt(170) = 314.16`` rounded, and the rest from the 16-bit
capture and the rounding in the despreader, the weights, the equalizer and
the IDFT passes. The cases of the review findings measure as follows.

========================================== ======= ========================
Slot                                       EVM (%) Without the fix (%)
========================================== ======= ========================
``cfo_r1``, M = 720, DMRS on 2 and 11      0.050   29.3 (averaged first)
``gain_r2``, M = 12                        0.057   \-
``gain_r2``, M = 1,800                     0.049   \-
``gain_r2``, M = 24, ``beta = sqrt(2)``    0.057   11.0 (inverted ``beta``)
``gain_r2``, M = 3,240, ``beta = sqrt(2)`` 0.060   10.9 (inverted ``beta``)
``edges_r3``, M = 12, RB 0, comb 1         0.061   15.3 (end read outside)
``edges_r3``, M = 12, last RB, comb 0      0.061   13.1 (end read outside)
``edges_r3``, M = 24, RB 0, comb 0         0.056   8.7 (end read outside)
``edges_r3``, M = 24, last RBs, comb 1     0.043   12.6 (end read outside)
========================================== ======= ========================

The EVM is decision-directed, so a gain error reads lower than the error
itself once points are decided on the wrong level. A 256QAM slot at half
scale reads 10.9%, while a QPSK slot at half scale reads 50%.

Model check
-----------

``python3 model/check_model.py`` runs in about 30 s and exits with a non-zero
status on any failure. It checks that:

* the array sine and cosine equal ``sincos`` at all 65,536 phases, and the
  array weights, DMRS phases and end rule equal their scalar definitions,
* the model's IDFT equals the IDFT model's transform at all 53 sizes,
* every case file equals what the generator writes now,
* the records decode back to the slot numbers, positions, sizes,
  modulations and allocation that made them, ``phi`` lies within 0.002 rad of
  the frequency error of a clean slot (0.05 rad with noise), every emission
  sum equals the capture's power, and the register values reproduce the
  TS 38.211 sequence within 0.002 rad and ``c`` within 2^-15,
* no point saturates in the equalizer or the IDFT,
* the review findings' slots are at the floor of 0.1%,
* every slot's EVM lies within 0.1 percentage point of a floating-point
  receiver's EVM of the same capture, which uses the exact sequences, the
  exact ``c`` and the exact constellation,
* each format error sets ``FORMAT_ERROR`` and leaves the results unchanged,
  and ``ID``, ``STATUS``, ``IRQ_STATUS`` and unmapped addresses behave as
  :doc:`interface` gives,
* revision C's pi/2-BPSK decision gives the worked points of :doc:`datapath`
  an error power of 11,553,736 (0.689 of unit power) at an even and at an odd
  index, and on 4,096 random points picks a legal point of the index's parity,
  the nearer of the two. The floating-point receiver's two-point decision
  gives the same point 0.69, and its QPSK decision 0.41,
* the half-to-even rounding on arrays equals ``round_shift_even``, and the
  model's IDFT equals the IDFT model's in both roundings,
* ``MODE`` keeps bit 0 alone in revision C, clears at a core reset, and reads
  0 in A and B,
* every case's records are checked in each revision that it has, revision
  C's equal revision B's where ``MODE`` is never written, and pi/2-BPSK slots
  are held to a floating-point receiver that decides between the two legal
  points. Below 20 dB, ``phi`` is held within 0.01 rad of that receiver's
  instead of the frequency error.

The options ``--inverted-beta``, ``--open-ends`` and ``--average-first``
build the cases again in memory with the plan's inverted ``beta`` in ``GAIN``, with the end
subcarriers interpolated from outside the allocation, and with the DMRS
symbols averaged before ``phi`` is removed. ``--rotated-qpsk`` replaces the
pi/2-BPSK decision by a QPSK decision turned by 90 degrees on odd indices,
which gives the worked points 0.406. ``--live-mode`` decides each slot in the
mode bit that ``MODE`` holds when the slot ends, as a single mode flop would.
Each makes the check fail.

Not modelled
------------

* Cycle timing: ``cap_tready``, stalls, backpressure, the symbol period and
  the bank schedule, which the IDFT model covers.
* The register port handshake, its clock crossing and read timing, the
  ``rp_irq`` level timing and the busy bits of ``STATUS``.
* Resets in mid-slot, test mode and scan.
* On the signal side, the inter-carrier interference of a frequency error,
  phase noise, IQ imbalance, timing error and the front end's FFT.
