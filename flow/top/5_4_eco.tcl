# rpm_top slew and hold ECO with rerouting

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
source [file dirname $::env(TOP_FLOW)]/common/hold_report.tcl
source [file dirname $::env(TOP_FLOW)]/common/eco_route.tcl
set build $::env(TOP_BUILD)
read_db $build/5_3_eco.odb

# Time with the parasitics that 5_3_eco extracted. Its swaps keep every
# footprint, so they fit the routed database as read.
set ::clock_tree_built 1
set spef_file $build/5_3_eco.spef
# Repair hold at TT as well as FF, since sign-off checks both and the
# skew of a late register grows with the corner's cell delay (run 019's
# input port paths: -24.8 ps at TT, -23.5 ps at FF).
set ::top_corners {SS TT FF}
source $::env(TOP_FLOW)/corners.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Report slack, slew and hold. The slew is read with scan_en and test_mode
# free, because sign-off checks the slew on their nets.
set test_ports [get_ports {scan_en test_mode}]
proc report_eco {stage} {
    report_corners $stage
    unset_case_analysis $::test_ports
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    set_case_analysis 0 $::test_ports
    report_checks -path_delay min -scenes FF -group_path_count 10 -format end -digits 1
    report_cells $stage
    report_hold_buffers $stage
}
report_eco routed

# Start the round on the routed layout
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
eco_start

# Repair slew and capacitance with scan_en and test_mode free. Repair
# skips a net held constant, which left the scan_en tree over the slew
# limit at sign-off.
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_ports

# Repair hold at both corners
unset_dont_use $hold_cells
repair_hold

# Legalize, reroute and check the route
eco_unroute_blocked $build/reports
eco_finish $build/reports $route_iterations
write_db $build/5_4_eco.odb

# Extract the new wires and report again. Extraction drops the router's
# patches from the database it runs on, so it comes after write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/5_4_eco.spef
set spef_file $build/5_4_eco.spef
read_parasitics
report_eco eco
report_grant_loop eco
