# margins (ps) of the repair on the routed parasitics. The ECO's placement is routed again as a whole,
# which moved near-zero paths by about 10 ps: at margins of 0 and 5, r17's second try read setup
# -10.6 ps on 2 endpoints and hold -3.3 ps on 9 after that routing
set eco_setup_margin 10
set eco_hold_margin 10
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
