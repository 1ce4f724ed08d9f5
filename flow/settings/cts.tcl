# scan chains as the plan gives them, with a lockup latch from clk_reg into clk_core
set scan_chains 16
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set sync_first_stage {*.stage1$*}

# clock tree in LVT, estimated on M5, whose resistance is a third of the platform's default
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5

# clock nets get a repeater for each group of sinks (at most the group span across, um) that lies
# more than the repeat distance from the driver
set clock_repeat_distance 70
set clock_repeat_group 40
set clock_repeater BUFx16f_ASAP7_75t_L

# leaf nets whose driver and sinks span more than this (half perimeter, um) are split into groups
# of at most the group span, each behind a buffer of its own. On r15's tree, 19 leaf nets spanned
# over 50 um with their driver, and the two over 90 um gave every clock pin over 55 ps at TT
set leaf_span_limit 50
set leaf_group_span 40
set leaf_buffer BUFx8_ASAP7_75t_L

# SRAM clock pins join their tree at least this far ahead of the mean register arrival at the slow
# corner, and this far at the fast corner on early arrivals (the plan's 40 ps on late arrivals, with
# 10 ps for the estimate). r19 aimed at 75 ps at SS alone and led by 29.4 ps at FF, since the SRAM
# branches carry about 20 ps more wire than the registers' and wire delay does not shrink there
set sram_clock_lead 75
set sram_clock_lead_fast 50

# the fast corner's lead may come down to this where the full one would make an SRAM pin the
# latest sink of the unpadded tree, and so deepen the whole tree (13 ps at SS in a trial)
set sram_clock_lead_fast_min 42

# the SRAM tap is taken from the free tree's earliest net whose driver lies within this reach (um).
# A trial that reached 150 um, with the tap wire counted at 0.45 ps/um, took taps from higher nets
# over longer wires: 23 more repeaters, and the banks spread over 30.6 ps at SS on global-route
# parasitics against 14.3 ps
set sram_tap_reach 60

# macros whose gaps are at most this wide (um) count as one wall for leaf nets
set wall_gap_limit 2

set sram_root_buffer BUFx12_ASAP7_75t_L

# IDFT banks share one tap and reach their gate copies through a tree of buffers, down to groups
# of at most this many banks
set sram_bank_pattern u_idft.u_buf*_bank*
set sram_bank_group 4
set sram_bank_buffer BUFx16f_ASAP7_75t_L

# repair after the tree
set setup_margin 0
set hold_margin 5

# share of the failing endpoints whose total slack setup repair works on, to bound its run time
set repair_tns_percent 30

# iterations of setup repair after the tree: in r05 it took the worst slack from -364 to -184 ps in
# the first 220 and then gained 20 ps in 1,600 more
set repair_iterations 400

# scan enable stays free in repair so that shift paths get hold repair; test_mode keeps its functional
# value, since free it sends the reset pins past their synchronizers to every register
set repair_free_ports scan_en

# a clock gate with more sinks than this is split by location into copies of at most about this many
set gate_clone_sinks 400
set gate_master ICGx4_ASAP7_75t_L

# the tree builder's own latency balancing: in r08 its delay buffers (281) left the gated branches'
# mean arrivals spread from 546 to 727 ps. A derate of 0 did not turn it off (214 delay buffers), so
# the tree stage takes out the buffers of this name, and flow/balance.tcl balances the tree by its
# timed arrivals
set clock_delay_buffer_derate 0
set balance_strip_pattern delaybuf_*

# delay chains of the tree's own balancing (flow/balance.tcl): the buffer, its delay as counted
# when choosing a chain's length in the first round (r08 measured 31 ps at SS with placement
# parasitics), and the rounds, each timed again
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 31
set balance_rounds 4

# The target lies at least this far after the latest register of the unpadded tree. Until r23 a
# late IDFT bank tap set the target about this far above the registers; with the banks on one tap
# the target fell to the latest register, and setup after the tree's repair lost 20 ps in the IDFT
# lanes, where a capture branch lost a chain buffer that its launch branch kept
set balance_target_margin 21

# trim buffers of SRAM branches, their delay counted in the first round, and a chain buffer's early
# delay at the fast corner against its late delay at the slow one, also for the first round (0.51
# measured on the chains of a trial; with 0.6, the first round padded the SRAM pins for a lead 18 ps
# short of the one that the later rounds counted, and the banks spread over 19.6 ps)
set balance_trim_buffer BUFx6f_ASAP7_75t_L
set balance_trim_step 19
set balance_ratio 0.51
set sram_tap_buffer BUFx16f_ASAP7_75t_L

# useful skew (flow/skew.tcl): the IDFT lanes' operand registers capture the lanes' longest paths
# (sum select and butterfly into operand_re and operand_im, about 940 ps of data at SS), and their
# launch and capture registers hang on clock branches that part at the root, so the 5% derates on
# both sides cost them about 60 ps. They were the worst endpoints of r26, r29 and r30 at global
# route and after routing (-81.2 ps at r30's global route, -40.2 ps at r29's sign-off). Their own
# outgoing paths had 248 to 313 ps of slack on a global-route estimate of r30's database, against
# 10 to 78 ps into them, so they are clocked two balance buffers (about 60 ps at SS) late
set skew_late_registers {{^u_idft\.g_lane\\?\[[0-9]+\\?\]\.u_lane\.operand_(re|im)\\?\[}}
set skew_late_buffers 2
