# margins (ps): worst offset to sign-off (1.6) plus worst routing move of unchanged paths (11.1, 6.6), r20
set eco_setup_margin 13
set eco_hold_margin 9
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
# the margin is twice that; capacitance was not measured and takes the same margin
set eco_slew_margin 20
set eco_cap_margin 20

# the repair's nets are routed in a window of their own only while their guides span at most this
# share of the die (percent); beyond it the whole design is routed again
set eco_incremental_span_percent 50
