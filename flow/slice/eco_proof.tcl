# ECO round on a copy of the routed slice

source $::env(SLICE_FLOW)/settings.tcl
source $::env(SLICE_FLOW)/reports.tcl
source [file dirname $::env(SLICE_FLOW)]/common/hold_report.tcl
source [file dirname $::env(SLICE_FLOW)]/common/eco_route.tcl
set proof $::env(ECO_PROOF_DIR)
read_db $proof/5_3_eco.odb

# Time with the parasitics that 5_3_eco extracted
set ::clock_tree_built 1
set spef_file $proof/5_3_eco.spef
source $::env(SLICE_FLOW)/corners.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Report slack, slew and hold, the slew with scan_en and test_mode free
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

# Repair slew with scan_en and test_mode free, as the top's round does
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_ports

# Put a named hold buffer before each of the worst hold endpoints at FF
unset_dont_use $hold_cells
set proof_endpoints 12
set proof_buffer HB2xp67_ASAP7_75t_R
set index 0
foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack] {
  set pin [$path_end pin]
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    continue
  }
  puts [format "eco proof: hold_eco_%d before %s, hold slack %.1f ps" $index [get_full_name $pin] \
    [expr {[$path_end slack] * 1e12}]]
  insert_buffer -buffer_cell $proof_buffer -load_pins [list $pin] -buffer_name hold_eco_$index \
    -net_name hold_eco_net_$index
  if {[incr index] == $proof_endpoints} {
    break
  }
}

# Repair hold at both corners to the flow's margin, which the extracted
# parasitics leave some endpoints short of. A higher margin would not
# keep the proof the size of an ECO, because most of the slice's FF hold
# slack lies between 15 and 20 ps.
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization \
  -max_buffer_percent $hold_buffer_percent

# Legalize, reroute and check the route. A bad input may lower the
# router's iterations to reach its result sooner.
set iterations $route_iterations
if {[info exists ::env(ECO_PROOF_ITERATIONS)]} {
  set iterations $::env(ECO_PROOF_ITERATIONS)
}
set round [eco_finish $proof/reports $iterations]
set proof_min_cells 20
if {[dict get $round added] < $proof_min_cells} {
  error "eco proof: only [dict get $round added] cells added, fewer than $proof_min_cells"
}
write_db $proof/5_4_eco.odb

# Extract the new wires and report again. Extraction drops the router's
# patches from the database it runs on, so it comes after write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $proof/5_4_eco.spef
set spef_file $proof/5_4_eco.spef
read_parasitics
report_eco eco
puts "eco proof: PASS, [dict get $round added] cells added, [dict get $round violations] violations\
  after [dict get $round attempts] detailed routes"
