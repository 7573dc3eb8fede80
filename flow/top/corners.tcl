# Slow and fast timing setup

# Load the slow and fast corners, each slice by its own model of that
# corner. A stage that also needs the typical corner sets ::top_corners
# before it sources this file.
if {![info exists ::top_corners]} {
    set ::top_corners {SS FF}
}
define_corners {*}$::top_corners
foreach corner $::top_corners {
    foreach lib $::env(TOP_${corner}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

source $::env(ASAP7_DIR)/setRC.tcl

# Read extracted parasitics on both sides of the constraints. A load that
# the SDC sets after them is timed wrongly until they are read again. The
# kit has one set of extraction rules, so every corner reads one SPEF.
proc read_parasitics {} {
    if {[info exists ::spef_file]} {
        foreach corner $::top_corners {
            read_spef -corner $corner $::spef_file
        }
    }
}
read_parasitics
read_sdc $::env(TOP_SDC)
read_parasitics

# Tighten or restore the hold of the engine, register and link inputs.
# The groups and clocks are the SDC's, and each input keeps one clock, so
# this replaces the SDC's -min delay.
proc set_port_hold_margin {margin} {
    set groups [list core_clk [get_ports -filter "direction == input" {s_axis_* m_axis_*}] \
        axil_clk [get_ports -filter "direction == input" s_axil_*]]
    for {set port 0} {$port < 8} {incr port} {
        lappend groups link_clk$port \
            [get_ports "p${port}_rx_data* p${port}_rx_valid p${port}_rx_sop p${port}_rx_eop p${port}_tx_ready"]
    }
    foreach {clock ports} $groups {
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $ports
    }
}
