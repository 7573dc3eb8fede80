# rpm_top final timing at both corners

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
set build $::env(TOP_BUILD)
read_db $build/6_final.odb
set ::clock_tree_built 1
set spef_file $build/6_final.spef
source $::env(TOP_FLOW)/corners.tcl

report_corners final
report_clock_trees
report_cells final
report_grant_loop final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
