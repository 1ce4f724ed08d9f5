Run r05: scan stitching and the first clock tree
================================================

RTL of commit a3e0e95: the slot-set arming (``ARM``, ``SET_TAKEN``), the slot
copy of both DMRS phase tables, and the IDFT words that synthesis had left
behind clock gates with a constant enable. The flow adds scan stitching, the
clock tree and the SRAM clock taps (``flow/scan.tcl``, ``flow/cts.tcl``) and
the repair after the tree (``flow/cts_repair.tcl``). The tree stage ran at
commit 45fd297 to dbe247c, its repair at 83dcb69; routing was not started.

Synthesis and placement
-----------------------

Synthesis gave 108,981 cells and 16,254 flops (``runs/synth_cells.txt``);
``regs`` grew by 3,035 cells with the table copy. Two earlier attempts of this
run stopped in placement on its new check, which found clock gates whose
enable synthesis had tied: ``uweight[0]`` and ``uweight[7]`` of the IDFT
sequencer and ``upper[7]`` of the output-index store were never written, so
their gates were never enabled and their registers never clocked. The RTL now
writes them at each start; one gate whose enable synthesis found always high
is taken out in placement.

=================================  ============  ============
Figure (SS setup, FF hold)         r04           r05
=================================  ============  ============
Setup WNS, ideal clocks            -46.5 ps      -77.6 ps
Setup TNS                          -7.46 ns      -22.4 ns
Failing setup endpoints            389           507
Hold WNS at FF, ideal clocks       -17.9 ps      -17.9 ps
Utilization                        47.7%         47.7%
SLVT share                         2.7%          2.4%
=================================  ============  ============

504 of the failing endpoints are in the IDFT: the lanes' k, p, q and r
registers (216, the constant multiplier behind the operand select and the
Booth recoding of the constant), their operand registers (152), the rounding
register (79), the twiddle generators (41) and the sequencer (15). The other
three are ``cap_tready`` and two registers of ``cap_if``.

Scan chains
-----------

16,120 flops in 16 chains of 1,007 and 1,008, each up its stripe and back down
to the south edge. Chain 15 starts on the 45 ``clk_reg`` flops and passes
``scan_lockup_15`` into ``clk_core``; no chain ends on a synchronizer's first
stage (``reports/scan_chains.txt``). ``scripts/scan_shift.sh`` passed on a
netlist stitched the same way from r04's placement (all 16 chains, 959 and
958 flops) and failed with ``--break`` as it must; it has not run on r05.

Clock tree
----------

The tree builder gave a mean register arrival of 597 ps at SS, with leaf nets
from 522 to 690 ps. Gated branches are balanced by chains of delay buffers on
the shallower branches (23 BUFx16f in series ahead of the ungated registers of
the first trial), so a unit's clock gate is clocked 250 to 470 ps before its
registers.

The SRAM clock pins are taken off the tree before it is built. Each macro
column gets a BUFx12 of its own, tapped in three rounds on the branch net that
brings it nearest 75 ps ahead of the mean register arrival:

==========================  ==============  ==========================
SRAMs                       Lead at SS      Plan
==========================  ==============  ==========================
``u_chest.u_wmem*``         79.7 to 80.5    at least 40 ps
``u_emis_acc.u_emis_mem``   72.6            at least 40 ps
``u_idft.u_buf*_bank*``     54.2 to 109.0   at least 40, 30 ps apart
==========================  ==============  ==========================

The IDFT banks spread over 54.8 ps against the plan's 30: one buffer drives
the four banks of a column, and the banks at the column's ends come 35 ps
after the middle two. Two earlier forms failed: one tree over all sixteen
banks came out about 500 ps deep and 94 ps wide, and a root on the gate's own
output (ICGx1) lost 260 ps in the wire. The clock report at FF and TT has not
been run.

Timing after the tree
---------------------

Before repair, setup missed by 364 ps. The worst paths are the clock-gating
checks of the unit gates::

    u_rst_core.rst_n_synced/CLK     662.9   (register arrival)
    reset buffer tree, 7 levels     +647    (1380.0)
    enable OR at u_evm's gate       +157.9  (1537.9)
    u_evm.u_clock_gate.u_icg/CLK    1260.3  (gate clocked early)
    slack                           -364.1

Every gate's enable was ``!rst_n | condition``, and the synchronized reset
reaches every sync-reset register of the core. The RTL now passes the reset
to each gate's wrapper, which registers it beside the gate (commit 1f39eab).
The lanes' constant multiplier follows at -186 ps; its Booth recoding is now
registered with the plan (commit aac7a5b). Neither change has been placed yet.

With test_mode held at 0 (it was free in the tree stage, which sent the reset
pins past their synchronizers), 400 iterations of setup repair took the worst
slack to -165 ps with 1,078 failing endpoints. Hold then missed at 5,898
endpoints (3,873 scan inputs, 1,874 data inputs, the rest SRAM inputs), worst
-158 ps: the data launched at an early branch (``u_eq`` configuration
registers at 445 ps) and captured at a late one (``u_seq`` context at 653 ps),
with 5% derate on both sides of some 600 ps of tree.

With hold repair run to its end, the repaired tree stage closed at::

    setup_wns_ps -163.0
    setup_tns_ps -52372.1
    setup_violations 854
    hold_wns_ps -38.3
    hold_violations 193
    cells 139114

Hold repair inserted 15,210 buffers, which took the cells from about 121,000
to 139,114 and the cell area from 17,523 to 19,158 um2.

Two experiments on the tree, neither in the flow:

- Moving each clock gate to the net of its parent branch whose estimated
  arrival brings its registers nearest the median (171 gates moved, no cell
  added) spread the register arrivals from 488-695 to 514-893 ps and raised
  the failing hold endpoints to 8,338: the estimate of the wire to a distant
  tap was too poor for a single pass.
- An experiment delayed every leaf net earlier than the 90th percentile of the
leaf arrivals with BUFx2 chains ahead of its driver: 2,363 buffers narrowed
the leaf arrivals from 522-690 to 601-688 ps, and the failing setup endpoints
fell from 1,079 to 967, but the failing hold endpoints rose from 5,898 to
6,624, since the added buffers lengthen the clock paths that the derate acts
on.

What this run decided
---------------------

- The reset leaves the clock gates' enable paths (done in RTL).
- The insertion delay, about 600 ps with two and three levels of gating, sets
  both the skew between branches and the derate on it; the next tree must
  be shallower rather than padded.
- Repair after the tree keeps test_mode at 0 and bounds setup repair.
- Detailed routing waits for a tree whose hold repair is bounded.
