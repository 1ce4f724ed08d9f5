Slice specification
===================

``evm_slice`` measures the error vector magnitude (EVM) of one uplink
DFT-s-OFDM slot received on one antenna port of an NR handset conformance
tester. The measurement ASIC contains four identical slices. Each slice is
hardened as one flat block in ASAP7, with the core clock at 1.0 GHz at the SS
corner (0.63 V, 100 C) and hold also checked at the FF corner. The block holds
21 SRAM macros and about 57,500 cells (estimate). There is one implementation
level, whose sign-off configuration is ``evm_slice``.

The ports, registers and result records are specified in :doc:`interface`,
the arithmetic of every unit in :doc:`datapath`, and the IDFT's passes, bank
mapping and schedule in :doc:`idft`. The reference model is described in
:doc:`model`. The review of this plan is kept in :doc:`design_review`, and
what the four-slice top must provide is given in :doc:`integration`.

.. toctree::
   :hidden:

   interface
   datapath
   idft
   model
   design_review
   integration

Design and data flow
--------------------

The tester's FFT front end replays each captured slot on the capture stream
as frequency-domain subcarriers, the two DMRS symbols first and then up to
twelve data symbols. Every symbol carries the whole carrier in subcarrier
order, up to 275 resource blocks (3,300 subcarriers), with four 16-bit I/Q
subcarriers in each 128-bit beat. The datapath takes one subcarrier per cycle,
so the stream is accepted at one beat in four cycles at most. Slots may follow
each other without a gap.

During the DMRS symbols each DMRS subcarrier is despread against the locally
generated sequence and stored in the weight memory, and the correlation of the
two DMRS symbols is accumulated. The phase between them gives the frequency
error. At the first data symbol the channel estimate and the zero-forcing
weight of every allocated subcarrier are formed, used for that symbol and
written back for the rest of the slot. Each data subcarrier is rotated by its
symbol's common phase, multiplied by its weight and loaded into an IDFT
buffer.

The IDFT transforms one symbol in one of two buffers while the other buffer
unloads the previous result and loads the next symbol. Every unloaded point is
decided against the slot's constellation, and its error power and reference
power are summed per symbol and per slot. Independently of the measurement,
every subcarrier of every symbol adds its power to its resource block's
in-band emission sum. The result stream returns a record for each data
symbol, a record for the slot, and then the slot's emission table.

The slice keeps two slots in flight. Slot registers are copied into a slot
context at each slot's first beat, and each IDFT buffer carries its own copy
of the size, pass shifts and modulation, so adjacent slots with different
parameters never share a value.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Region
   * - ``cap_if``
     - Input registers at the west edge that the pins drive directly, a
       two-entry skid buffer so that ``cap_tready`` comes from a flop, and a
       4:1 serializer.
     - West strip
   * - ``dmrs_gen``
     - Local DMRS on one comb of two (TS 38.211, 6.4.1.1), a low-PAPR sequence
       of length M/2 (TS 38.211, 5.2.2). Sequences of 36 elements or more are
       computed from the Zadoff-Chu root and cyclic shift, shorter ones are
       read from a phase table that software writes.
     - Front-end channel
   * - ``despread``
     - Multiplies each DMRS subcarrier by the conjugate of the local sequence.
     - Front-end channel
   * - ``chest``
     - Stores both despread DMRS symbols in the weight memory, accumulates
       their correlation, forms the channel estimate on the comb, interpolates
       the empty comb, and computes the weights scaled by the gain register.
     - Front-end channel
   * - ``cfo``
     - Angle of the correlation (CORDIC) and the common phase of each data
       symbol, measured from the first DMRS symbol.
     - Front-end channel
   * - ``eq``
     - Rotates each data subcarrier by its symbol's common phase, multiplies it
       by its weight, and feeds the IDFT buffer that is loading.
     - Front-end channel
   * - ``emis_acc``
     - Sums the power of each resource block's subcarriers and adds the sum
       into the emission memory. The sums are formed in the west and carried
       east through pipeline registers.
     - Front-end channel, east region
   * - ``idft``
     - M-point IDFT in place, M = 12 x 2^a x 3^b x 5^c up to 3,240 (53 sizes),
       ``LANES`` lanes, two ping-pong buffers, pass control, bank interfaces
       and read select.
     - Lanes, buffer channels
   * - ``evm``
     - QPSK to 256QAM decisions, error and reference power sums per symbol and
       per slot, and each symbol's largest error with its output index.
     - East region
   * - ``res_if``
     - Result stream with a skid buffer that registers ``res_tready``.
     - East region
   * - ``rp_if``, ``regs``, ``seq``
     - Register port handshake and clock-domain crossing, register file and
       slot context, and the slot sequencer.
     - North end of the lanes

Memories
--------

Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``). The
macros have no write mask, so every write is of a whole word. They have a
typical view only, so their timing arcs carry a 10% derate in place of the 5%
OCV of the cells. All their signal pins are on the left edge, on M4, and they
are placed in R0 or MY only, so that the pins stay on track and face a
channel.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Memory
     - Macro
     - Count
     - Organization
   * - IDFT buffers
     - ``fakeram_256x64``
     - 16
     - Two buffers of eight banks. A word holds two points (16-bit I and Q
       each), so a buffer holds 4,096 points. The bank of each word is given
       in :doc:`idft`.
   * - Weights
     - ``fakeram_256x128``
     - 4
     - Four 32-bit values per word, word i in macro i mod 4, 4,096
       subcarriers. The despread DMRS values are held here until the weights
       replace them.
   * - Emission
     - ``fakeram_256x128``
     - 1
     - Three 42-bit resource-block accumulators per word, 768 entries, as two
       tables of 384 that alternate by slot.

