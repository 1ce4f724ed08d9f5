# detailed routing of a functional ECO stops after this many iterations if markers remain
set eco_droute_iterations 10

# routing attempts after a stop on a pin without access point, each with that pin's net taken out
set eco_access_retries 3

# the router works in windows of whole gcells around the changed nets' guides, this much wider, and
# each window at most this large (run r20 has the memory that windows took)
set eco_window_margin_um 5
set eco_window_max_um2 9000

# cells that a functional ECO may add or move, as the specification allows
set eco_cell_limit 400
