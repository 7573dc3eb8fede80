# rpm_top detailed placement

source $::env(TOP_FLOW)/settings.tcl
set build $::env(TOP_BUILD)
read_db $build/3_2_spares.odb

# Legalize with the spares in place, then check
detailed_placement
check_placement -verbose

write_db $build/3_3_dpl.odb
