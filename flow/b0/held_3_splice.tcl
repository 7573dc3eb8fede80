# B0 held route, step 3: the patched database with the patch's nets routed
# as step 2 routed them, every other wire and cell as A0 had them

source $::env(B0_FLOW)/settings.tcl
source flow/b0/wire_copy.tcl
set out_dir $::env(B0_OUT)
set change $::env(B0_CHANGE)
set names [concat [held_route_names $out_dir $change] [held_given_back $out_dir]]
held_open_patch $names
puts "b0: [wire_load $out_dir/held/wires.txt] wires of the held route copied in"

set antennas [check_antennas -report_file $out_dir/held/antennas.log]
if {$antennas > 0} {
  error "b0: $antennas nets break antenna rules"
}

# Write the routed level before extraction. The database takes its name
# last, so that a stage that stops leaves none.
write_db $out_dir/6_final.new.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out_dir/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $out_dir/6_final.spef
file rename -force $out_dir/6_final.new.odb $out_dir/6_final.odb
