# Global placement and electrical repair

source $::env(SLICE_FLOW)/settings.tcl
set build $::env(SLICE_BUILD)
read_db $build/2_5_scan.odb
source $::env(SLICE_FLOW)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place against the fixed pins. The switch-side registers follow their
# north pins only when the ports count in the wirelength, so no -skip_io.
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Give each tied pin a tie cell of its own beside it. Synthesis ties the
# set pins of the flops with an asynchronous clear and the first stages of
# the reset synchronizers to one cell, whose net would span the block.
foreach master [lsort -unique [lmap inst [get_cells -quiet *] {get_property $inst ref_name}]] {
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_\w+$} $master -> level]} {
    set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$master/[string index $level 0]
  }
}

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

report_worst_slack -max
report_tns
write_db $build/3_1_gpl.odb
