# Hold buffer report

# Follow a hold buffer's output past other hold buffers to the pins it
# delays, and name their class
proc hold_buffer_class {inst} {
    set net [[$inst findITerm Y] getNet]
    set classes {}
    set distance 0
    set visited 0
    set nets [list $net]
    while {[llength $nets] > 0 && $visited < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr visited
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend classes port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match hold* [$load getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[$master isBlock] && [$master getName] eq "rpm_slice"} {
                lappend classes "slice pin"
            } elseif {[$master isBlock]} {
                lappend classes "SRAM pin"
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend classes "scan input"
            } else {
                lappend classes "functional data"
            }
        }
    }
    foreach class {"scan input" "SRAM pin" "slice pin" port} {
        if {$class in $classes} {
            return $class
        }
    }
    return "functional data"
}

# Count hold buffers by the class of pin they delay, and report how far
# each stands from the pins it drives
proc report_hold_buffers {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set counts [dict create]
    set far 0
    set total 0
    set wire 0.0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr total
        dict incr counts [hold_buffer_class $inst]
        set output [$inst findITerm Y]
        lassign [$output getAvgXY] found x y
        set reach 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found load_x load_y
                set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
            }
        }
        set reach [expr {$reach / double($dbu)}]
        set wire [expr {$wire + $reach}]
        if {$reach > 20.0} {
            incr far
        }
    }
    puts "hold buffers at $stage: $total"
    foreach class {"scan input" "functional data" "SRAM pin" "slice pin" port} {
        if {[dict exists $counts $class]} {
            puts [format "  %-16s %6d" $class [dict get $counts $class]]
        }
    }
    if {$total > 0} {
        puts [format "  mean reach %.1f um, %d drive a load more than 20 um away" [expr {$wire / $total}] $far]
    }
}