A slot's emission sum for one resource block is below 14 x 12 x 2^31 < 2^39,
so 42 bits hold it. Three resource blocks share a word and the macro has no
write mask, so each update is a read-modify-write of the whole word.
``emis_acc`` must either finish it within the 12 cycles between resource
blocks or update each word once with all three of its sums, to avoid reading
a word whose write is still pending.

Clocks, resets and modes
------------------------

============ ============ =================================== ==============================
Clock        Port         ``func``                            ``shift``
============ ============ =================================== ==============================
``clk_core`` ``clk_core`` 1.000 ns                            10 ns
``clk_reg``  ``clk_reg``  10 ns, asynchronous to ``clk_core`` 10 ns, timed with ``clk_core``
============ ============ =================================== ==============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5%
OCV on cells and nets. In ``func`` both ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1 and both clocks come from the tester at 100 MHz.

The register file lives in ``clk_core``. ``rp_req`` is registered in
``clk_reg`` and synchronized into ``clk_core`` by two flops, and the
acknowledge returns through a two-flop synchronizer into ``clk_reg``.
Address, write flag and write data are held by the host until ``rp_ack``
rises and sampled in ``clk_core``. ``rp_irq`` is a level from
``clk_core``, synchronized into ``clk_reg``.

Each reset pin (``rst_core_n``, ``rst_reg_n``) passes through a two-flop
synchronizer in its own domain. The register port reset takes effect, and
ends, two cycles after the pin changes. The core reset passes one more flop
and takes effect, and ends, three cycles after the pin. The synchronizer's
output, one cycle ahead of the core reset, clears only the ready flop of
``cap_if``, which drives ``cap_tready`` directly. The port thus closes one
edge before any logic behind it is cleared, without a gate on the reset in
front of the output, which would put the reset's buffer tree into the port's
320 ps. On release the ready flop stays low until ``cap_if`` has left reset.
Each clock must run while its reset is asserted. The scan flops have no
asynchronous reset, so control flops use the synchronized reset synchronously
and datapath flops are not reset. In ``test_mode`` the synchronizers are
bypassed. What a reset of one domain alone does to the other domain and to a
transfer in flight is specified in :doc:`interface`, section Resets.

Ports and budgets
-----------------

The budgets below are the specification's, in ``func``. They count from the
mean clock arrival at the block's registers, so the skew of each port
register against that mean is spent inside the block (at most 30 ps).

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 16 28

   * - Edge
     - Ports
     - Clock
     - Budget outside
     - Left inside the block
   * - West
     - ``cap_tdata[127:0]``, ``cap_tvalid``, ``cap_tlast``, ``cap_tuser`` (in)
     - ``clk_core``
     - 650 ps input delay
     - 350 ps, less 30 ps uncertainty: 320 ps from the pin to the first flop,
       its setup (about 35 ps at SS) included
   * - West
     - ``cap_tready`` (out)
     - ``clk_core``
     - 650 ps output delay
     - 320 ps for the register's clock-to-output (about 90 ps at SS) and the
       wire to the pin
   * - East
     - ``res_tready`` (in)
     - ``clk_core``
     - 400 ps input delay
     - 570 ps
   * - East
     - ``res_tdata[127:0]``, ``res_tvalid``, ``res_tlast``,
       ``res_tuser[1:0]`` (out)
     - ``clk_core``
     - 400 ps output delay
     - 570 ps
   * - North
     - ``rp_req``, ``rp_we``, ``rp_addr[15:0]``, ``rp_wdata[31:0]`` (in)
     - ``clk_reg``
     - 4.5 ns input delay
     - 5.47 ns
   * - North
     - ``rp_rdata[31:0]``, ``rp_ack``, ``rp_irq`` (out)
     - ``clk_reg``
     - 4.5 ns output delay
     - 5.47 ns
   * - South
     - ``rst_core_n``, ``rst_reg_n``
     - none
     - Maximum delay to the synchronizer's first stage
     - Not a clocked budget
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both, in ``shift``
     - Timed in ``shift`` at 10 ns
     - Constant in ``func``

The west bus is driven from across the die by the capture-memory controller's
ECC correction, so its 650 ps leaves only 320 ps inside. ``cap_if`` therefore
sits against the west edge with one register stage for every input, and the
bus fans out to ``despread``, ``emis_acc`` and the weight memory only after
that register.

Floorplan
---------

The outline is sized so that cells and macros fill 46% of the core at the
first placement. The cell area is the estimate given under `Estimated size`_,
the macro area follows from the macros' LEF sizes, and the outline is derived
again from the synthesized area once the first synthesis exists.

========================================= ================================
Item                                      Value
========================================= ================================
Cells (estimate)                          57,500 cells, 7,500 um²
``fakeram_256x64``, 16.72 x 42.0 um       16 x 702.24 = 11,235.84 um²
``fakeram_256x128``, 16.72 x 84.0 um      5 x 1,404.48 = 7,022.40 um²
Macros                                    18,258.24 um²
Core at 46%                               25,758 / 0.46 = 55,996 um²
Core at 1.5:1                             289.8 x 193.2 um
Core on the site and row grid             290.034 x 193.32 um (5,371 sites x 716 rows), 56,069 um²
Utilization at first placement            45.9%
Die                                       303.75 x 202.5 um, 1.5:1, 61,509 um²
Core offset in the die                    6.858 um east-west (127 sites), 4.59 um north-south (17 rows)
========================================= ================================

