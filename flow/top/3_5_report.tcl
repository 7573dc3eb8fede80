# rpm_top placed timing and the grant loop estimate

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
set build $::env(TOP_BUILD)
read_db $build/3_4_stitch.odb
suppress_message STA 1212
source $::env(TOP_FLOW)/corners.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Report slack at both corners with placement parasitics
report_corners placed
report_cells placed
report_checks -path_delay max -scenes SS -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes FF -digits 1
report_grant_loop placement
