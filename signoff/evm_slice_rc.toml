# revision C, on revision B: the pi/2-BPSK mode bit (MODE bit 0) and its two-point decision. Its
# sources are the copy that make eco-rc-src patches (eco/rb, then eco/rc), and its netlist that of
# make eco-rc-synth; the routed database and GDS are those that the ECO stage writes from revision B's
include = ["signoff/evm_slice.limits.toml", "signoff/evm_slice.bumps.toml"]
name = "evm_slice-rc"
design = "build/evm_slice_rc/src/signoff_design.json"

[files]
synth = "build/evm_slice_rc/1_synth.v"
odb = "build/evm_slice_rc/6_final.odb"
gds = "build/evm_slice_rc/6_final.gds"

# the ECO is made on revision B's routed database; the ten flops of the mode bit are the only new
# clock sinks, each on the leaf net of the register beside it (MODE beside MOD, the copies beside
# the MOD bits of the slot context, the context output and the tags, the evm stage-1 bit beside s1_mod)
[frozen]
start = "build/evm_slice_rb/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_regs.reg_mode*",
  "u_seq.context_mode*",
  "u_seq.ctx_mode*",
  "u_eq.cfg_tag?11?*",
  "u_idft.symbol_tag?0??11?*",
  "u_idft.symbol_tag?1??11?*",
  "u_idft.result_tag?0??11?*",
  "u_idft.result_tag?1??11?*",
  "u_idft.out_tag?11?*",
  "u_evm.s1_pi2_bpsk*",
]
reason = "the mode bit's register and its nine copies are new flops, which join the clock tree as sinks of existing leaf nets and add no tree cell; macros, ports and the rest of the tree stay as revision B routed them"

# the physical ECO adds or moves at most 400 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/evm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evm_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# supply bumps of the four-slice top over the slice, as the feed points of the drop analysis
# (signoff/evm_slice.bumps.toml, generated from the power grid)

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch of scan chain 15, between its clk_reg flops and its clk_core flops"

[[allow]]
what = "constant_output"
names = ["res_tdata[126]", "res_tdata[127]"]
reason = "bits 127:126 of every result beat are zero in every record"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# every port is driven by a 4x buffer and loads 4 fF outside the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the functional ports keep their budgets during scan shift, when they carry nothing
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports take half a shift period each way from the tester
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# directed runs of the top-level bench: a slot's first beat held on a half-written set, emission
# tables under a stalled result stream, phase tables written while a slot reads its own copy, a write
# against a core reset swept across its handshake, and the capture time of every symbol at full rate
[[extra_bench]]
top = "evm_slice_tb"
files = ["build/evm_slice_rc/src/tb/evm_slice_tb.sv"]
plusargs = [
  "+test=arming +case=half_set",
  "+test=table_stall +case=emission_stall",
  "+test=table_swap +case=hopping_short",
  "+test=case +case=decision_edge",
  "+test=case +case=phi_repeat",
  "+test=case +case=full_carrier",
  "+test=reset_write +case=short",
  "+test=symbol_times +case=emission_stall",
]

# revision C's own runs: pi/2-BPSK slots against the two-point decision, and a 16QAM, a pi/2-BPSK and a
# QPSK slot back to back with each set written as soon as SET_TAKEN is read
[[extra_bench]]
top = "evm_slice_tb"
files = ["build/evm_slice_rc/src/tb/evm_slice_tb.sv"]
plusargs = [
  "+test=case +case=pi2_bpsk",
  "+test=back_to_back +case=mode_change",
]

# crossings between clk_reg and clk_core, all in the register port, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_rp_if.req_cdc*"]
reason = "register port request, clk_reg to clk_core, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_rp_if.ack_cdc*"]
reason = "register port acknowledge, clk_core to clk_reg, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq$*"]
reason = "interrupt level, clk_core to clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_reg.rst_n_synced*"]
reason = "the register port's reset, clk_reg to clk_core, so that the core side of the port waits for it"

[[crossing]]
scheme = "other"
from = ["rp_we", "rp_addr", "rp_wdata"]
reason = "held by the host while rp_req is high, and taken in clk_core only once the request has passed u_rp_if.u_req_sync; the host's hold is a rule of the port, checked by the bench"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata*"]
reason = "held in clk_core until the acknowledge falls, and taken in clk_reg only once the acknowledge has passed u_rp_if.u_ack_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer in its own domain"
