Interface
=========

The slice takes one captured slot at a time on its capture stream, measures
it, and returns its results on the result stream. Software sets each slot's
parameters through the register port before the slot starts.

Ports
-----

========================= ===== ========= =====================================================
Port                      Dir   Clock     Description
========================= ===== ========= =====================================================
``clk_core``              in    \-        Core clock, 1.0 GHz
``clk_reg``               in    \-        Register port clock, 100 MHz, asynchronous to the core
``rst_core_n``            in    async     Core reset, active low
``rst_reg_n``             in    async     Register port reset, active low
``scan_en``               in    \-        Scan shift enable, 0 in functional mode
``test_mode``             in    \-        Test mode, 0 in functional mode
``scan_in[15:0]``         in    \-        Scan chain inputs
``scan_out[15:0]``        out   \-        Scan chain outputs
``cap_tdata[127:0]``      in    clk_core  Capture data, four subcarriers a beat
``cap_tvalid``            in    clk_core  Capture beat valid
``cap_tlast``             in    clk_core  Last beat of a symbol
``cap_tuser``             in    clk_core  First beat of a slot
``cap_tready``            out   clk_core  Capture beat accepted
``res_tdata[127:0]``      out   clk_core  Result data
``res_tvalid``            out   clk_core  Result beat valid
``res_tlast``             out   clk_core  Last beat of a record
``res_tuser[1:0]``        out   clk_core  Record type
``res_tready``            in    clk_core  Result beat accepted
``rp_req``                in    clk_reg   Register request
``rp_we``                 in    clk_reg   Write when 1, read when 0
``rp_addr[15:0]``         in    clk_reg   Register word address
``rp_wdata[31:0]``        in    clk_reg   Write data
``rp_rdata[31:0]``        out   clk_reg   Read data, valid while ``rp_ack`` is 1
``rp_ack``                out   clk_reg   Register acknowledge
``rp_irq``                out   clk_reg   Interrupt, active high level
========================= ===== ========= =====================================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of
``clk_core`` where valid and ready are both 1, and a source holds its beat
until it transfers.

Capture stream
--------------

A slot is replayed as the two DMRS symbols followed by its data symbols, in
the order of their positions in the slot. Each symbol carries every carrier
subcarrier ``k = 0 .. 12 * CARRIER_RB - 1`` in order, four to a beat, with
subcarrier ``4b + i`` of beat ``b`` in bits ``32i + 31 : 32i``. The first
beat of a slot has ``cap_tuser`` set and the last beat of each symbol has
``cap_tlast`` set. Slots may follow each other without a gap, and beats may
come with any gaps.

The slice counts beats itself: a symbol is ``3 * CARRIER_RB`` beats and a
slot is ``2 + popcount(DATA_POS)`` symbols. A ``cap_tlast`` on any other beat,
a missing ``cap_tlast``, a ``cap_tuser`` inside a slot, and a beat with
``cap_tuser`` clear outside a slot each set ``FORMAT_ERROR``. Such flags are
otherwise ignored, and a beat outside a slot is accepted, when a slot may
start, and dropped.

``cap_tready`` is low:

* while the serializer and its two-entry buffer are full, since the
  datapath takes one subcarrier a cycle and so one beat in four cycles at
  most,
