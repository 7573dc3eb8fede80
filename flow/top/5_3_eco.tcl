# rpm_top setup ECO on the routed database
#
# Extract the routed top, then swap the cells on each path that comes
# within the setup margin at SS, or within the margin of its reserve in
# the grant loop (reserve.tcl), and the driver of each net that breaks the
# slew limit, to the next faster threshold voltage of the same footprint
# (RVT to LVT, LVT to SLVT). The flavours share their layout, so the
# routing stays as it is. A swap that takes a hold path at TT or FF below the
# guard is undone, and that cell is not swapped again. The swaps are
# written to 5_3_eco.swaps, judged again one corner a session
# (5_3_corner.tcl), and applied by 5_3_apply.tcl to the routed
# database as read, since writing the extracted database would drop the
# router's patches (as on the slice).

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
source $::env(TOP_FLOW)/reserve.tcl
source $::env(TOP_FLOW)/eco_cells.tcl
set build $::env(TOP_BUILD)
read_db $build/5_2_route.odb

set ::clock_tree_built 1
# Sign-off checks hold at TT as well as FF. On an input port path the
# skew to a late register grows with the corner's cell delay, so TT can
# miss where FF passes (run 019: -24.8 ps at TT, -23.5 ps at FF), and the
# flow's repair sees only SS and FF.
set ::top_corners {SS TT FF}
source $::env(TOP_FLOW)/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/5_3_eco.spef
set spef_file $build/5_3_eco.spef
read_parasitics
report_corners routed
report_grant_loop routed
reserve_grant_loop

set swaps [dict create]
set frozen [dict create]

# The drivers of the nets whose pins break the slew limit at SS
proc slew_drivers {} {
    with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            error "slew report: unknown pin $pin_name"
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[regexp {^(clkbuf|delaybuf|clkload|clone_clk)} $name] || [get_property $cell is_macro]} {
            continue
        }
        lappend drivers $name
    }
    return [lsort -unique $drivers]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set misses [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    set changed {}
    set candidates [slew_drivers]
    foreach path_end $misses {
        lappend candidates {*}[path_drivers $path_end]
    }
    foreach name [lsort -unique $candidates] {
        if {[dict exists $frozen $name]} {
            continue
        }
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set target [faster_master $master]
        if {$target eq ""} {
            continue
        }
        if {![dict exists $swaps $name]} {
            dict set swaps $name [list $master $target]
        } else {
            dict set swaps $name [list [lindex [dict get $swaps $name] 0] $target]
        }
        replace_cell $name $target
        lappend changed $name
    }
    # Undo swaps on hold paths that fall below the guard at TT or FF
    set undone 0
    set holds [find_timing_paths -path_delay min -scenes {TT FF} -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $eco_hold_guard]
    foreach path_end $holds {
        foreach name [path_drivers $path_end] {
            if {![dict exists $swaps $name] || [dict exists $frozen $name]} {
                continue
            }
            replace_cell $name [lindex [dict get $swaps $name] 0]
            dict unset swaps $name
            dict set frozen $name 1
            incr undone
        }
    }
    puts [format "round %d: %d setup misses at SS, %d slew drivers, %d cells swapped, %d swaps undone for hold at TT or FF" \
        $round [llength $misses] [llength [slew_drivers]] [llength $changed] $undone]
    if {![llength $changed]} {
        break
    }
}

# Slow the data path of each hold miss at TT or FF by one threshold
# voltage, and undo a swap that takes a setup path at SS below its margin.
# Run 019 missed hold by 24.8 ps at TT and 23.5 ps at FF on engine input
# paths after routing.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set holds [find_timing_paths -path_delay min -scenes {TT FF} -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0]
    set changed {}
    foreach path_end $holds {
        foreach name [path_drivers $path_end] {
            if {[dict exists $swaps $name] || [dict exists $frozen $name]} {
                continue
            }
            set master [get_property [get_cells $name] ref_name]
            set target [slower_master $master]
            if {$target eq ""} {
                continue
            }
            dict set swaps $name [list $master $target]
            replace_cell $name $target
            lappend changed $name
        }
    }
    set undone 0
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach name [path_drivers $path_end] {
            if {$name ni $changed || [dict exists $frozen $name]} {
                continue
            }
            replace_cell $name [lindex [dict get $swaps $name] 0]
            dict unset swaps $name
            dict set frozen $name 1
            incr undone
        }
    }
    puts [format "hold round %d: %d hold misses at TT or FF, %d cells slowed, %d undone for setup at SS" \
        $round [llength $holds] [llength $changed] $undone]
    if {[llength $changed] == $undone} {
        break
    }
}

