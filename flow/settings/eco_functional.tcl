# detailed routing of a functional ECO stops after this many iterations if markers remain. The
# stubborn-tiles iteration passed 16 GB at four threads on revision B's first window in run r21, when
# it opened the clock nets that the router found too close to the rails. Windows now read those nets
# at the default rule (flow/eco_route_window.tcl), so the later iterations see only the change's own
# markers
set eco_droute_iterations 5

# routing attempts after a stop on a pin without access point, each with that pin's net taken out
set eco_access_retries 3

# routing attempts after markers are left, each with the untouched nets of those markers taken in
set eco_marker_retries 1

# the router works in windows of whole gcells around the changed nets' guides, this much wider, and
# each window at most this large (run r20 has the memory that windows took). Groups are split by the
# centres of their nets, so their windows overlap, and a later group must route around the wires of
# the groups before it. Revision B fits one window on r22's database (clean, 14.4 GB at eight
# threads), but on r23's it was split in three and the middle window kept 104 markers against wires
# that it could not move, so the limit now holds revision B in one window.
set eco_window_margin_um 5
set eco_window_max_um2 16000

# cells that a functional ECO may add or move, as the specification allows
set eco_cell_limit 400

# New cells keep this many free sites from any old cell in their row, and stay this far from the first
# cell of every class of cells. The router takes the access points of a class's pins from its first
# cell and checks their vias only against what lies around that cell, so a new cell placed against an
# old one gets vias that can short the neighbour's own access (4 shorts on M2 in run r21), and a new
# cell beside a class's first cell would move the access points of every cell of that class.
set eco_new_cell_gap_sites 1
set eco_class_keepout_um 0.5
set eco_class_layers {M1 M2}
