# rpm_top slew ECO on the routed database, first part: buffer the loads of
# the nets whose routed slew comes near a limit (slew_eco.tcl), legalize
# the buffers with every other cell locked, and write the database and the
# touched nets for the held route (flow/b0/held_*.tcl), which routes those
# nets alone with every other wire held as it is.

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
source $::env(TOP_FLOW)/slew_eco.tcl
source [file dirname $::env(TOP_FLOW)]/common/eco_route.tcl
set build $::env(TOP_BUILD)
set out_dir $build/5_5_slew
file mkdir $out_dir
read_db $build/5_3_eco.odb

# Time every corner with the parasitics that 5_3_eco extracted; its swaps
# keep every footprint. Run 025's scan-enable pins were over the limit at
# FF (335.4 ps) and under it at SS. The slew is read with scan_en and
# test_mode free, because sign-off checks the slew on their nets.
set ::clock_tree_built 1
set spef_file $build/5_3_eco.spef
set ::top_corners {SS TT FF}
source $::env(TOP_FLOW)/corners.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -violators -digits 1

eco_record
set added [slew_eco_split $slew_eco_limits $slew_eco_cluster $slew_eco_buffer]
if {$added == 0} {
  error "slew ECO: no net comes near its limit; the stage has nothing to do"
}
set counts [eco_place]
set buffers [lmap inst [[ord::get_db_block] getInsts] {
  if {[string match slew_eco_* [$inst getName]]} {set inst} else continue
}]
set blocked [slew_eco_clear_pins $buffers $slew_eco_clear_radius]
check_placement -verbose
if {$blocked > 0} {
  error "slew ECO: $blocked buffers have no place within $slew_eco_clear_radius um with their pins clear"
}
set names {}
foreach name [dict get $counts touched] {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend names $name
  }
}
set channel [open $out_dir/slew.nets w]
puts $channel [join $names "\n"]
close $channel
puts "slew ECO: [llength $names] nets for the held route"
write_db $out_dir/6_1_patch.odb
