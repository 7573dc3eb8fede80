# Detailed placement

source $::env(SLICE_FLOW)/settings.tcl
set build $::env(SLICE_BUILD)
read_db $build/3_2_spares.odb

# Legalize with the spares in place, then check
detailed_placement
check_placement -verbose

write_db $build/3_3_dpl.odb
