# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# capture stream, west
set cap_inputs [get_ports {cap_tdata[*] cap_tvalid cap_tlast cap_tuser}]
set_input_delay {*}$core_edge -max 650 $cap_inputs
set_input_delay {*}$core_edge -min 0 $cap_inputs
set_output_delay {*}$core_edge -max 650 [get_ports cap_tready]
set_output_delay {*}$core_edge -min 0 [get_ports cap_tready]

# result stream, east
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser[*]}]
set_output_delay {*}$core_edge -max 400 $res_outputs
set_output_delay {*}$core_edge -min 0 $res_outputs
set_input_delay {*}$core_edge -max 400 [get_ports res_tready]
set_input_delay {*}$core_edge -min 0 [get_ports res_tready]

# register port and interrupt, north
set rp_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set rp_outputs [get_ports {rp_rdata[*] rp_ack rp_irq}]
set_input_delay {*}$reg_edge -max 4500 $rp_inputs
set_input_delay {*}$reg_edge -min 0 $rp_inputs
set_output_delay {*}$reg_edge -max 4500 $rp_outputs
set_output_delay {*}$reg_edge -min 0 $rp_outputs

# scan chains, south, half a period each way; chain 15 starts on the clk_reg flops, so its input
# counts from clk_reg
set scan_budget [expr {[get_property [get_clocks clk_core] period] / 2}]
set scan_core_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[15\]"]
set_input_delay {*}$core_edge -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set scan_reg_budget [expr {[get_property [get_clocks clk_reg] period] / 2}]
set_input_delay {*}$reg_edge -max $scan_reg_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
