# rpm_top timing repair after the clock trees

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
source [file dirname $::env(TOP_FLOW)]/common/hold_report.tcl
set build $::env(TOP_BUILD)
read_db $build/4_1_cts.odb

# Read the constraints with the trees built, so that every port delay
# counts from its clock's mean arrival at the registers
set ::clock_tree_built 1
# Repair hold at TT as well as FF, since sign-off checks both and the
# skew of a late register grows with the corner's cell delay (run 019's
# input port paths: -24.8 ps at TT, -23.5 ps at FF).
set ::top_corners {SS TT FF}
source $::env(TOP_FLOW)/corners.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners cts
report_checks -path_delay min -scenes FF -digits 1
report_checks -path_delay min -scenes SS -digits 1

# Repair slew and capacitance, then setup at SS and hold at both corners
# Repair skips a constant net, and sign-off checks the slew of the test
# inputs' nets in every mode, so their case analysis is lifted here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -max_utilization $tree_repair_utilization
unset_dont_use $hold_cells

# Delay the staging slots' outputs where they miss hold into the grant
# loop, so that hold repair leaves the loop's own inputs alone
set slot_registers [get_cells $slot_register_patterns]
set slot_endpoints [get_cells $slot_endpoint_patterns]
if {![llength $slot_registers] || ![llength $slot_endpoints]} {
    error "no staging slot register or grant-loop register matched"
}
set slot_delays 0
for {set round 1} {$round <= $slot_delay_rounds} {incr round} {
    set short {}
    foreach register $slot_registers {
        set worst [lindex [find_timing_paths -from $register -to $slot_endpoints -path_delay min -scenes FF] 0]
        if {$worst ne "" && [$worst slack] * 1e12 < $hold_margin} {
            lappend short $register
        }
    }
    puts "slot hold round $round: [llength $short] of [llength $slot_registers] slot registers short of the hold margin"
    if {![llength $short]} {
        break
    }
    foreach register $short {
        set output [get_pins -of_objects $register -filter "direction == output"]
        insert_buffer -net [get_full_name [get_nets -of_objects $output]] -buffer_cell $slot_delay_cell \
            -buffer_name slot_hold_$slot_delays -net_name slot_hold_net_$slot_delays
        incr slot_delays
    }
    estimate_parasitics -placement
}
puts "slot hold: $slot_delays delay cells on slot register outputs"

repair_hold

# Legalize the new cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners repair
report_clock_trees
report_cells repair
report_hold_buffers repair
report_grant_loop repair
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $build/4_2_repair.odb
