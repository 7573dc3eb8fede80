# rpm_top routed ECO, one corner a session
#
# Sign-off times each corner in a session of its own, and the port
# budgets count from the register nearest the mean clock arrival of the
# corners loaded (at_mean_arrival). With SS, TT and FF loaded together,
# that register is the one nearest all three means; with SS alone it is
# another, so an input port's path can pass in the three-corner session
# and miss at SS alone (run 040: +12.1 ps against -20.1 ps on four engine
# inputs). This script loads one corner, as sign-off does, on the routed
# database with the swaps so far (5_3_eco.swaps) and the ones proposed
# this round (5_3_eco.proposal), and does one step:
#   ECO_STEP=propose (SS): on every path within the setup margin, each
#     data driver that is not frozen and has a faster flavour is proposed
#     at its next faster flavour;
#   ECO_STEP=check (TT or FF): while a hold path below the guard holds a
#     proposed cell, one such cell is taken back and frozen
#     (5_3_eco.frozen);
#   ECO_STEP=slow (FF): on every hold path below the guard, or below the
#     slice output margin where it starts at a slice's output, each data
#     driver that is not frozen, not swapped faster and has a slower
#     flavour is proposed at its next slower flavour, a round at a time;
#   ECO_STEP=setup (SS): while a path within the setup margin holds a
#     proposed cell, one such cell is taken back and frozen;
#   ECO_STEP=skew (SS): the clock buffer nearest each port register that
#     is clocked more than the port skew limit less its margin before
#     the mean is proposed at its next slower flavour, and for one after
#     the mean at its next faster one;
#   ECO_STEP=report: worst slacks, the worst paths and the port skew of
#     the corner.
# The extracted parasitics of the routed database serve every session,
# since a swap between flavours keeps footprint and wires.

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/reports.tcl
source $::env(TOP_FLOW)/reserve.tcl
source $::env(TOP_FLOW)/eco_cells.tcl
set build $::env(TOP_BUILD)
set corner $::env(ECO_CORNER)
set step $::env(ECO_STEP)
if {$step ni {propose check slow setup skew report}} {
    error "ECO_STEP must be propose, check, slow, setup, skew or report, not $step"
}
if {$step in {propose setup skew} && $corner ne "SS"} {
    error "setup is judged at SS, not at $corner"
}
if {$step eq "slow" && $corner ne "FF"} {
    error "slower cells are proposed at FF, not at $corner"
}
read_db $build/5_2_route.odb

proc read_list {file} {
    set entries {}
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read -nonewline $channel] "\n"] {
            if {[string trim $line] ne ""} {
                lappend entries $line
            }
        }
        close $channel
    }
    return $entries
}

proc write_list {file entries} {
    set channel [open $file.new w]
    foreach entry $entries {
        puts $channel $entry
    }
    close $channel
    file rename -force $file.new $file
}

set swaps [dict create]
foreach line [read_list $build/5_3_eco.swaps] {
    lassign $line name target
    dict set swaps $name $target
}
set proposal [dict create]
foreach line [read_list $build/5_3_eco.proposal] {
    lassign $line name target
    dict set proposal $name $target
}
set frozen [dict create]
foreach name [read_list $build/5_3_eco.frozen] {
    dict set frozen $name 1
}

proc dict_lines {pairs} {
    set lines {}
    dict for {name target} $pairs {
        lappend lines [list $name $target]
    }
    return $lines
}

# The swaps so far and the proposal, on the routed database; before holds
# each proposed cell's master ahead of its proposal
set block [ord::get_db_block]
set before [dict create]
set routed [dict create]
foreach kind {swaps proposal} {
    dict for {name target} [set $kind] {
        set inst [db_inst $block $name]
        if {$kind eq "proposal"} {
            dict set before $name [[$inst getMaster] getName]
        } else {
            dict set routed $name [[$inst getMaster] getName]
        }
        set master [[ord::get_db] findMaster $target]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            error "cannot swap $name to $target"
        }
    }
}
puts [format "%s %s: %d swaps, %d proposed, %d frozen" $corner $step [dict size $swaps] [dict size $proposal] \
    [dict size $frozen]]

# Take proposed cells back one at a time, each frozen, while a path of
# the delay kind (min or max) below slack_max holds one: on the worst such
# path, the cell that choose picks from its proposed cells in path order.
# Returns the number of paths below slack_max at the end, and of cells
# taken back.
proc take_back {delay slack_max choose} {
    global proposal before frozen
    set rejected 0
    while {1} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $slack_max]
        set undo ""
        foreach path_end $paths {
            set mine [lmap name [path_drivers $path_end] {
                if {[dict exists $proposal $name]} {set name} else continue
            }]
            if {[llength $mine]} {
                set undo [{*}$choose $mine]
                break
            }
        }
        if {$undo eq ""} {
            return [list [llength $paths] $rejected]
        }
        replace_cell $undo [dict get $before $undo]
        dict unset proposal $undo
        dict set frozen $undo 1
        incr rejected
    }
}

set ::clock_tree_built 1
set ::top_corners [list $corner]
set spef_file $build/5_3_eco.spef
source $::env(TOP_FLOW)/corners.tcl