* while the core is in reset and for two cycles after,
* outside a slot while ``ENABLE`` or ``ARM`` is 0, or while the emission
  table of the slot two before has not yet been sent on the result stream,
  since ``cap_tready`` comes from a flop and cannot see ``cap_tuser`` in advance
  (a stray beat then waits with the next slot's first beat),
* at the first beat of a slot until the equalizer has taken the last data
  subcarrier of the slot before, for 2 cycles when that subcarrier ends the
  slot and the equalizer is not held for a reason below,
* at the first data symbol of a slot until the phase between the DMRS
  symbols has been measured, at most 150 cycles after the last beat of the
  second DMRS symbol is accepted, and for at most 47 cycles after it while
  the first weights are formed,
* at the first allocated subcarrier of every data symbol, for up to 71
  cycles while its common phase is computed, and
* while the IDFT has no free buffer for the data symbol being loaded.

Every ``cap_*`` input goes straight into a flop, so ``cap_tready`` is decided
without the current ``cap_tvalid``. While ``cap_tready`` is high the slice
reserves room as if a beat were taken. A cycle in which none is offered can
therefore lower ``cap_tready`` in the next cycle, when the buffer had room for
that beat only, or when that beat would have ended the slot and a new slot may
not start yet.

Result stream
-------------

Each slot gives one symbol record for each data symbol, in the order they
were captured, then one slot record, then the slot's emission table. Slots
follow in the order they were captured. ``res_tuser`` gives the record
type, and ``res_tlast`` marks each record's last beat.

========== ================= =====================================
res_tuser  Record            Beats
========== ================= =====================================
0          Symbol record     2
1          Slot record       2
2          Emission table    ceil(CARRIER_RB / 3)
========== ================= =====================================

Symbol record:

===== ========= ============================================================
Beat  Bits      Field
===== ========= ============================================================
0     47:0      Error sum of the symbol
0     95:48     Reference sum of the symbol
0     99:96     Data symbol number in the slot, from 0
0     103:100   Symbol position ``l`` in the slot
0     119:104   Slot number
1     31:0      Peak error power of the symbol
1     43:32     Output index of the peak
1     55:44     IDFT size ``M``
1     57:56     Modulation
===== ========= ============================================================

Slot record:

===== ========= ============================================================
Beat  Bits      Field
===== ========= ============================================================
0     47:0      Error sum of the slot
0     95:48     Reference sum of the slot
0     111:96    Slot number
0     115:112   Number of data symbols
1     15:0      Phase ``phi`` between the DMRS symbols, signed turns
1     24:16     ``CARRIER_RB``
1     40:32     ``RB_START``
1     56:48     ``RB_NUM``
===== ========= ============================================================

Emission table: beat ``w`` holds the slot's sums of resource blocks ``3w``,
``3w + 1`` and ``3w + 2`` in bits 41:0, 83:42 and 125:84. Fields past the
last resource block of the carrier are zero.

All other bits are zero. The slot number counts slots from 0 after a core
reset and wraps at 2^16. EVM in percent is
``100 * sqrt(error sum / reference sum)``, by symbol or by slot.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The host sets
``rp_we``, ``rp_addr`` and ``rp_wdata`` and raises ``rp_req``, and holds all
four until ``rp_ack`` rises. For a read, ``rp_rdata`` is valid from the
rise of ``rp_ack`` until ``rp_ack`` falls. The host then lowers ``rp_req``
and the slice lowers ``rp_ack``. A new transfer starts only after
``rp_ack`` has fallen. ``rp_ack`` rises four ``clk_reg`` cycles after the
edge that samples ``rp_req`` high, and falls three cycles after the edge that
samples it low, when the core's part of each crossing, five and three
``clk_core`` cycles, fits within one ``clk_reg`` cycle.

Addresses are of 32-bit words. A read of an unmapped address returns zero
and a write to one is ignored. A write to a read-only register is ignored.

======== ============= ===== ========================================================
Address  Name          Type  Fields
======== ============= ===== ========================================================
0x0000   ID            RO    0x4C455631
0x0001   CTRL          RW    0: ``ENABLE``
0x0002   STATUS        RO    0: set while a slot is being captured or is still in
                             the front end, 1: set while an IDFT buffer is
                             loading, transforming or unloading, 2: set while a
                             record waits for or is on the result stream,
                             31:16: emission tables sent since the core reset,
                             wrapping at 2^16
0x0003   IRQ_STATUS    W1C   0: ``SLOT_DONE``, 1: ``FORMAT_ERROR``, 2: ``SET_TAKEN``
0x0004   IRQ_ENABLE    RW    0: ``SLOT_DONE``, 1: ``FORMAT_ERROR``, 2: ``SET_TAKEN``
0x0005   ARM           W1S   0: 1 while the slot set is armed
0x0010   CARRIER_RB    RW    8:0: resource blocks in the carrier, 1 to 275
0x0011   ALLOC         RW    8:0: ``RB_START``, 24:16: ``RB_NUM``
0x0012   SYMBOLS       RW    3:0: ``L1``, 7:4: ``L2``, 8: ``COMB``
0x0013   DATA_POS      RW    13:0: one bit for each data symbol position
0x0014   GAP_RECIP     RW    16:0: ``round(2^16 / (L2 - L1))``
0x0015   GAIN          RW    15:0: ``c * 2^14``
0x0016   IDFT_RADIX    RW    15:0: radix code of each pass, 19:16: number of passes
0x0017   IDFT_SHIFT    RW    15:0: right shift of each pass
0x0018   MOD           RW    1:0: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
0x0019   MODE          RO    Reserved for the pi/2-BPSK mode bit of revision C, a
                             slot register copied with ``MOD``, reads 0
0x001E   IDFT_AUX0     RW    As the IDFT section gives
0x001F   IDFT_AUX1     RW    As the IDFT section gives
0x0020   DMRS0_ZC      RW    10:0: ``Q``, 26:16: ``NZC``, 31: ``TABLE``
0x0021   DMRS0_RECIP   RW    22:0: ``round(2^27 / NZC)``
0x0022   DMRS0_CS      RW    15:0: cyclic shift in turns per element
0x0024   DMRS1_ZC      RW    As DMRS0_ZC, for the second DMRS symbol
0x0025   DMRS1_RECIP   RW    As DMRS0_RECIP
0x0026   DMRS1_CS      RW    As DMRS0_CS
0x0040   DMRS0_TABLE   RW    11:0: phase of element n at 0x0040 + n, n = 0 to 31
0x0060   DMRS1_TABLE   RW    11:0: phase of element n at 0x0060 + n, n = 0 to 31
======== ============= ===== ========================================================

Unused bits read as zero. After a core reset every register is zero except
``ID``.

The slot registers, from ``CARRIER_RB`` to ``DMRS1_CS``, and the two phase
tables form the slot set. The set is copied into the slot context at the
slot start, two core cycles after the slot's first beat is accepted, and the
slot then uses only its copy. A write takes effect at the next slot start,
and a read returns the value last written.

Software writes the next slot's set while a slot runs and then writes 1 to
``ARM``. A slot's first beat is accepted only while ``ARM`` is 1. The slot
start clears ``ARM`` and sets ``SET_TAKEN``, and software may write the
following set once ``SET_TAKEN`` is set or ``ARM`` reads 0. Software must
not write the set while ``ARM`` is 1, because a slot start between two
writes would copy a mix of old and new values. Writing 0 to ``ARM`` has no
effect, so only a core reset withdraws an armed set.

``rp_irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. ``SLOT_DONE`` is set when a slot's emission table has been
sent, and ``SET_TAKEN`` at every slot start. Writing 1 to a bit of
``IRQ_STATUS`` clears it. Where a write clears a bit in the same cycle as an
event sets it, the bit stays set.

Where requests meet
-------------------

* A register or table write changes only the register, never the context
  of a slot that has started. A write that reaches the core in the cycle of
  a slot start is not taken into that slot's context and waits for the next
  slot start. A write of 1 to ``ARM`` in that cycle is lost and ``ARM``
  reads 0 after it, because the write belongs to the set being taken.
* Each IDFT buffer keeps its own size, shifts, modulation and symbol tag, so
  adjacent slots with different parameters each use their own.
* A load into the idle IDFT buffer stays behind its unload, in the same
  storage order, so no point is overwritten before it is read. The two
  buffers change roles only when the transform and the unload are both
  complete.
* A slot's emission table is read for the result stream only once the last
  sum of its last symbol has been written. A small allocation can finish its
  symbol records and its slot record while the capture is still adding the
  carrier's last resource blocks, and the table then waits.
* The emission memory holds two tables that alternate by slot. The capture
  of a slot waits at its first beat until the table of the slot two before
  has been sent, so the result stream's backpressure can stall the capture
  but never loses a sum.
* The result stream sends records strictly in the order above. A stall of
  ``res_tready`` holds the record, and in time the IDFT unload and the
  capture.

Resets
------

Each reset pin passes through a two-flop synchronizer in its own domain. The
register port reset takes effect, and ends, two ``clk_reg`` cycles after
``rst_reg_n`` changes. The core reset passes one more flop, so it takes
effect, and ends, three ``clk_core`` cycles after ``rst_core_n`` changes. The
synchronizer's output leads it by one cycle and clears only the flop that
drives ``cap_tready``. Counting the first rising edge after a pin changes as
edge 1, ``cap_tready`` is low after edge 3 of ``clk_core`` and the other core
flops are cleared, or leave reset, at edge 4, while ``rp_ack`` and ``rp_irq``
are low after edge 3 of ``clk_reg``. The capture port therefore closes one edge before the
logic behind it is cleared, and ``cap_tready`` comes straight from a flop with
no reset logic in front of the pin. Each reset must be held low for at least
four cycles of its own clock, and each clock must run while its reset is
asserted.

A core reset returns every core unit to idle. It drops the slot in progress,
empties both IDFT buffers, marks both emission tables as sent, clears every
register to its reset value and restarts the slot number at 0.
``cap_tready`` and ``res_tvalid`` are low while the core is in reset, so a
transfer that has not completed is lost. A register transfer in flight is
completed after the core reset ends: a write made just before the reset may
be applied again after it, and the value written then stands. A request that
arrives during the core reset waits and is served after it.

A register port reset lowers ``rp_ack`` and ``rp_irq`` and ignores
``rp_req`` while it lasts. A transfer in flight is either completed in the
core or not at all, and its acknowledge is lost, so the host must repeat it
after the reset ends. A repeated write of 1 to ``ARM`` or to ``IRQ_STATUS``
is not harmless when the first one was completed, because it can arm a set
again after a slot start has taken it, or clear a later event. Software
therefore reads ``ARM`` and ``IRQ_STATUS`` back first, and repeats a write
of 1 to ``ARM`` only if ``ARM`` reads 0 and no slot start has set
``SET_TAKEN`` since the write was made. The core, its slot and both streams run on unaffected.

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends, on either port, is served normally.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed, every clock
gate is open, and both clocks come from the tester. With ``scan_en`` at 1
every flop shifts along its scan chain. Both inputs must be 0 in functional
mode.
