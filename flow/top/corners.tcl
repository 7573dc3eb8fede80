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

# Repair hold with the input ports' extra margin and the hold cells alone.
# With regular buffers free too, the resizer chose BUFx2_R over the LVT
# hold cells and doubled their number (9,133 at run 039's global route),
# and the legalizer then pushed about 800 of them 20 to 45 um from their
# nets beside the engine ports, where their wires cost setup at SS.
proc repair_hold {} {
    set buffers [get_lib_cells -quiet {*/BUF* */INV*}]
    set_dont_use $buffers
    unset_dont_use $::hold_cells
    set_port_hold_margin $::port_hold_margin
    repair_timing -hold -hold_margin $::hold_margin -max_utilization $::tree_repair_utilization \
        -max_buffer_percent $::hold_buffer_percent
    set_port_hold_margin 0
    unset_dont_use $buffers
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use $::hold_cells
}

# Buffer the loads whose slew at the global route's estimate exceeds a
# tighter limit, on the slice inputs and on the scan-enable and test-mode
# trees. Their routed wires came out slower than global routing estimated
# by far more than repair's slew margin (run 023), and OpenSTA takes no
# slew limit on a pin, so repair_design can't be aimed at them alone. The
# loads over the limit on one net share one buffer at their centre. Call
# it with the test inputs' case analysis lifted, on current parasitics.
proc buffer_slow_loads {slice_limit slice_buffer enable_limit enable_buffer} {
    set block [ord::get_db_block]
    set slice_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rpm_slice" *] -filter "direction == input"] {
        if {![string match *clk [get_property $pin lib_pin_name]]} {
            lappend slice_pins $pin
        }
    }
    if {[llength $slice_pins] == 0} {
        error "no slice input pins found"
    }

    # Walk the buffer trees from the two test ports
    set nets {}
    foreach name {scan_en test_mode} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port $name"
        }
        lappend nets [$bterm getNet]
    }
    set enable_pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend enable_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $enable_pins] < 2} {
        error "no test trees found"
    }

    set added 0
    foreach {kind pins limit cell} [list slice $slice_pins $slice_limit $slice_buffer \
                                        test $enable_pins $enable_limit $enable_buffer] {
        set over [dict create]
        foreach pin $pins {
            if {[get_property $pin slew_max] > $limit} {
                dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        dict for {net loads} $over {
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $loads {
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set n [llength $loads]
            set location [list [ord::dbu_to_microns [expr {round($sum_x / $n)}]] \
                [ord::dbu_to_microns [expr {round($sum_y / $n)}]]]
            set net_arg [expr {$n > 1 ? [list -net $net] : {}}]
            insert_buffer {*}$net_arg -load_pins $loads -buffer_cell $cell -location $location \
                -buffer_name slowload_$added -net_name slowload_net_$added
            incr added
        }
        puts [format "slow loads: %d %s nets with loads over %.0f ps buffered by %s" [dict size $over] $kind $limit $cell]
    }
    return $added
}
