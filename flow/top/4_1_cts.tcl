# rpm_top clock trees

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
set build $::env(TOP_BUILD)
read_db $build/3_4_stitch.odb

# Build at SS alone. With the fast corner loaded too, the tree builder
# picks a dummy load from its Liberty that has no master (CTS-0118).
source $::env(TOP_FLOW)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires on M5, where the tree is routed. The platform's
# default clock wire is about 2.5 times as resistive.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off their nets. The tree builder would give the
# macros a tree of their own, clocked apart from the registers. The slices
# stay on it, because the tree builder balances a macro sink by the
# insertion that its model gives.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rpm_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "took [llength $macro_clocks] SRAM clock pins off the tree"

# Build the trees of core_clk, axil_clk and the link clocks. The builder
# counts each clock gate, whose own tree gives it an insertion delay, as a
# macro sink, and clusters those across several hundred microns by default.
# They are clustered as tightly as the registers, so that a gate is fed
# from beside it.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# Collect the macro keep-outs
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($sram_halo * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Move each tree buffer that stands far from its loads to their centre,
# as in the slice, where the tree builder put branch buffers beside a
# macro up to 100 um from the cluster that they drive. A centre on a macro
# is left alone, and so is a buffer with one load, whose wire would only
# move upstream.
set reach [expr {round($clock_buffer_reach * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set sum_x 0
    set sum_y 0
    set loads 0
    set block_pin ""
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set block_pin [list $x $y]
            }
        }
    }

    # Put a buffer that drives a slice's or an SRAM's clock pin just
    # outside the macro's keep-out at that pin. Moved to the centre of its
    # two loads, delaybuf_90_core_clk left 45 um of wire to a slice's
    # 17.7 fF clock pin, 74 ps at TT at global route (run 039).
    if {$block_pin ne ""} {
        lassign $block_pin pin_x pin_y
        foreach box $keepouts {
            lassign $box left bottom right top
            if {$pin_x >= $left && $pin_x <= $right && $pin_y >= $bottom && $pin_y <= $top} {
                set steps [list [expr {$pin_x - $left}] [list [expr {$left - 1}] $pin_y] \
                    [expr {$right - $pin_x}] [list [expr {$right + 1}] $pin_y] \
                    [expr {$pin_y - $bottom}] [list $pin_x [expr {$bottom - [[$inst getMaster] getHeight]}]] \
                    [expr {$top - $pin_y}] [list $pin_x [expr {$top + 1}]]]
                set best ""
                foreach {distance point} $steps {
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $point]
                    }
                }
                lassign [lindex $best 1] pin_x pin_y
            }
        }
        lassign [$output getAvgXY] found x y
        puts [format "moving %-36s %5.1f um to the macro clock pin that it drives" [$inst getName] \
            [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $pin_y
        incr moved
        continue
    }
    if {$loads < 2} {
        continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$output getAvgXY] found x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} {
        continue
    }
    set blocked 0
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$centre_x > $left && $centre_x < $right && $centre_y > $bottom && $centre_y < $top} {
            set blocked 1
        }
    }
    if {$blocked} {
        continue
    }
    puts [format "moving %-36s %5.1f um to the centre of its %d loads" [$inst getName] \
        [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}] $loads]
    $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] $centre_y
    incr moved
}
puts "moved $moved tree buffers"

# Follow a net back through tree buffers alone to its port
proc ungated_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Collect the leaf nets of each ungated register tree with their drivers
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set root [ungated_root $net]
    if {$root ne ""} {
        lassign [$driver getLocation] x y
        dict lappend leaves $root [list $net $x $y]
    }
}

