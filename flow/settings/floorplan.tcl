set target_utilization 0.46
set aspect_ratio 1.5

# die edge to core, a whole number of rows and of M4 and M5 tracks
set core_margin 2.16

# logic regions west to east: the planned width in um, which is the least they get, and the units
# whose synthesized area they must hold at the local density below; the lanes region takes the
# units not listed and what is left of the width, and macro columns take the macros' width
set region_density 0.60
set west_strip_width 10
set west_strip_units {u_cap_if}
set front_end_width 35
set front_end_units {u_despread u_dmrs_gen u_emis_acc u_chest u_cfo u_eq}
set buffer_channel_width 28
set east_region_width 28
set east_region_units {u_evm u_res_if}

# keep-out around every macro, so that no row runs against its pins
set macro_halo_x 2.16
set macro_halo_y 1.08

# gap between banks stacked in a column, a whole number of M4 pitches. Abutted banks left each upper
# bank's lowest read-data pin (rd_out[0], on M4 0.05 um above its edge) too close to the obstruction
# of the bank below, a spacing marker that no routing iteration could remove (14 in r11)
set macro_stack_gap 0.48

# macro origins are snapped to whole rows and to this step in x
set macro_step_x 0.432

# pins: layers by edge and the spacing between pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_length 0.24

# tapcell distance, within the 30 um rule with margin for legalization
set tap_distance 25

# first placement must land this close to the target
set utilization_tolerance 0.03
