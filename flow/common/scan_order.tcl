# Scan chain order by clock leaf
#
# Once the clock trees stand, each chain is ordered again so that
# neighbours in a chain hang on the same leaf net. A shift path between
# two leaves sees their skew as hold time, which cost most of the hold
# buffers when the chains were stitched by placement alone. The chains
# keep their domain, length and ports. The procs expect clock_root from
# the level's clocks.tcl.

# Walk a net back past buffers to the pin that drives it
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list port $net]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]]} {
            return [list flop $inst]
        }
        if {[$master isBlock]} {
            return [list block $inst]
        }
        if {[string match TIE* [$master getName]]} {
            return [list tie $inst]
        }
        if {![string match BUF* [$master getName]]} {
            error "scan net [$net getName] is driven by [$inst getName] ([$master getName])"
        }
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]] > 0} {
            return [list port $net]
        }
        set net $input
    }
    error "scan path ends on an unconnected buffer"
}

# Trace one chain back from its scan_out port. Returns the sink pin, the
# net that scan_in drives past its buffer, and the flops from scan_in on,
# or an empty list for a chain that ends in a block.
proc scan_chain {bit} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set sink $bterm
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set sink [[$iterm getInst] findITerm A]
            set net [$sink getNet]
        }
    }
    set flops {}
    while {[llength $flops] <= 100000} {
        lassign [scan_driver $net] kind object
        switch $kind {
            flop {
                set flops [linsert $flops 0 $object]
                set net [[$object findITerm SI] getNet]
            }
            block {
                return {}
            }
            tie {
                return [list $sink {} {}]
            }
            port {
                return [list $sink $object $flops]
            }
        }
    }
    error "scan_out\[$bit\] traces back through a loop"
}

# Count the places where a chain passes from one clock leaf to another
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Nearest-neighbour walk over items of {x y payload}, from a point
proc nearest_walk {items x y} {
    set ordered {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance ""
        set position 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend ordered $item
        lassign $item x y
    }
    return $ordered
}

# Order the flops of one domain by leaf within windows of the present
# order: each window's leaves by a nearest-neighbour walk over their
# centres, then each leaf's flops the same way. Windows keep the chains'
# placement order, so the scan wire grows only within a window. A window
# of 0 takes the whole domain.
proc order_by_leaf {flops window} {
    if {$window <= 0} {
        set window [llength $flops]
    }
    set ordered {}
    lassign [[lindex $flops 0] getLocation] x y
    for {set first 0} {$first < [llength $flops]} {incr first $window} {
        set members [dict create]
        foreach inst [lrange $flops $first [expr {$first + $window - 1}]] {
            lassign [$inst getLocation] flop_x flop_y
            dict lappend members [[$inst findITerm CLK] getNet] [list $flop_x $flop_y $inst]
        }
        set leaves {}
        dict for {leaf items} $members {
            set sum_x 0
            set sum_y 0
            foreach item $items {
                incr sum_x [lindex $item 0]
                incr sum_y [lindex $item 1]
            }
            lappend leaves [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}] $leaf]
        }
        foreach entry [nearest_walk $leaves $x $y] {
            foreach item [nearest_walk [dict get $members [lindex $entry 2]] $x $y] {
                lappend ordered [lindex $item 2]
                lassign $item x y
            }
        }
    }
    return $ordered
}

# Scan wire between neighbours, in microns
proc chain_wire {flops} {
    set dbu [[ord::get_db_block] getDefUnits]
    set wire 0
    set previous {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$previous ne {}} {
            incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    return [expr {$wire / double($dbu)}]
}

# Remove buffers left driving nothing, and nets left without pins
proc remove_dangling_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0
                || [$output getSigType] eq "CLOCK")} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Order every chain of the level by clock leaf and stitch it again
proc order_chains_by_leaf {sync_pattern window} {
    set block [ord::get_db_block]
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }

    # Trace the chains and group them by clock domain
    set domains [dict create]
    foreach bit [lsort -integer $bits] {
        set chain [scan_chain $bit]
        if {$chain eq {} || [lindex $chain 2] eq {}} {
            continue
        }
        lassign $chain sink start flops
        set root [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
        set chains($bit) [list $sink $start [llength $flops]]
        dict lappend domains $root $bit
        foreach inst $flops {
            dict lappend pooled $root $inst
        }
        set before($bit) [list [leaf_changes $flops] [chain_wire $flops]]
    }

    # Cut each domain's leaf order into chains of their former lengths
    set total_before 0
    set total_after 0
    dict for {root chain_bits} $domains {
        set ordered [order_by_leaf [dict get $pooled $root] $window]
        set first 0
        foreach bit $chain_bits {
            lassign $chains($bit) sink start count
            set flops [lrange $ordered $first [expr {$first + $count - 1}]]
            incr first $count

            # End no chain on a synchronizer's first stage
            set end [expr {$count - 1}]
            set position $end
            while {$position >= 0 && [string match $sync_pattern [[lindex $flops $position] getName]]} {
                incr position -1
            }
            if {$position < 0} {
                error "chain $bit holds only synchronizer first stages"
            }
            if {$position != $end} {
                set moved [lindex $flops $position]
                set flops [linsert [lreplace $flops $position $position] end $moved]
            }

            # Stitch from scan_in to scan_out
            set net $start
            foreach inst $flops {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $net
                set iterm [$inst findITerm QN]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $iterm connect $net
                }
            }
            $sink disconnect
            $sink connect $net

            lassign $before($bit) changes_before wire_before
            set changes_after [leaf_changes $flops]
            incr total_before $changes_before
            incr total_after $changes_after
            puts [format "chain %2d  %-12s %4d flops  leaf changes %4d -> %4d  wire %6.0f -> %6.0f um" \
                $bit $root $count $changes_before $changes_after $wire_before [chain_wire $flops]]
        }
    }
    puts "leaf changes in all chains: $total_before -> $total_after"
    puts "removed [remove_dangling_buffers] buffers left without loads"
}
