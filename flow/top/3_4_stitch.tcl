# rpm_top scan chain stitching

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/clocks.tcl
set build $::env(TOP_BUILD)
read_db $build/3_3_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Group scan flops by clock root
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
    }
    lassign [$inst getLocation] x y
    dict lappend domains [dict get $roots $clock_net] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# Number the chains after the slices' own: core clock first, then the
# register clock
set chain_plan {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend chain_plan core_clk
}
lappend chain_plan axil_clk
foreach root [dict keys $domains] {
    if {$root ni $chain_plan} {
        error "[llength [dict get $domains $root]] scan flops on clock root '$root', which has no chain"
    }
}
foreach port {scan_in scan_out} {
    for {set index 0} {$index < [llength $chain_plan]} {incr index} {
        if {[$block findBTerm "${port}\[[expr {$first_top_chain + $index}]\]"] eq "NULL"} {
            error "no port ${port}\[[expr {$first_top_chain + $index}]\] for chain $index"
        }
    }
}

# Order a strip of flops as a U: down its west half, up its east half,
# in bands of one micron walked in alternate directions
proc u_order {flops} {
    set by_x [lsort -real -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set banded {}
        foreach flop $side {
            lassign $flop x y
            set band [expr {int(floor($y))}]
            if {$direction eq "down"} {
                set band [expr {-$band}]
            }
            set key [expr {$band % 2 == 0 ? $x : -$x}]
            lappend banded [list $band $key {*}$flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
            lappend ordered [lrange $entry 2 end]
        }
    }
    return $ordered
}

# Split each domain into strips of equal count, west to east
foreach root [lsort -unique $chain_plan] {
    set numbers [lsearch -all $chain_plan $root]
    set flops [lsort -real -index 0 [dict get $domains $root]]
    set count [llength $flops]
    set strips [llength $numbers]
    foreach number $numbers strip [lsearch -all $numbers *] {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set chains($number) [u_order [lrange $flops $first $last]]
    }
}

# Find the net that a scan input port drives, past its port buffer
proc input_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# Find the pin that should drive a scan output port, past its port buffer
proc output_pin {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
            if {[string match TIE* [[$inst getMaster] getName]]} {
                return $bterm
            }
            error "$port is driven by [$inst getName], not by a tie"
        }
    }
    return $bterm
}

# Find or create the net on a flop's output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Buffer a scan input port beside the chain's first flop. The port has no
# load before stitching, so the placement's port buffering passed it by.
set port_buffers {}
proc port_buffer {net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set name "[$net getName]_buffer"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::port_buffers $name
    return $out
}

# Stitch each chain from scan_in to scan_out. A chain must not end on a
# synchronizer's first stage, so the last flop that is not one is moved to
# the end.
for {set number 0} {$number < [llength $chain_plan]} {incr number} {
    set chain $chains($number)
    set bit [expr {$first_top_chain + $number}]
    set end [expr {[llength $chain] - 1}]
    set position $end
    while {$position >= 0 && [string match $sync_first_stage_pattern [[lindex $chain $position 2] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "chain $number holds only synchronizer first stages"
    }
    if {$position != $end} {
        set moved [lindex $chain $position]
        set chain [linsert [lreplace $chain $position $position] end $moved]
    }

    set net [input_net "scan_in\[$bit\]"]
    if {$net eq [[$block findBTerm "scan_in\[$bit\]"] getNet]} {
        lassign [lindex $chain 0] x y
        set net [port_buffer $net $x $y]
    }
    set wire 0.0
    set previous {}
    foreach flop $chain {
        lassign $flop x y inst
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [output_net $inst]
        if {$previous ne {}} {
            set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    set sink [output_pin "scan_out\[$bit\]"]
    $sink disconnect
    $sink connect $net
    puts [format "chain %d  %-12s %5d flops  %7.0f um between flops  ends at %s" \
        $bit [lindex $chain_plan $number] [llength $chain] $wire [[lindex $chain end 2] getName]]
    if {[llength $chain] > $max_chain_length} {
        error "chain $bit is longer than $max_chain_length flops"
    }
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            puts "removing unused [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Legalize the scan input buffers
if {[llength $port_buffers]} {
    puts "scan input buffers: [join $port_buffers {, }]"
    global_connect
    detailed_placement
    check_placement -verbose
}

write_db $build/3_4_stitch.odb
