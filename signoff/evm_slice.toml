include = ["signoff/evm_slice.limits.toml", "signoff/evm_slice.bumps.toml"]
design = "design.json"

[files]
synth = "build/evm_slice/1_synth.v"
odb = "build/evm_slice/6_final.odb"
gds = "build/evm_slice/6_final.gds"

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
# tables under a stalled result stream, and phase tables written while a slot reads its own copy
[[extra_bench]]
top = "evm_slice_tb"
files = ["tb/evm_slice_tb.sv"]
plusargs = [
  "+test=arming +case=half_set",
  "+test=table_stall +case=emission_stall",
  "+test=table_swap +case=hopping_short",
]
