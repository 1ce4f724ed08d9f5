# Layers of a detailed-routing session. The detailed router reads one layer range for every net, the
# signal range of set_routing_layers, and stops on a guide above it (DRT-0155 on the first trunk net
# with an M8 guide in r27), so its sessions name the clock's top layer as the signal top. It routes
# along the global route's guides, where only the tree's trunk nets reach M8 (route_clock_top_layer
# in flow/settings/route.tcl)
set_routing_layers -signal $route_bottom_layer-$route_clock_top_layer \
  -clock $route_clock_bottom_layer-$route_clock_top_layer
