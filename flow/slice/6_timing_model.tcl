# Timing model of one corner

set build $::env(SLICE_BUILD)
set corner $::env(SLICE_CORNER)
read_db $build/6_final.odb

# Load this corner alone. With several loaded, every model would get the
# slow corner's clock-to-output.
foreach lib $::env(SLICE_CORNER_LIBS) {
  read_liberty $lib
}

# Read the parasitics on both sides of the constraints, as the slow and
# fast setup does
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEWS_SDC)
read_spef $build/6_final.spef

write_timing_model -library_name rpm_slice_$corner -cell_name rpm_slice $build/rpm_slice_$corner.lib.new
source [file dirname $::env(SLICE_FLOW)]/common/model_derate.tcl

# Bound the slew that the top may drive into each data input, and give
# each input the capacitance of its whole net inside the slice. The
# model's arcs are scalar, taken at the slew of the SDC's driving cell, so
# a slower edge from the top would go unseen.
source $::env(SLICE_FLOW)/settings.tcl
set model [open $build/rpm_slice_$corner.lib.new]
set text [read $model]
close $model

# Put the SDC's derates into the setup and hold arcs, which
# write_timing_model leaves out
set text [model_derate_arcs $text]
set scene [sta::cmd_scene]
set limited 0
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "input $name has no net of its own name"
  }
  set total [expr {[$net capacitance $scene max] * 1e15}]
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0 || ![regexp -start $start -indices -- {\Apin\([^)]*\) \{\n(\s+)direction : input;\n\s+capacitance : [0-9.]+;} \
      $text span indent]} {
    error "no input pin $name in the model"
  }
  set indent [string range $text {*}$indent]
  set entry [format "pin(\"%s\") \{\n%sdirection : input;\n%scapacitance : %.4f;\n%smax_transition : %.1f;" \
    $name $indent $indent $total $indent $slice_input_slew_limit]
  set text [string replace $text {*}$span $entry]
  incr limited
}
puts "limited the slew at $limited inputs to $slice_input_slew_limit ps"
set model [open $build/rpm_slice_$corner.lib.new w]
puts -nonewline $model $text
close $model
file rename -force $build/rpm_slice_$corner.lib.new $build/rpm_slice_$corner.lib

# Report the slowest edge at a register or macro clock pin
set worst {0 {}}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
}
puts [format "worst clock pin slew at %s: %.1f ps at %s" $corner {*}$worst]
