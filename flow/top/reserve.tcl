# rpm_top: the grant loop's reserve during the setup ECO
#
# The arbiter's grant loop must keep 250 ps of setup slack at SS once
# routed (grant_loop_reserve), more than the constraints themselves ask.
# While the ECO runs, every path from an arbiter register to an arbiter
# register gets a maximum delay of the core period less the reserve, so
# that the ECO treats a loop path short of its reserve as a setup miss.
# The limit counts clock latency, uncertainty and setup time as the period
# does, so that a path meets it exactly when its setup slack is the
# reserve. It is taken off again before any report, and neither the
# constraints nor sign-off ever see it.

proc arbiter_registers {} {
    set registers {}
    foreach register [all_registers -cells] {
        if {[string match $::arbiter_pattern [get_full_name $register]]} {
            lappend registers $register
        }
    }
    if {![llength $registers]} {
        error "no register matches $::arbiter_pattern"
    }
    return $registers
}

proc reserve_grant_loop {} {
    set period [get_property [get_clocks core_clk] period]
    set registers [arbiter_registers]
    set_max_delay [expr {$period - $::grant_loop_reserve}] -from $registers -to $registers
    puts [format "grant loop reserve: %.0f ps on paths among %d arbiter registers" \
        [expr {$period - $::grant_loop_reserve}] [llength $registers]]
}

proc release_grant_loop {} {
    set registers [arbiter_registers]
    unset_path_exceptions -from $registers -to $registers
}
