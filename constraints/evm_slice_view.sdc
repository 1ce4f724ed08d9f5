create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# the timing view is of functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# write_timing_model sets port delays, loads and derates aside, so the port budgets are left out
set constraints [file dirname [info script]]
source $constraints/clock_margins.sdc
source $constraints/crossings.sdc
