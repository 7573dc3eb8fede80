# rpm_top stage reports

# Print setup and hold slack of each loaded corner in ps
proc report_corners {stage} {
    puts [format "%-10s %-7s %10s %10s %10s %10s" $stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%-10s %-7s %10.1f %10.1f %10.1f %10.1f" $stage $name {*}$figures]
    }
}

# Find a clock's mean insertion at the top's flops, in ps
proc flop_insertion {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "$clock reaches no flop"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Print each clock's insertion at the top's flops, and the arrival at every
# macro clock pin. A slice pin is also shown with the slice's own mean
# insertion added, which is where its registers are clocked.
proc report_clock_trees {} {
    report_clock_skew -setup -digits 1
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name in $::macro_clock_pins || [string match *_clk $name]} {
                lappend macro_pins [get_pins [$inst getName]/$name]
            }
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set flops {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {[string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend flops [get_property $pin arrival_max_rise]
            }
        }
        set mean 0.0
        if {[llength $flops]} {
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set low [tcl::mathfunc::min {*}$flops]
            set high [tcl::mathfunc::max {*}$flops]
            puts [format "%-10s %5d flops, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
                $name [llength $flops] $low $high $mean [expr {$high - $low}]]
        }
        foreach pin $macro_pins {
            if {$name ni [get_name [get_property $pin clocks]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set line [format "%-10s macro %-36s %7.1f ps" $name [get_full_name $pin] $arrival]
            if {[string match u_slice*/core_clk [get_full_name $pin]]} {
                set arrival [expr {$arrival + $::slice_insertion}]
                append line [format ", registers at %.1f" $arrival]
            }
            if {[llength $flops]} {
                append line [format ", %+.1f from the mean" [expr {$arrival - $mean}]]
            }
            puts $line
        }
    }
}

# Count cells by function, with the area of the standard cells
proc report_cells {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set counts [dict create cells 0 buffers 0 clock 0 hold 0 spares 0 macros 0]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[$master getType] ne "CORE"} {
            continue
        }
        dict incr counts cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set name [$inst getName]
        if {[regexp {^(clkbuf|clkload|clkdelay|delaybuf)} $name]} {
            dict incr counts clock
        } elseif {[string match hold* $name]} {
            dict incr counts hold
        } elseif {[string match spare_* $name]} {
            dict incr counts spares
        } elseif {[string match BUF* [$master getName]]} {
            dict incr counts buffers
        }
    }
    puts [format "%s: %d cells (%d clock tree, %d hold buffers, %d other buffers, %d spares), %d macros, %.1f um2 of cells" \
        $stage [dict get $counts cells] [dict get $counts clock] [dict get $counts hold] \
        [dict get $counts buffers] [dict get $counts spares] [dict get $counts macros] $area]
}

# Name a path's startpoint: its register clock pin, past the clock
# network that leads to it, or else its first pin
proc path_start {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return [get_full_name [lindex $pins 0]]
}

# Report the arbiter's grant loop at SS: every path that leaves an arbiter
# register and returns to one, through grant, credit update and tag choice
proc report_grant_loop {stage} {
    set arbiter_registers {}
    foreach register [all_registers -cells] {
        if {[string match $::arbiter_pattern [get_full_name $register]]} {
            lappend arbiter_registers $register
        }
    }
    if {![llength $arbiter_registers]} {
        error "no register matches $::arbiter_pattern"
    }
    set scene {}
    if {"SS" in [sta::scenes]} {
        set scene [list -scenes SS]
    }
    set loop [find_timing_paths -from $arbiter_registers -to $arbiter_registers -path_delay max \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$scene]
    if {![llength $loop]} {
        error "no timed path closes the grant loop"
    }
    puts [format "%9s  %-50s  %s" "slack ps" "startpoint" "endpoint"]
    foreach path_end $loop {
        puts [format "%9.1f  %-50s  %s" [expr {[$path_end slack] * 1e12}] \
            [path_start $path_end] [get_full_name [$path_end pin]]]
    }
    set loop_slack [expr {[[lindex $loop 0] slack] * 1e12}]
    set parts [list grant $::grant_registers {credit update} $::credit_registers {free-tag choice} $::tag_registers]
    foreach {part patterns} $parts {
        set ends {}
        foreach register $arbiter_registers {
            foreach pattern $patterns {
                if {[string match $pattern [get_full_name $register]]} {
                    lappend ends $register
                    break
                }
            }
        }
        if {![llength $ends]} {
            error "no arbiter register matches $patterns"
        }
        set worst [lindex [find_timing_paths -from $arbiter_registers -to $ends -path_delay max {*}$scene] 0]
        if {$worst eq ""} {
            error "no timed path from the arbiter into its $part registers"
        }
        puts [format "grant loop into the %-16s %7.1f ps  %s -> %s" $part [expr {[$worst slack] * 1e12}] \
            [path_start $worst] [get_full_name [$worst pin]]]
    }
    report_checks -from $arbiter_registers -to $arbiter_registers -path_delay max \
        -fields {fanout capacitance slew} -digits 1 {*}$scene
    puts [format "grant loop slack %.1f ps at SS at %s, against the %.0f ps reserve" \
        $loop_slack $stage $::grant_loop_reserve]
    if {$loop_slack < $::grant_loop_reserve} {
        puts "warning: the grant loop is [format %.1f [expr {$::grant_loop_reserve - $loop_slack}]] ps short of its reserve"
    }
}