The regions run from west to east, each across the full core height. The
macro columns are set by the macro width (16.72 um). The widths of the logic
regions follow the estimated area of their units at 0.13 um² per cell, held
below 60% local density after the growth expected from scan insertion,
timing repair and the clock tree (about 40% in all, estimate). The widths add
up to 290 um.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 40 13 13

   * - Region
     - x (um)
     - Width
     - Contents
     - Density
     - After growth
   * - West strip
     - 0
     - 10
     - ``cap_if`` (800 cells), ``cap_*`` pins on the west edge
     - 5%
     - 8%
   * - Weight column A
     - 10
     - 17
     - Weight banks 0 and 1 stacked, MY, pins east
     -
     -
   * - Front-end channel
     - 27
     - 36
     - ``despread``, ``dmrs_gen``, ``emis_acc`` sums, ``chest``, ``cfo``,
       ``eq``, weight control (18,500 cells)
     - 35%
     - 49%
   * - Weight column B
     - 63
     - 17
     - Weight banks 2 and 3 stacked, R0, pins west
     -
     -
   * - Buffer 0
     - 80
     - 62
     - Banks 0 to 3 stacked (MY), a 28.56 um channel with the bank interfaces
       and read select (1,200 cells), banks 4 to 7 stacked (R0)
     - 3%
     - 4%
   * - Lanes
     - 142
     - 57
     - Lanes, pass control, twiddle generators, load and unload pipeline
       registers, ``rp_if``, ``regs`` and ``seq`` at the north end, clock root
       at the south end (32,200 cells)
     - 38%
     - 53%
   * - Buffer 1
     - 199
     - 62
     - As buffer 0
     - 3%
     - 4%
   * - East region
     - 261
     - 29
     - Unload, ``evm``, ``res_if`` and the emission update (3,600 cells in
       all), and the emission memory in the south-east corner (R0, pins west)
     - 11%
     - 16%

The x coordinates are from the core's west edge. The densities are those of
the cell estimate (see `Estimated size`_) over the region's free area. Each
macro is placed with its pin edge on the boundary of the channel it faces.
Banks in a stack stand 0.48 um (ten M4 pitches) apart, so four stacked banks
are 169.44 um tall and two stacked weight banks 168.48 um. Abutted banks put
each upper bank's lowest read-data pin, 0.05 um above its edge on M4, within
the spacing of the obstruction of the bank below, a marker that routing cannot
remove (run r11). The stacks are centred, which leaves a strip of about 12 um
to the north and to the south where horizontal routes and cells can pass
them.

The buffer channel's width is set by routing, not by cells. About 730 nets run
its length: the eight banks' read data (512), the write data (128), and the
addresses and controls (about 90). The vertical layers M3, M5 and M7 give 64
tracks per um, and at half of them usable the 28.56 um channel holds about 900
(estimate). The east region's width is set by the emission macro and a
12.3 um channel on its pin side.

Load data crosses from the front-end channel to either buffer, and unload data
from either buffer to the east region, through pipeline registers in the lanes
region. These buses and the lane-to-bank traffic cross the macros on M5 to M7,
because the macros block M1 to M4 only.

Pins are on M4 on the west and east edges and on M5 on the north and south
edges.

===== ============================================== ==================================================
Edge  Pins                                           Place
===== ============================================== ==================================================
West  ``cap_*`` (132)                                Whole edge
East  ``res_*`` (133)                                North half of the edge
North ``rp_*`` (84)                                  Above the lanes region
South Clocks, resets, ``scan_*``, ``test_mode`` (38) Below the lanes region, ``clk_core`` at its centre
===== ============================================== ==================================================

Cycle budget
------------

A transform of M points in P passes at ``LANES`` lanes takes

   T(M) = P x ceil(M / LANES) + 14 x P

cycles, because every lane handles one point per cycle and each pass waits for
the 14-cycle lane pipeline to drain before the next one starts (see `Lane
pipeline`_). The powers of two are taken as radix-4 digits, with one radix-2
digit when the exponent is odd. The two buffers swap roles every symbol
period, so the period is the larger of T(M) and the time that the idle buffer
needs to unload and load. The load takes one cycle per carrier subcarrier
(3,300 for 275 resource blocks), and each data symbol waits 71 cycles more at
its first allocated subcarrier while ``cfo`` computes its common phase, so a
data symbol never takes less than 3,371 cycles. The unload of M points, at one word in two
cycles, runs ahead of the load in the same storage order and never sets the
period.

The table below is generated from this formula by
``python3 scripts/cycle_budget.py --output doc/generated/cycle_budget.rst``.
The IDFT section gives the pass order and the bank schedule, and where its
cycle counts differ from this table, the IDFT section governs.

.. include:: generated/cycle_budget.rst

At 4 lanes the worst size, M = 3,240 = 4 x 2 x 3^4 x 5, takes 7 passes of 810
cycles and 98 cycles of pipeline drain, 5,768 cycles in all. This is 232
cycles inside the specification's 6,000. Every size with a transform shorter
than 3,371 cycles runs at 3,371 cycles.

The 6,000 and 8,900-cycle targets hold for every symbol of a full-band slot:
both DMRS symbols, the first data symbol, whose weights are formed as it
passes, and every later data symbol. A symbol's time is measured at the
capture port, from the accepted last beat of the symbol before it to its own
accepted last beat, with slots following each other at full rate and
``res_tready`` held at 1. The testbench's workload run reports the largest
such time.

Bank read path
--------------

A lane reads a word in one cycle, selects its bank and its half of the word,
and captures the point in the lane register. The macro's clock pin is tapped
at least 40 ps before the mean register arrival, so the read gains that time.

