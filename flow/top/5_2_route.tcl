# rpm_top detailed route

source $::env(TOP_FLOW)/settings.tcl
set build $::env(TOP_BUILD)
read_db $build/5_1_grt.odb
file mkdir $build/reports
if {![grt::have_routes]} {
    error "5_1_grt.odb has no global routes"
}

# Route on the global-route guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/maze.log \
    -droute_end_iter $route_iterations -verbose 1

# Stop on any violation, open net or antenna
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0} {
    write_db $build/5_2_route_failed.odb
    error "detailed route left $violations violations"
}
set antennas [check_antennas -report_file $build/reports/drt_antennas.log]
if {$antennas > 0} {
    error "$antennas nets break antenna rules"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}
report_design_area

write_db $build/5_2_route.odb
