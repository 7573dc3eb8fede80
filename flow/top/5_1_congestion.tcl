# rpm_top congestion map

source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_BUILD)/5_1_grt.odb

# Route again to fill the map. The map is filled only in a GUI session,
# so this script runs under openroad -gui and ends with exit.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route
gui::dump_heatmap Routing $::env(TOP_HEATMAP)
exit