============================================================= =====
Item                                                          ps
============================================================= =====
Clock period                                                  1,000
SRAM clock pin early                                          +40
SRAM clock to read data, 218 ps from its Liberty, +10%        −240
Setup uncertainty                                             −30
Lane register setup, SDFHx1 at SS                             −35
OCV on the clock branches below their common point (estimate) −13
Left for the select and wires, with their 5% derate           722
Left for the select and wires at SS delay, 722 / 1.05         688
============================================================= =====

The clock OCV term is 5% of about 260 ps of launch and capture branch below
the trunk (estimate, from a tree of about 300 ps insertion at SS). A lane's
point comes from one of 16 half-words, a select of three AND-OR levels at
about 50 ps each at SS, and the farthest bank pin is about 130 um of buffered
wire from the lane register, about 170 ps. The path therefore needs about
320 ps and has about 370 ps of slack at SS (estimate). At SS the SRAM clock is
in fact 91 to 115 ps early (r20, global-route parasitics), which adds another
50 to 75 ps. The same early clock costs the write path from the lane's write
register to the macro, which still has about 700 ps for its wire after the
macro's 50 ps setup with its derate.

Lane pipeline
-------------

=============================================== ======
Lane pipeline stage                             Cycles
=============================================== ======
Bank read, bank and word select, lane register  1
Gather the butterfly's points (radix 5 at most) 5
Butterfly                                       2
Twiddle multiply                                3
Scale and round to 16 bits                      1
Write register and bank write                   2
Bank read to write-back                         14
=============================================== ======

Each pass reads what the previous pass wrote, and the first words that a pass
reads can be among the last that the previous pass writes. A pass therefore
starts only when the previous pass's last write-back is done, 14 cycles after
its last read. The gap between passes is the pipeline depth, with no
forwarding, so no read ever sees a stale word and no bank is used by two
passes in one cycle. A stage added to the lane for timing adds one cycle per
pass, 7 cycles at M = 3,240, and must be entered in this table and in the
IDFT section.

Clock tree
----------

``clk_core`` enters on the south edge below the lanes region. The root buffer
drives a trunk north along the centre of the lanes region, and branches from
the trunk run east and west to each channel: the west strip, the front-end
channel, both buffer channels, the lanes, and the east region. The tree
builder clusters the registers below the branch taps. The global router keeps
the nets between tree buffers on M4 to M7, and leaf nets are routed with the
signals. No wider rule is applied, because the kit's width tables allow no
double width on M4 to M7 (the next legal width is five times the minimum).

A leaf net cannot pass through an SRAM column below M5. Registers that a column
separates from their leaf buffer therefore get a buffer of their own on their
side, placed at their centre. In r19 three leaf buffers sat west of the
``u_idft`` buffer 1 column with ten registers each to the east, and one of
their nets took 105 um of wire, mostly on M5 and M6, for a span of 48 um. This
gave the 30 clock pins over 60 ps at TT.

The 21 macro clock pins are kept off the tree builder's macro tree. Each SRAM
gets a copy of its clock gate (the same clock, enable and test enable) beside
it. The ``chest`` and emission SRAMs each have a tap buffer on the earliest net
of the free tree within 60 um. The 16 IDFT banks share one tap, on the earliest
net within 60 um of the centre of their clock pins, and a tree of buffers that
halves them along the longer side, first by IDFT buffer and then by the north
and south halves of each buffer, down to groups of four gate copies. Every bank
pin is then reached through the same tap, the same balance chain and the same
number of buffers, and the banks differ only in the wires of the last two
levels. Before run r23 each bank had a tap of its own, at tree depths from 68
to 428 ps with chains of 0 to 16 buffers, which were balanced at SS and spread
apart at FF, where buffer delay shrinks and wire delay does not. Every SRAM
clock pin must arrive at least 40 ps before the mean register arrival at every
corner, with at most 30 ps between any two banks. The lead is made of buffer
delay, which at FF is about half of its SS value, while the
SRAM branches carry about 20 ps more wire delay than the registers' at every
corner. The balancing therefore aims at 50 ps at FF on early arrivals (42 ps
where more would deepen the tree), which takes 90 to 115 ps at SS (r20). The
macros' 50 ps input hold then needs little padding, and the bank read path
gains the same time. Registers on port paths must lie within 30 ps of the
mean register arrival at every corner.

One group of registers is clocked late on purpose (useful skew). The IDFT
lanes' operand registers (``operand_re`` and ``operand_im``, 40 a lane)
capture the lanes' longest paths, from the sum select and the butterfly,
about 940 ps of data at SS. Their launch and capture registers hang on
branches that part at the root, where the 5% derates on both sides cost
about 60 ps. Their own outgoing paths have over 200 ps of slack, so the
tree stage puts two balance buffers, about 60 ps at SS, in front of them
on each net that clocks them, after the balancing.

The balancing times the tree on a placement estimate of its wires, which reads
a long branch short. ``u_res_if.slot_empty`` sits at the east edge, about
130 um from its cluster's leaf buffer, behind a balance buffer and two
repeaters: +2.6 ps from the mean on the tree stage's estimate, +36.7 ps at
global route (r31) and 57.3 ps at r29's sign-off, over the sign-off's 50 ps
window for registers on port paths. Each pass of the ECO stage therefore
measures the latency of every register on a port path on the routed
parasitics, midway between early and late as the port budgets count it, and
takes out balance buffers above a register that lies more than 30 ps after
the mean at some corner (``flow/eco_port_clock.tcl``): lowest first, only a
buffer that drives one cell and has at most 16 register pins below it, none
of which may then come more than 30 ps before the mean. The changed clock
nets are routed again with the repair's own.

