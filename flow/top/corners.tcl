# Slow and fast timing setup

# Load both corners, each slice by its own model of that corner
define_corners SS FF
foreach lib $::env(TOP_SS_LIBS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(TOP_FF_LIBS) {
    read_liberty -corner FF $lib
}

source $::env(ASAP7_DIR)/setRC.tcl

# Read extracted parasitics on both sides of the constraints. A load that
# the SDC sets after them is timed wrongly until they are read again. The
# kit has one set of extraction rules, so both corners read one SPEF.
proc read_parasitics {} {
    if {[info exists ::spef_file]} {
        foreach corner {SS FF} {
            read_spef -corner $corner $::spef_file
        }
    }
}
read_parasitics
read_sdc $::env(TOP_SDC)
read_parasitics
