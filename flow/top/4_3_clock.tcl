# rpm_top SRAM clock buffers and far clock leaves
#
# The clock tree stage hangs each SRAM's clock pins (25 fF each) on the
# nearest register leaf, so that five leaf buffers drive 60 to 120 fF, and
# the routed top showed up to 172 ps of clock pin slew at TT against 60 ps
# (run 014). Each SRAM gets a buffer of its own here, fed from the net that
# feeds its old leaf buffer, so that it stays clocked with the registers
# around it. A leaf buffer whose registers stand far from it is moved to
# their centre with its dummy loads. The global route stage then repairs
# the timing that this shifts. The routed database is not mended this way,
# because the router's ECO pass stopped on a pin without access points
# (DRT-1231, run 015).

source $::env(TOP_FLOW)/settings.tcl
set build $::env(TOP_BUILD)
read_db $build/4_2_repair.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set changed {}

# Give each SRAM a clock buffer beside its old leaf buffer
set sram_buffer [$db findMaster $sram_clock_buffer]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rpm_slice"} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend pins $iterm
        }
    }
    set leaf [[lindex $pins 0] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[$inst getName]: clock net [$leaf getName] has no buffer driving it"
    }
    set feed [[$driver findITerm A] getNet]

    # Place the buffer at the clock pins, legalized below
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    puts [format "%-40s on clkbuf_sram_%d from %-36s (was on %s)" [$inst getName] $count \
        [$feed getName] [$leaf getName]]
    incr count
}
puts "added $count SRAM clock buffers"

# Move each leaf buffer that stands far from its registers to their
# centre. The tree builder's dummy loads sit at the buffer and go with it.
set reach [expr {round($clock_buffer_reach * $dbu)}]
set moved 0
foreach driver [$block getInsts] {
    if {![regexp {^clkbuf_} [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set net [[$driver findITerm Y] getNet]
    set dummies {}
    set sum_x 0
    set sum_y 0
    set registers 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} {
            lappend dummies $load
        } elseif {[string match SDF* [[$load getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr registers
        } else {
            set leaf 0
        }
    }
    if {!$leaf || $registers < 2} {
        continue
    }
    set centre_x [expr {$sum_x / $registers}]
    set centre_y [expr {$sum_y / $registers}]
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance <= $reach} {
        continue
    }
    foreach inst [list $driver {*}$dummies] {
        $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] $centre_y
        lappend changed $inst
    }
    puts [format "moving %-44s %5.1f um to the centre of its %d registers" [$driver getName] \
        [expr {$distance / double($dbu)}] $registers]
    incr moved
}
puts "moved $moved leaf buffers"

# Legalize the new and moved cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed {
    lassign [$inst getLocation] x y
    puts [format "%-48s at %8.3f %8.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

write_db $build/4_3_clock.odb