The tree builder's own latency balancing is not used. Its delay buffers
balanced whole gated sub-trees by an estimate made before legalisation, and in
r08 left the means of the gated branches 180 ps apart on a tree whose mean
arrival was 645 ps, two thirds of it delay buffers. The tree stage takes them
out and balances the built tree by its timed arrivals instead: each branch (a
gate's or a buffer's input, or the registers on one net) gets a chain of
buffers in front of it for its need, counted from a target at least 21 ps
after the latest register arrival of the unpadded tree, highest in the tree
first. The 21 ps keep the target where a late bank tap set it before the banks
shared a tap (run r23). Every SRAM pin
counts as if it arrived one common lead later than it does, the lead that meets
both corners, and a branch that clocks SRAMs alone is set to within about a
third of a step with smaller trim buffers and gets nothing below its top, so
that SRAMs behind one tap keep one chain. Four rounds, each timed again,
take up what the first round's estimate of a chain buffer left. The unpadded
tree's latest arrival is set by registers behind two gates (a unit's gate and
a gate that synthesis added for an enable), so the insertion delay is that of
two gates and three tree levels, not the 300 ps first estimated.

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with
``test_mode`` on the test enable. Each unit has its own gate, closed while the
unit is idle; the finer gates of ``cfo``, ``chest`` and ``eq`` take
``clk_core`` themselves, with the unit's enable ANDed into their own, so that
no gate of the RTL is clocked by another. Before the tree is built, a gate
with more than 400 registers is split into copies by the location of its
registers, and every gate is swapped to ``ICGx4`` (an ``ICGx1`` took 87 ps to
drive a tree's top buffer). The port-facing units (``cap_if``, ``res_if``, ``rp_if``) and
``regs`` and ``seq`` are not gated.

Every gate is also held open while its domain's synchronized reset is
asserted, so every gated unit is clocked during a reset. The wrapper takes the
reset through a flop of its own on the gate's input clock and ORs its copy
into the cell's enable. The reset fans out to every control flop of the core,
and its buffer tree would otherwise lie in the gating check, which starts from
the gate's early clock.

The copy lags the reset by one cycle at both ends. A gate on ``clk_core``
opens from the second cycle of a reset; since no gate of the RTL is clocked by
another, every gate of the RTL opens then. With the reset held for four
cycles, the control flops of each unit see it on three clock edges, and one
edge is enough because each of them takes the reset directly. When the reset ends,
each gate passes one more edge with the reset already released. The registers
that move on that edge are the element index in ``chest``, the slot and lane
phases of the IDFT, its twiddle request, the ready flag of its digit tables and
its write step. Each of them is reloaded before it is next used or takes a
value that it can also hold when the unit is idle. The write step is the
exception. Until the first transform after power-up its latency is unknown, so
it can take an unknown step and write one stray word into a bank at the next
IDFT clock edge. Both buffers are empty after a reset and no symbol reads a
word before writing it, so the stray word is never read.

``clk_reg`` enters on the south edge beside ``clk_core`` and runs north to a
small tree at the north end of the lanes region, which clocks the
``clk_reg`` half of ``rp_if`` and its synchronizers.

Scan
----

Full scan uses 16 chains of ``SDFHx1`` flops. The cell's only output is QN, so
each chain inverts at every stage, and the pattern generator must count the
inversions. Flops are swapped to scan flops after synthesis, and the chains
are stitched after global placement, by clock gate and then by location, and
balanced to within one flop. The ``clk_reg`` flops lead chain 15 and are
followed by a lockup latch (``DLLx1``) before its ``clk_core`` flops. No chain ends on the first stage of
a synchronizer. The chain length follows from the flop count of the first
synthesis.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry only power. Supply enters at bump
sites on M9, where the four-slice top places its bumps over the slice.

======= ========== ====================== ======================== =============================================
Layer   Direction  Width (um)             Pitch per rail (um)      Use
======= ========== ====================== ======================== =============================================
M1, M2  horizontal 0.018                  0.54                     Cell rails
M5      vertical   0.12                   5.4                      Over logic and macros, reaching the macros' M4 pins
M6      horizontal 0.288                  5.4                      Over logic and macros
M7      vertical   0.544                  10.8                     Over logic and macros
M8      horizontal 1.6                    10.8                     Over logic and macros
M9      vertical   1.6                    10.8                     Over logic and macros, under the bumps
======= ========== ====================== ======================== =============================================

VDD and VSS bumps each lie on a 50 um square lattice under 16 um pads, the two
rails offset by 25 um in both directions. In die coordinates VDD sites are at
(14.375 + 50i, 13.75 + 50j) and VSS sites at (39.375 + 50i, 38.75 + 50j), for
i = 0 to 5 and j = 0 to 3, which gives 24 sites per rail. Each site is given
to sign-off as feed points on the M9 straps under its pad, because a single
point per bump overstates the drop on the thin M9.

Sign-off computes the power from the workload at the typical corner and
judges the static drop against that corner's supply, so the specification's
3% per rail applies to 0.70 V and is 21 mV. The switching current scales with
the supply, so about the same share holds at SS (18.9 mV of 0.63 V).

============================================== ==========================
Item                                           Value
============================================== ==========================
Macros, 16 x 3 mW + 5 x 5 mW                    73 mW
Logic and clock tree at TT, 1 GHz (estimate)   40 mW
Total (estimate)                               113 mW, 1.84 W/mm² of die
Current per rail at 0.70 V (estimate)          161 mA, 6.7 mA per bump
Limit per rail, the specification's            3% of 0.70 V, 21 mV
Share of the slice                             2.0%, 14 mV
Share of the top                               1.0%, 7 mV
Expected slice drop (estimate)                 about 1.5%
============================================== ==========================

In the four-slice hierarchy the drop in the top's grid, between a bump and the
slice's M9, adds to the slice's own drop at every cell, so the 3% is shared
between the levels. The slice takes 2.0% and the top 1.0%. The top's share is
small because its bumps land on the slice's own M9 sites. The expected slice
drop is scaled from a mesh of the same layers, widths and bump pitch on this
kit, which dropped 1.3% at 1.6 W/mm². The logic's power is replaced by
sign-off's figure from the workload once the block is routed.

Revisions and ECO readiness
---------------------------

=========== ================================================== ================================================
Revision    Change                                             Configuration
=========== ================================================== ================================================
A           Base                                               ``signoff/evm_slice.toml`` (``evm_slice``)
B           Butterfly outputs round half to even in all lanes  ``signoff/evm_slice_rb.toml`` (``evm_slice-rb``)
C           B, plus the pi/2-BPSK mode bit and a two-point     ``signoff/evm_slice_rc.toml`` (``evm_slice-rc``)
            decision whose reference turns by 90 degrees on
            odd modulation symbols
=========== ================================================== ================================================

Revision B belongs to the next stepping, so revisions A and B both ship.
Revision C waits for the customer's approval of its test case. Each is a
script on the routed database of the revision before, with its RTL change as
a patch in ``eco/``. Macros and the clock tree stay as they are, new flops
join existing clock leaves and scan chains, and each ECO adds or moves at most
400 cells.

The layout is prepared for both from the start:

* each lane rounds its I and Q outputs in one named instance,
* the decision reference is formed in one named instance of ``evm`` that
  already receives the output index,
* the mode bit has a reserved address among the slot registers (``MODE``),
  and the symbol tag that carries ``MOD`` through the IDFT buffers has five
  spare bits,
* synthesis keeps register names, and
* the lanes and the east region stay below 60% local density.

Sources and sign-off of a revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A's sources and scripts are never patched, so ``make`` always
rebuilds its database. A later revision is built from a copy:

=========================== ===========================================================
Target                      Result
=========================== ===========================================================
``make eco-rb-src``         ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json``
                            copied to ``build/evm_slice_rb/src``, with every patch in
                            ``eco/rb`` applied
``make eco-rc-src``         revision B's copy copied to ``build/evm_slice_rc/src``, with
                            every patch in ``eco/rc`` applied
``make eco-rb-synth``       ``build/evm_slice_rb/1_synth.v``, from the flow's own
                            synthesis script
``make eco-rc-synth``       ``build/evm_slice_rc/1_synth.v``, likewise
``make eco-rb-units``       the copy of revision B, then every unit testbench inside it
                            (``scripts/eco_units.sh``), failing if any fails
``make eco-rc-units``       likewise for revision C
=========================== ===========================================================

The patches of a revision are applied with ``patch -p1`` and no fuzz,
``rtl.patch`` first and the others in name order. A copy is replaced only when
its content changes. Each copy also holds ``signoff_design.json``, its own
``design.json`` with every path counted from the repository's root, which is
the design that the revision's sign-off configuration reads. The bench
therefore builds from the copy's RTL and testbench. It runs from the
repository's root, however, and the testbench opens its cases under
``tests/cases`` there. Every case therefore holds, in the repository, the
records of each revision that can run it (``res.hex``, ``res_rb.hex`` and
``res_rc.hex``), and a revision's test patch only chooses the file.

Each configuration includes the specification's limits and the bump file,
as revision A's does, and its other entries are revision A's. Its
``[frozen]`` table starts from the routed database of the revision before
(``build/evm_slice/6_final.odb`` for B, ``build/evm_slice_rb/6_final.odb``
for C) and keeps the ports, the pin shapes and their order, the outline and
the clock tree. Revision C's ten new flops are listed as exceptions to the
clock tree, since each adds a sink to an existing leaf net. The goal
``eco_cells``, ``cells_added + cells_moved``, is at most 400. The ECO stage
writes each revision's ``6_final.odb`` and ``6_final.gds`` in its build
folder, beside the synthesized netlist. Until that stage exists, a sign-off
run of either revision can only judge the sources and the netlist.

Revision B
~~~~~~~~~~

Revision B changes only ``idft_round``, so all four ``u_round`` instances
change alike. A sum whose five fraction bits are all zero was a tie, and the
lowest bit of its result is cleared unless the part saturates. No flop is
added. It was estimated at about 25 cells for each rounding site, I and Q
of each lane, so 200 cells at 4 lanes and 300 at 6.

Revision C
~~~~~~~~~~

In revision C the mode bit is bit 0 of ``MODE``, read and written like
``MOD`` and 0 after a core reset. It is a slot register. It is copied with
``MOD`` into the slot context at the slot start and into the symbol tag that
each IDFT buffer keeps, so every symbol is decided in its own slot's mode.
A single mode flop read by the decision would not do, because software
writes the next slot's set while the symbols of the running slot are still
in the IDFT, for up to about 11,000 cycles. The pi/2-BPSK decision is given
in :doc:`datapath`, section EVM decisions. The records keep their format,
and their modulation field reports ``MOD`` as written.

The patch carries the bit through these registers:

=================================== ======================================================
Register                            Unit and neighbour
=================================== ======================================================
``reg_mode``                        ``regs``, written and read at ``MODE`` like ``reg_mod``
``context_mode``                    ``seq``, slot context, beside ``context_mod``
``ctx_mode``                        ``seq``, context output, beside ``ctx_mod``
``cfg_tag[11]``                     ``eq``, symbol tag, beside ``cfg_tag[10:0]``
``symbol_tag[0..1][11]``            ``idft``, symbol tags of the two buffers
``result_tag[0..1][11]``            ``idft``, result tags of the two buffers
``out_tag[11]``                     ``idft``, unload tag
``s1_pi2_bpsk``                     ``evm``, first stage, beside ``s1_mod``
=================================== ======================================================

Each copy shares the enable, and so the clock gate or the ungated clock, of
the register beside it. The IDFT's tags are 16 bits wide in every revision,
so its RTL is unchanged. While the bit is set, the first stage of ``evm``
takes ``MOD`` as QPSK, so that the decision and the reference power both use
the QPSK step. ``u_decide`` forms i + q at even output indices and q - i at
odd ones in one 17-bit adder, with i inverted and a carry in at odd indices,
beside the level comparisons of 256QAM and ahead of the same reference
register. The result tag's bit 11 reaches no record field, so synthesis
removes the copy of it in ``sr_tag``.

Revision C was estimated at about 120 cells. The first estimate of 60 left
out the two comparisons of the decision rule and the copies of the mode bit.

Size of the changes
~~~~~~~~~~~~~~~~~~~

Each changed module was synthesized alone, mapped as the flow maps its units
(``MODULE=idft_round MODULE_FILES=... MODULE_OUT=... yosys -c
scripts/module_cells.tcl``), on revision A's RTL and on the patched copies:

.. list-table::
   :header-rows: 1
   :widths: 40 20 10 10 10 10

   * - Item
     - Module
     - A
     - Patched
     - Added
     - Estimate
   * - Rounding of one lane, I and Q
     - ``idft_round``
     - 102
     - 106
     - 4
     - 50
   * - Decision instance with the rule
     - ``evm_decide``
     - 598
     - 668
     - 70
     - 87
   * - ``MODE`` bit 0, its write and its read-back
     - ``regs``
     - 7,703
     - 7,707
     - 4
     - 5
   * - Mode-bit copies
     - ``seq``, ``eq``, ``idft``, ``evm``
     - \-
     - \-
     - 9 flops
     - 9

Revision B thus adds 2 cells at each rounding site, 16 at 4 lanes, against
the 200 allowed. Revision C adds 70 cells in the decision instance, 4 in
``regs`` and nine flops, besides the two gates that take ``MOD`` as QPSK
(not measured alone), for about 85 cells against 101 before buffering and
hold repair. The ECOs have not been placed or repaired, so neither figure
includes buffers, and at least 300 of each ECO's 400 cells remain for the
cells that placement moves.

Placed alone in RVT cells and repaired at 1 ns (``tests/back_end/cells.sh
--timing evm`` on each copy), ``evm`` meets its clock in revisions A and C.
Before repair its worst path ended at the decision's reference register in
revision A (-180 ps) and at a stage-4 product in revision C (-232 ps). The
decision path has not been timed in the placed block.

Larger modules do not resolve changes of this size, because the mapper
chooses other structures across the whole module. Alone, ``evm`` went from
5,064 to 5,086 cells, ``seq`` from 2,312 to 2,294 with two more flops, and
``eq`` from 8,611 to 8,736 with one more flop. The whole design has 16,434
flops in revisions A and B and 16,444 in revision C (``make eco-rb-synth``
and ``make eco-rc-synth``), exactly the ten flops above. Its cell count
(110,794 in B, 111,084 in C) moves as much between two syntheses of
revision A's RTL, which gave 110,860 in r19 and 110,927 in a new run of
``make synth``.

Revision B tests
~~~~~~~~~~~~~~~~

Revision B's test patch (``eco/rb/tests.patch``) switches the top-level bench
to the records in ``res_rb.hex`` and the IDFT unit bench to the model's
half-to-even results. The unit bench's noise-free QPSK symbols show the bias
of half-up rounding. At M = 3,240 their EVM is 0.0392% with a mean error of
+0.35 LSB per part on revision A's RTL, and 0.0343% with -0.03 LSB on
revision B's (``tests/idft/run.sh`` on each). ``model/check_idft.py --revision
B`` holds the mean error at every size within 0.1 LSB.

Revision C tests
~~~~~~~~~~~~~~~~

The test case that awaits approval consists of these runs, which come with
revision C's patch:

* The decision instance with the worked points of :doc:`datapath`, (3686,
  -410) at an even output index and (410, 3686) at an odd one. Each must give
  an error power of 11,553,736, where a QPSK decision gives 6,804,296. The
  model check already holds the model's decision to these figures.
* Noisy pi/2-BPSK slots at M = 12, 48 and 3,240, at signal-to-noise ratios
  of 5 to 15 dB, bit-exact against the model's records of revision C. At M = 12 the
  storage parity differs from the output parity. Each slot's EVM must lie
  within 0.1 percentage point of a floating-point receiver that decides
  between the two legal points.
* A mode change between back-to-back slots: a 16QAM slot, a pi/2-BPSK slot
  and a QPSK slot, each set written right after ``SET_TAKEN`` while the slot
  before still has symbols in the IDFT. Every symbol must be decided in its
  own slot's mode.
* ``MODE`` in the register run: bit 0 reads back as written, the other bits
  read 0, and a core reset clears it.
* The sign-off of ``evm_slice-rc``, which counts the added and moved cells
  against 400.

The first is in the ``evm`` unit bench (``tests/back_end``), the next two are
the runs ``+test=case +case=pi2_bpsk`` and ``+test=back_to_back
+case=mode_change`` of the top-level bench, and the fourth is in its
``+test=registers`` and ``+test=core_reset`` runs and in the ``regs`` unit
bench. Revision C's test patch (``eco/rc/tests.patch``) switches the bench to
the records in ``res_rc.hex``, so every case of revision B also runs with the
mode bit clear.

Estimated size
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Unit
     - Cells
     - Region
   * - ``cap_if``, ``res_if``, ``rp_if``, ``regs``, ``seq``, synchronizers
     - 4,000
     - West 800, east 600, lanes 2,600
   * - ``dmrs_gen``, ``despread``, ``emis_acc``
     - 7,000
     - Front end 6,500, east 500
   * - ``chest``, ``cfo``, ``eq``
     - 12,000
     - Front end
   * - IDFT lanes, 4 x 5,000
     - 20,000
     - Lanes
   * - Twiddle generators, 4 x 2,000
     - 8,000
     - Lanes
   * - IDFT pass control, bank interfaces and select
     - 4,000
     - Lanes 1,600, buffer channels 2 x 1,200
   * - ``evm``
     - 2,500
     - East
   * - Total
     - 57,500
     -

These are estimates, and the counts of the first synthesis
(``runs/synth_cells.txt``) replace them. ``LANES`` is then set to the allowed
value (4 or 6) that comes nearest the required 50,000 cells. If the design is
still off that figure, the planned size is corrected rather than the function,
and the outline and region widths above are derived again from the
synthesized area.

Synthesized size
----------------

The first synthesis of the whole RTL gave 241,066 cells, of which the IDFT
held 149,939. The IDFT's lane arithmetic was then narrowed (three guard bits
ahead of the twiddle multiply, three-multiplier products, a small twiddle
generator per lane), front end B shares one iterative CORDIC and made the
first symbol's weights at one every five cycles, and synthesis infers clock
gates for enables of four flops or more. Run r04 then counts 107,364 cells
and 15,472 flops (``runs/synth_cells.txt`` gives each unit):