if {$step eq "propose"} {
    reserve_grant_loop
    set misses [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    set added 0
    foreach path_end $misses {
        foreach name [path_drivers $path_end] {
            if {[dict exists $frozen $name] || [dict exists $proposal $name]} {
                continue
            }
            set target [faster_master [get_property [get_cells $name] ref_name]]
            if {$target eq ""} {
                continue
            }
            dict set proposal $name $target
            incr added
        }
    }
    release_grant_loop
    puts [format "SS propose: %d paths within %.0f ps of setup, %d cells proposed" [llength $misses] \
        $setup_margin $added]
    write_list $build/5_3_eco.proposal [dict_lines $proposal]
} elseif {$step eq "check"} {
    # A hold cell first, then a low threshold cell, then a regular one
    lassign [take_back min $eco_hold_guard {apply {{cells} {
        lindex [lsort -command {apply {{a b} {expr {[swap_rank $b] - [swap_rank $a]}}}} $cells] 0
    }}}] paths rejected
    puts [format "%s check: %d hold paths below %.0f ps, none on a proposed cell, after %d proposed cells frozen" \
        $corner $paths $eco_hold_guard $rejected]
    write_list $build/5_3_eco.proposal [dict_lines $proposal]
    write_list $build/5_3_eco.frozen [dict keys $frozen]
} elseif {$step eq "slow"} {
    set holds [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {max($eco_hold_guard, $slice_out_hold_margin)}]]
    set paths 0
    set added 0
    foreach path_end $holds {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= $eco_hold_guard && ![from_slice $path_end]} {
            continue
        }
        incr paths
        foreach name [path_drivers $path_end] {
            if {[dict exists $frozen $name] || [dict exists $proposal $name]} {
                continue
            }
            # A cell swapped faster stays so; one slowed before may slow again
            if {[dict exists $swaps $name]
                && [vt_rank [dict get $swaps $name]] < [vt_rank [dict get $routed $name]]} {
                continue
            }
            set target [slower_master [get_property [get_cells $name] ref_name]]
            if {$target eq ""} {
                continue
            }
            dict set before $name [get_property [get_cells $name] ref_name]
            dict set proposal $name $target
            incr added
        }
    }
    puts [format "FF slow: %d hold paths below %.0f ps, or below %.0f ps from a slice output, %d cells proposed" \
        $paths $eco_hold_guard $slice_out_hold_margin $added]
    write_list $build/5_3_eco.proposal [dict_lines $proposal]
} elseif {$step eq "setup"} {
    # Within the grant loop's reserve too; the last cell on the path first
    reserve_grant_loop
    lassign [take_back max $setup_margin {apply {{cells} {lindex $cells end}}}] paths rejected
    release_grant_loop
    puts [format "SS setup: %d paths within %.0f ps, none on a proposed cell, after %d proposed cells frozen" \
        $paths $setup_margin $rejected]
    write_list $build/5_3_eco.proposal [dict_lines $proposal]
    write_list $build/5_3_eco.frozen [dict keys $frozen]
} elseif {$step eq "skew"} {
    # Only the core clock has port registers at the top; the register
    # clock is checked alike, and a link clock has none outside the slices
    set added 0
    set over 0
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        set limit [expr {[get_property $clock period] * $port_skew_target_pct / 100.0 - $port_skew_margin}]
        set skew [port_register_skew $clock_name]
        dict for {name offset} [dict get $skew registers] {
            if {abs($offset) <= $limit} {
                continue
            }
            incr over
            set flavours [expr {$offset < 0 ? $::slower : $::faster}]
            set buffer [clock_buffer_above $name $flavours]
            if {$buffer eq ""} {
                puts [format "SS skew: %s %+.1f ps from the mean of %s, no clock buffer above it to swap" \
                    $name $offset $clock_name]
                continue
            }
            if {[dict exists $proposal $buffer] || [dict exists $frozen $buffer]} {
                continue
            }
            set master [get_property [get_cells $buffer] ref_name]
            set target [next_flavour $master $flavours]
            puts [format "SS skew: %s %+.1f ps from the mean of %s: %s %s -> %s" $name $offset $clock_name \
                $buffer $master $target]
            dict set proposal $buffer $target
            incr added
        }
    }
    puts [format "SS skew: %d port registers beyond the limit less %.0f ps, %d clock buffers proposed" \
        $over $port_skew_margin $added]
    write_list $build/5_3_eco.proposal [dict_lines $proposal]
} else {
    report_corners "routed eco"
    foreach clock [all_clocks] {
        set skew [port_register_skew [get_full_name $clock]]
        set worst ""
        set worst_offset 0.0
        dict for {name offset} [dict get $skew registers] {
            if {abs($offset) > abs($worst_offset)} {
                set worst $name
                set worst_offset $offset
            }
        }
        if {$worst ne ""} {
            puts [format "%s port skew of %s: %+.1f ps at %s, mean %.1f ps, limit %.1f ps" $corner \
                [get_full_name $clock] $worst_offset $worst [dict get $skew mean] \
                [expr {[get_property $clock period] * $port_skew_target_pct / 100.0}]]
        }
    }
    if {$corner eq "SS"} {
        report_grant_loop "routed eco"
        report_checks -path_delay max -digits 1 -slack_max 0 -group_path_count 5
    } else {
        report_checks -path_delay min -digits 1 -slack_max 0 -group_path_count 5
    }
}
