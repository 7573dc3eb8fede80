# Bad input for the model's derate step: a model whose first hold figure
# is 5 ps off the one that write_timing_model gives must stop it.

set build $::env(SLICE_BUILD)
read_db $build/6_final.odb
foreach lib $::env(SLICE_CORNER_LIBS) {
  read_liberty $lib
}
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEWS_SDC)
read_spef $build/6_final.spef
source [file dirname $::env(SLICE_FLOW)]/common/model_derate.tcl

set out $::env(NEGATIVE_OUT)
file mkdir $out
write_timing_model -library_name rpm_slice_bad -cell_name rpm_slice $out/rpm_slice_bad.lib
set model [open $out/rpm_slice_bad.lib]
set text [read $model]
close $model
if {![regexp -indices -- {timing_type : hold_rising;\n\s+rise_constraint\(scalar\) \{\n\s+values\("([-0-9.]+)"\)} $text -> span]} {
  error "no hold arc in the model"
}
set value [expr {[string range $text {*}$span] + 5.0}]
set text [string replace $text {*}$span [format %.5f $value]]
if {[catch {model_derate_arcs $text} message]} {
  puts "stopped as it must: $message"
  if {![string match "*in the model and*timed without derates*" $message]} {
    error "stopped for another reason"
  }
} else {
  error "the derate step passed a model with a wrong hold figure"
}
