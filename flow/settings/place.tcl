# local density of at most 60%, with room for the lanes and the east region to take ECO cells
set place_density 0.60

# loads a net may have after placement's repair. The slew limit alone let one buffer drive 34 loads in
# two groups 46 um apart (net16604 in r19), whose slew the placement estimate read as 128 ps and the
# routed extraction as 318 ps, and 347 ps once the ECO had routed the design again
set place_max_fanout 24

# ties are spread so that each drives few loads near it
set tie_separation 5

# mode whose constraints steer placement and repair
set place_sdc constraints/evm_slice_func.sdc

# layout picture, wide enough to see the channels, small enough to commit
set picture_width 900

# inputs that case analysis holds in each mode
set mode_ports {scan_en test_mode}
