# The ECO stage runs in two passes. Pass 1 repairs the routed database; its changed nets are routed in
# windows (flow/eco_route_group.tcl), and only where they are too many, or a window stops or leaves
# markers, is the whole design routed again. Pass 2 repairs pass 1's result and routes its changes in windows alone, so that
# what a whole-design route of pass 1 moved is repaired with the wiring of every unchanged net kept.
# The database that each pass starts from
array set eco_source {1 5_2_route 2 5_3_eco}
# and the database that it writes
array set eco_result {1 5_3_eco 2 5_4_eco}

# Margins (ps). Pass 1: worst offset to sign-off (1.6) plus worst routing move of unchanged paths
# (11.1, 6.6), r20, which a whole-design route brings. Pass 2 routes its changes in windows, where
# unchanged nets keep their wires, so its margins cover the offset to sign-off and the changed nets'
# own routing against their global-route estimate
array set eco_setup_margin {1 13 2 4}
array set eco_hold_margin {1 9 2 3}
set eco_setup_iterations 100
set eco_repair_tns_percent 10
set eco_hold_passes 400
# hold buffers at most a quarter of a percent of the cells by this bound; it did not hold the repair
# to it at the 5 ps margin, which added 993 buffers on r15's database (r17)
set eco_hold_buffer_percent 0.25

# endpoints still within the hold margin after repair: a buffer in front of each, for at most this
# many rounds and endpoints a round
set eco_endpoint_rounds 3
set eco_endpoint_limit 50
set eco_endpoint_buffer BUFx2_ASAP7_75t_R

# slew and capacitance margins (percent) of the repair ahead of timing repair. The whole-design routing
# raised the slew of r19's pins over 250 ps by 1.7% on average and by at most 9.3% (net16604, r20), so
# pass 1's margin is twice that; capacitance was not measured and takes the same margin. Pass 2 keeps
# the wiring of unchanged nets and takes half
array set eco_slew_margin {1 20 2 10}
array set eco_cap_margin {1 20 2 10}

# Iterations of the whole-design route that stands behind pass 1's windows. r26's whole-design route
# kept 4 markers after seven iterations (droute_iterations), where the routing stage reached none;
# markers left after these fail the stage
set eco_whole_route_iterations 12

# pass 1 routes the whole design at once when it has more nets to route than this (flow/eco.tcl gives
# the runs behind it)
set eco_window_max_nets 2000

# routing windows of the timing ECO passes, each at most this large (um2). Each window's session runs
# pin access over the whole design, so the bound takes the die in one window; r23's window over the
# whole die (1,708 nets) took 55.6 minutes at 46.0 GB alone on the machine
set eco_timing_window_max_um2 100000

# Registers on port paths whose clock latency lies more than this many ps after the clock's mean at
# some corner lose balance buffers above them (flow/eco_port_clock.tcl). Sign-off's window is 50 ps
# (the specification's port skew, 5% of the period); the margin covers the move of the routing that
# follows, which took u_res_if.slot_empty to 57.3 ps at r29's sign-off. A buffer is taken out only
# where at most eco_port_clock_max_sinks register pins hang below it
set eco_port_clock_late 30.0
set eco_port_clock_max_sinks 16
# the ports whose paths the sign-off holds to that window: the streams', the register port's and the
# scan chains' (shift mode)
set eco_port_clock_inputs {cap_tdata[*] cap_tvalid cap_tlast cap_tuser res_tready rp_req rp_we rp_addr[*] rp_wdata[*]
  scan_in[*]}
set eco_port_clock_outputs {cap_tready res_tdata[*] res_tvalid res_tlast res_tuser[*] rp_rdata[*] rp_ack rp_irq
  scan_out[*]}
