# Grant loop of a patched top, before routing

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
read_db $::env(B0_LOOP_DB)
suppress_message STA 1212
source $::env(TOP_FLOW)/corners.tcl

# Estimate every net from placement, so that A0 and B0 are judged alike
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_grant_loop $::env(B0_LOOP_LABEL)
