# detailed routing of a functional ECO stops after this many iterations if markers remain. The
# router's own check finds markers between clock nets, under their double-spacing rule, and the
# supply rails in untouched routing (17 in a 23 by 26 um window of r20's probe, none on its nets), and
# later iterations would open those clock nets. The stubborn-tiles iteration (the fifth) passed 16 GB
# at four threads on revision B's first window, so routing ends after the fourth
set eco_droute_iterations 3

# routing attempts after a stop on a pin without access point, each with that pin's net taken out
set eco_access_retries 3

# the router works in windows of whole gcells around the changed nets' guides, this much wider, and
# each window at most this large (run r20 has the memory that windows took)
set eco_window_margin_um 5
set eco_window_max_um2 9000

# cells that a functional ECO may add or move, as the specification allows
set eco_cell_limit 400