# Hang each SRAM clock pin on the nearest leaf of its own clock, so that
# the macro is clocked with the registers around it
foreach entry $macro_clocks {
    lassign $entry iterm root
    if {![dict exists $leaves $root]} {
        error "no register leaf of $root for [[$iterm getInst] getName]"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    $iterm connect $net
    puts [format "%-40s %-5s on %-40s %6.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [expr {$distance / double($dbu)}]]
}

# Hang each register that the tree builder left on a net that also drives
# tree buffers on the nearest leaf of its clock. On such a trunk a
# register's clock pin sees the trunk's long wire and its slew, and a spare
# flop there is off every leaf.
set pure_leaves [dict create]
set trunk_registers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
            lappend registers $iterm
        } elseif {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
            incr buffers
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set root [ungated_root $net]
    if {$root eq "" || ![llength $registers]} {
        continue
    }
    if {$buffers == 0} {
        lassign [$driver getLocation] x y
        dict lappend pure_leaves $root [list $net $x $y]
    } else {
        foreach iterm $registers {
            lappend trunk_registers [list $iterm $root]
        }
    }
}
foreach entry $trunk_registers {
    lassign $entry iterm root
    if {![dict exists $pure_leaves $root]} {
        error "no leaf of $root for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf [dict get $pure_leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    set trunk [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    puts [format "%-44s from trunk %-36s to %-36s %6.1f um from its driver" [[$iterm getInst] getName] \
        $trunk [$net getName] [expr {$distance / double($dbu)}]]
}
puts "moved [llength $trunk_registers] registers from trunks to leaves"

# Hang each register or clock gate that stands farther than
# clock_sink_reach from its leaf buffer on the nearest leaf of the same
# tree, when that leaf is at most half as far. The tree builder clustered
# one register 110 um from its leaf (run 023), whose clock pin saw 87.4 ps
# of slew at TT. A tree's root is the first driver up the net that is not a
# tree buffer, so that a register stays behind its own clock gate.
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
set tree_leaves [dict create]
set far_sinks {}
set sink_reach [expr {round($clock_sink_reach * $dbu)}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    # A leaf that drives a clock gate sits a gated branch's insertion
    # earlier than a register leaf, so registers and gates keep to their
    # own kind of leaf
    set kind register
    foreach iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set kind gate
        }
    }
    set root [tree_root $net]
    lassign [[$driver findITerm Y] getAvgXY] found x y
    dict lappend tree_leaves [list $root $kind] [list $net $x $y]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance > $sink_reach} {
            set sink_kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
            lappend far_sinks [list $iterm [list $root $sink_kind] $distance]
        }
    }
}
set far_moved 0
foreach entry $far_sinks {
    lassign $entry iterm root distance
    if {![dict exists $tree_leaves $root]} {
        continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf [dict get $tree_leaves $root] {
        lassign $leaf net x y
        set near [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $near < [lindex $best 1]} {
            set best [list $net $near]
        }
    }
    lassign $best net near
    if {$near * 2 > $distance} {
        continue
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    incr far_moved
    puts [format "%-44s from leaf %-40s %6.1f um to %-40s %6.1f um" [[$iterm getInst] getName] \
        $old [expr {$distance / double($dbu)}] [$net getName] [expr {$near / double($dbu)}]]
}
puts "moved $far_moved of [llength $far_sinks] sinks farther than $clock_sink_reach um from their leaf"

# Delay the register clock to the core clock's insertion. Both arrive
# edge-aligned at their ports, but the core tree is balanced to the slices'
# own insertion and is about 600 ps longer than the small register tree,
# which all their crossings would see as skew. Buffers are added one at a
# time after the port until the two means meet.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_net [[$block findBTerm axil_clk] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
lassign [$root_buffer getLocation] root_x root_y
set location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
set core_mean [flop_insertion core_clk]
set added 0
while {[set gap [expr {$core_mean - [flop_insertion axil_clk]}]] > $clock_delay_step / 2} {
    if {$added == $clock_delay_limit} {
        error [format "axil_clk is still %.1f ps early after %d delay buffers" $gap $added]
    }
    insert_buffer -net [[[$block findBTerm axil_clk] getNet] getName] -buffer_cell $clock_delay_buffer -location $location \
        -buffer_name clkdelay_axil_$added -net_name clkdelay_axil_net_$added
    foreach iterm [[[$block findBTerm axil_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
        }
    }
    incr added
    estimate_parasitics -placement
}
puts [format "axil_clk delayed by %d buffers, %.1f ps from core_clk's mean insertion of %.1f ps" \
    $added $gap $core_mean]

# Move the core clock's delay buffers off the core's top edge and keep
# them apart, since they switch every cycle: run 023 stacked seven BUFx16f
# in the top row, where the VSS drop peaked at 1.52% against 1.5%. The
# legalizer puts some back into the top row (five of seven on run 023's
# tree), but the padding spreads them about three times as far apart.
set core [$block getCoreArea]
set edge_y [expr {[$core yMax] - round($delay_buffer_edge * $dbu)}]
set delay_buffers {}
set lowered 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    lappend delay_buffers [$inst getName]
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] > $edge_y} {
        $inst setLocation $x [expr {$edge_y - [[$inst getMaster] getHeight]}]
        incr lowered
    }
}
if {[llength $delay_buffers]} {
    set_placement_padding -instances [get_cells $delay_buffers] \
        -left $delay_buffer_padding -right $delay_buffer_padding
}
puts "delay buffers: [llength $delay_buffers], $lowered moved below $delay_buffer_edge um from the top edge, padded by $delay_buffer_padding sites"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Order the chains by clock leaf, so that shift paths stay on one leaf
source $::env(TOP_FLOW)/clocks.tcl
source [file dirname $::env(TOP_FLOW)]/common/scan_order.tcl
order_chains_by_leaf $sync_first_stage_pattern $scan_order_window

# Report the trees with propagated clocks
estimate_parasitics -placement
report_clock_trees
report_corners cts
report_cells cts
report_grant_loop cts

write_db $build/4_1_cts.odb
