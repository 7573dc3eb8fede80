# rpm_top global route

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
source [file dirname $::env(TOP_FLOW)]/common/hold_report.tcl
set build $::env(TOP_BUILD)
read_db $build/4_3_clock.odb
set ::clock_tree_built 1
# Repair hold at TT as well as FF, since sign-off checks both and the
# skew of a late register grows with the corner's cell delay (run 019's
# input port paths: -24.8 ps at TT, -23.5 ps at FF).
set ::top_corners {SS TT FF}
source $::env(TOP_FLOW)/corners.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/reports

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
set congested [catch {global_route -congestion_report_file $build/reports/congestion.rpt -verbose} message]

# Stop on overflow, since detailed routing would not converge
if {$congested} {
    write_db $build/5_1_grt_failed.odb
    error "global route left overflow: $message"
}

# Repair with global-route parasitics, rerouting what moved
estimate_parasitics -global_routing
report_corners grt
# Repair skips a constant net, and sign-off checks the slew of the test
# inputs' nets in every mode, so their case analysis is lifted here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -max_utilization $tree_repair_utilization
unset_dont_use $hold_cells
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Repair hold once more, because legalizing the new buffers took 7 ps of
# the margin at FF
estimate_parasitics -global_routing
repair_hold

# Buffer the nets that the hold buffers left over the slew limit, and
# the slice inputs and test-tree loads over their tighter limits.
# Repair skips a constant net, and sign-off checks the slew of the test
# inputs' nets in every mode, so their case analysis is lifted here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -global_routing
buffer_slow_loads $slice_pin_buffer_slew $slice_pin_buffer $scan_enable_buffer_slew $scan_enable_buffer
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement -verbose

# Check antennas. The ASAP7 technology LEF has no antenna rules and the
# kit no diode, so any violation here is an error.
set antennas [check_antennas -report_file $build/reports/grt_antennas.log]
if {$antennas > 0} {
    error "$antennas nets break antenna rules"
}

estimate_parasitics -global_routing
report_corners repair
report_cells grt
report_hold_buffers grt
report_grant_loop grt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $build/5_1_grt.odb