# Swap the clock driver above each clock pin over the slew limit at TT,
# where sign-off judges it, to its next faster flavour. Run 035 had 7 pins
# at up to 63.3 ps on one gated leaf.
set clock_limit [expr {$clock_pin_slew_limit - $clock_pin_slew_margin}]
for {set round 1} {$round <= 2} {incr round} {
    set drivers [dict create]
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_limit} {
            continue
        }
        with_output_to_variable text [list report_slews -scenes TT -digits 2 $pin]
        set line [string trim $text]
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)$} $line -> rise fall]} {
            error "unparsed slew report for [get_full_name $pin]: $line"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew <= $clock_limit} {
            continue
        }
        incr over
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[llength $driver] != 1} {
            error "[get_full_name $pin]: no single clock driver"
        }
        puts [format "clock pin slew round %d: %s %.2f ps at TT, driven by %s (%s)" $round [get_full_name $pin] $slew \
            [get_full_name $driver] [get_property $driver ref_name]]
        dict set drivers [get_full_name $driver] [get_property $driver ref_name]
    }
    puts [format "clock pin slew round %d: %d pins over %.1f ps at TT" $round $over $clock_limit]
    if {$over == 0 || $round == 2} {
        break
    }
    dict for {name master} $drivers {
        set target [faster_master $master]
        if {$target eq ""} {
            puts "  $name ($master) has no faster flavour"
            continue
        }
        puts "  $name $master -> $target"
        replace_cell $name $target
        if {[dict exists $swaps $name]} {
            dict set swaps $name [list [lindex [dict get $swaps $name] 0] $target]
        } else {
            dict set swaps $name [list $master $target]
        }
    }
}

release_grant_loop
report_corners eco
report_grant_loop eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay max -scenes SS -digits 1 -fields {fanout cap slew} -slack_max 0 -group_path_count 3

set channel [open $build/5_3_eco.swaps w]
dict for {name pair} $swaps {
    lassign $pair original target
    if {$original ne $target} {
        puts $channel "$name $target"
    }
}
close $channel
puts "[dict size $swaps] cells to swap"
set channel [open $build/5_3_eco.frozen w]
puts -nonewline $channel [join [dict keys $frozen] "\n"]
close $channel
file delete $build/5_3_eco.proposal

# Then one corner a session, as sign-off times them (5_3_corner.tcl): the
# paths within the setup margin at SS alone get faster cells, and each
# proposed swap that takes a hold path below the guard at TT alone or at
# FF alone is taken back. The accepted proposals join the swaps.
proc corner_session {corner step} {
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_STEP) $step
    exec openroad -no_init -exit $::env(TOP_FLOW)/5_3_corner.tcl >@ stdout 2>@ stderr
}

# Rounds of sessions, each a list of {corner step}; after each round the
# proposals left join the swaps, until a round accepts none
proc corner_rounds {label sessions} {
    set build $::env(TOP_BUILD)
    for {set round 1} {$round <= $::corner_rounds} {incr round} {
        foreach session $sessions {
            corner_session {*}$session
        }
        set channel [open $build/5_3_eco.proposal]
        set accepted [split [string trim [read $channel]] "\n"]
        close $channel
        file delete $build/5_3_eco.proposal
        puts "$label round $round: [llength $accepted] proposed swaps accepted"
        if {![llength $accepted]} {
            break
        }
        set channel [open $build/5_3_eco.swaps a]
        puts $channel [join $accepted "\n"]
        close $channel
    }
}
# First the port registers that sign-off finds too far from their clock's
# mean (run 041: eight output registers of the up-staging 60.2 ps before
# it at SS, against 58.8 ps), by the flavour of the clock buffer above
# them; the rounds after judge the paths with those clocks
corner_rounds skew {{SS skew}}
corner_rounds corner {{SS propose} {TT check} {FF check}}

# Then slower flavours at FF alone on hold paths below the guard, and on
# paths from a slice's outputs below the slice output margin, each taken
# back if it brings a path within the setup margin at SS alone
corner_rounds slow {{FF slow} {SS setup}}
foreach corner {SS TT FF} {
    corner_session $corner report
}
exec openroad -no_init -exit $::env(TOP_FLOW)/5_3_apply.tcl >@ stdout 2>@ stderr
