# rpm_top global placement and electrical repair

source $::env(TOP_FLOW)/settings.tcl
set build $::env(TOP_BUILD)
read_db $build/2_5_scan.odb
source $::env(TOP_FLOW)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place against the fixed pins, so that the engine and switch registers
# follow their ports
global_placement -timing_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Buffer ports and repair slew, capacitance and fanout. Case analysis
# holds the test inputs constant in this mode, and buffer_ports and
# repair_design skip a constant net, so it is lifted for the repair. Both
# nets switch while shifting, and scan_en reaches every flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at SS before the spares take their room
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization

report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/3_1_gpl.odb
