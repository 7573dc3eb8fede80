# Slow-corner timing setup, the slices by their SS model

foreach lib $::env(TOP_SS_LIBS) {
    read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(ASAP7_DIR)/setRC.tcl
