# Timing model of one corner

set build $::env(TOP_BUILD)
set corner $::env(TOP_CORNER)
read_db $build/6_final.odb

# Load this corner alone, the slices by their model of it. With several
# loaded, every model would get the slow corner's clock-to-output.
foreach lib $::env(TOP_CORNER_LIBS) {
    read_liberty $lib
}

# Read the parasitics on both sides of the constraints
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)
read_spef $build/6_final.spef

write_timing_model -library_name rpm_top_$corner -cell_name rpm_top $build/rpm_top_$corner.lib.new

# Put the SDC's derates into the setup and hold arcs, which
# write_timing_model leaves out
source [file dirname $::env(TOP_FLOW)]/common/model_derate.tcl
set model [open $build/rpm_top_$corner.lib.new]
set text [read $model]
close $model
set text [model_derate_arcs $text]
set model [open $build/rpm_top_$corner.lib.new w]
puts -nonewline $model $text
close $model
file rename -force $build/rpm_top_$corner.lib.new $build/rpm_top_$corner.lib