============================================  ===========  ========
Units                                         Estimate     r04
============================================  ===========  ========
``cap_if``, ``res_if``, ``rp_if``, ``regs``,  4,000        11,451
``seq``, synchronizers
``dmrs_gen``, ``despread``, ``emis_acc``      7,000        16,297
``chest``, ``cfo``, ``eq``                    12,000       20,970
IDFT (lanes, twiddle generators, control)     32,000       53,834
``evm``                                       2,500        4,811
Total                                         57,500       107,364
============================================  ===========  ========

``LANES`` is 4, the smallest value allowed, so the lane count cannot bring
the block nearer 50,000 cells. The function is kept and the planned size is
corrected: the outline at 46% follows from the synthesized area, as the
floorplan stage computes it. The largest remaining items are the IDFT lanes'
butterfly (about 6,000 cells a lane, of which the radix-3 and radix-5
constant products and their operand selects are most) and twiddle multiply
(about 3,300 a lane), the four multipliers of ``eq``, and the two phase
tables in ``regs`` (768 flops).

The planned size is therefore about 111,000 cells at synthesis, with
``LANES`` at 4. Run r19 counts 110,962 cells at synthesis before flattening
(``runs/synth_cells.txt``) and 110,839 standard cells in the flat netlist:

============================================  ===========  ========  ========
Units                                         Estimate     r04       r19
============================================  ===========  ========  ========
``cap_if``, ``res_if``, ``rp_if``, ``regs``,  4,000        11,451    14,065
``seq``, synchronizers
``dmrs_gen``, ``despread``, ``emis_acc``      7,000        16,297    16,983
``chest``, ``cfo``, ``eq``                    12,000       20,970    20,244
IDFT (lanes, twiddle generators, control)     32,000       53,834    54,556
``evm``                                       2,500        4,811     5,113
Total                                         57,500       107,364   110,962
============================================  ===========  ========  ========

