create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# no tree at this top, so every slice's clock pins see the ideal edge and the slice's own
# insertion delay comes from its view
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The top's registers that talk to a slice are balanced to the middle of the slice's insertion
# delay, which the caller reads from the Liberty view (slice_arrival). Each budget counts from there.
set core_arrival $::slice_arrival(clk_core)
set reg_arrival $::slice_arrival(clk_reg)

# capture stream
set cap_inputs [get_ports {cap_tdata[*] cap_tvalid[*] cap_tlast[*] cap_tuser[*]}]
set_input_delay -clock clk_core -max [expr {650 + $core_arrival}] $cap_inputs
set_input_delay -clock clk_core -min [expr {0 + $core_arrival}] $cap_inputs
set_output_delay -clock clk_core -max [expr {650 - $core_arrival}] [get_ports {cap_tready[*]}]
set_output_delay -clock clk_core -min [expr {0 - $core_arrival}] [get_ports {cap_tready[*]}]

# result stream
set res_outputs [get_ports {res_tdata[*] res_tvalid[*] res_tlast[*] res_tuser[*]}]
set_output_delay -clock clk_core -max [expr {400 - $core_arrival}] $res_outputs
set_output_delay -clock clk_core -min [expr {0 - $core_arrival}] $res_outputs
set_input_delay -clock clk_core -max [expr {400 + $core_arrival}] [get_ports {res_tready[*]}]
set_input_delay -clock clk_core -min [expr {0 + $core_arrival}] [get_ports {res_tready[*]}]

# register port and interrupt
set rp_inputs [get_ports {rp_req[*] rp_we[*] rp_addr[*] rp_wdata[*]}]
set rp_outputs [get_ports {rp_rdata[*] rp_ack[*] rp_irq[*]}]
set_input_delay -clock clk_reg -max [expr {4500 + $reg_arrival}] $rp_inputs
set_input_delay -clock clk_reg -min [expr {0 + $reg_arrival}] $rp_inputs
set_output_delay -clock clk_reg -max [expr {4500 - $reg_arrival}] $rp_outputs
set_output_delay -clock clk_reg -min [expr {0 - $reg_arrival}] $rp_outputs

# The reset pins and the register port's request reach only synchronizers, so they are bounded by
# one core period and have no hold requirement, as inside the slice.
set core_period [get_property [get_clocks clk_core] period]
set reg_period [get_property [get_clocks clk_reg] period]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rp_req[*]}] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports {rp_req[*]}] -to [get_clocks clk_core]

# address, write flag and write data are held while the request is high, at least one clk_reg
# period before clk_core samples them
set held_inputs [get_ports {rp_we[*] rp_addr[*] rp_wdata[*]}]
set_max_delay $reg_period -ignore_clock_latency -from $held_inputs -to [get_clocks clk_core]
set_false_path -hold -from $held_inputs -to [get_clocks clk_core]
