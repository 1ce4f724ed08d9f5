kind = "block"
kit = "asap7"

# size check: the synthesized netlist may reach 1.5 times this figure
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west capture stream
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# east result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# north register port and interrupt, on clk_reg
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# one full-band symbol within the 8.9 us symbol at 120 kHz spacing
[[goal]]
figure = "bench_symbol_cycles"
max = 8900

# at most 6,000 cycles per full-band symbol at four lanes
[[goal]]
figure = "symbol_cycles_at_4_lanes"
value = "bench_symbol_cycles * bench_lanes / 4"
max = 6000

# outline at the starting utilization of 46%, fixed at RTL freeze and derived again for the weight
# engine at one weight a cycle (350.622 x 235.170 um, 82,455 um2 in run r26)
[[goal]]
figure = "die_area_um2"
max = 83000
