# Wire resistance and capacitance of M8 and M9 for the flow's estimates from the global route. The
# platform's values stop at M7, and the tree's top nets may route on M8 (route_clock_top_layer in
# flow/settings/route.tcl). Resistance is the extraction rules' (8.447e-3 and 8.895e-3 kohm/um, with
# one width each); capacitance is M7's platform value, which stands in for M8 and M9, whose wires
# share M7's width to pitch ratio. Sign-off and the flow's routed timing read the extraction instead.
set_layer_rc -layer M8 -resistance 8.447E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.895E-03 -capacitance 1.47030E-01