The weight engine of ``chest`` was then pipelined to one weight a cycle, so
that the first data symbol is taken at one subcarrier a cycle like the others.
The Z2 rotation and the power each take a multiplier of two products, P * H
takes two multipliers of 33 by 16 bits, which also form the correlation of the
DMRS symbols, GAIN * R takes one of 17 by 16 bits, and the reciprocal takes 15
stages of one quotient bit each. ``chest`` grows from 9,597 to 20,235 cells
(1,591 to 3,723 flops), and the synthesized total from 111,434 to 122,070
cells, 10% above the planned 111,000 (run r26, ``runs/r26_synth_cells.txt``).
The floorplan stage derives the outline again at 46%, 350.622 x 235.170 um in
r26, and the front-end region widens from about 46 to 54 um. The outline is
then 82,455 um2, within the specification's outline limit of 83,000 um2,
which is derived at 46% on this RTL.

The first estimate was low for three reasons. It counted the datapath of
each unit and left out control and storage in flops, such as the two phase
tables and the slot table in ``regs`` and the slot context in ``seq``, which
together hold 2,757 of the 16,568 flops. At 1.0 GHz every multiply and every
wide add is pipelined, so each product carries two or three register stages
that the estimate did not count (the IDFT alone has 6,486 flops). The
radix-3 and radix-5 butterflies need their constant products and operand
selects in every lane, which is about 6,000 cells a lane against 5,000 for
the whole lane in the estimate.

Scan, the clock tree and the repairs of the flow add to this figure, so the
placed and routed counts are larger and are reported against the
synthesized count, not the plan. The layout report of the sign-off flow
(``scripts/layout_report.py``) compares the synthesized count with the
planned 111,000 cells and allows 20%.
