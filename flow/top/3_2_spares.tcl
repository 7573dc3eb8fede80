# rpm_top spare cells

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/clocks.tcl
set build $::env(TOP_BUILD)
read_db $build/3_1_gpl.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Collect cell centres, flops with their clock roots, and macro keep-outs
set cells {}
set flops {}
set keepouts {}
set roots [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $sram_halo}] [expr {[$box yMin] / double($dbu) - $sram_halo}] \
            [expr {[$box xMax] / double($dbu) + $sram_halo}] [expr {[$box yMax] / double($dbu) + $sram_halo}]]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend cells [list $x $y [$inst getName]]
    if {[string match SDF* [$master getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {![dict exists $roots $clock_net]} {
            dict set roots $clock_net [clock_root $clock_net]
        }
        lappend flops [list $x $y [dict get $roots $clock_net] [[$inst findITerm SE] getNet]]
    }
}
puts "[llength $cells] cells, [llength $flops] scan flops, [llength $keepouts] macros"

# Move a point out of the macro keep-outs to the nearest free side
proc inside_keepout {x y} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}
proc free_point {x y} {
    global keepouts core_left core_bottom core_right core_top
    if {![inside_keepout $x $y]} {
        return [list $x $y]
    }
    set best {}
    foreach box $keepouts {
        lassign $box left bottom right top
        foreach {candidate_x candidate_y} [list $left $y $right $y $x $bottom $x $top] {
            if {$candidate_x < $core_left || $candidate_x > $core_right
                    || $candidate_y < $core_bottom || $candidate_y > $core_top
                    || [inside_keepout $candidate_x $candidate_y]} {
                continue
            }
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $candidate_x $candidate_y]
            }
        }
    }
    return [lrange $best 1 2]
}

# Keep a new grid point unless it falls on a macro or another lies within
# half a pitch. The slices cover most of the core and the channels between
# them have no rows, so a point on a macro is dropped, not moved.
proc add_cluster {x y} {
    global clusters spare_pitch
    if {[inside_keepout $x $y]} {
        return
    }
    foreach cluster $clusters {
        if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) < $spare_pitch / 2} {
            return
        }
    }
    lappend clusters [list $x $y]
}

# Lay clusters on a regular grid
set clusters {}
for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y < $core_top} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_left + $spare_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_pitch}]} {
        add_cluster $x $y
    }
}
set grid_clusters [llength $clusters]

# Add dense clusters at the centre of the arbiter's round-robin logic.
# These are placed apart from the grid check, since they must stand
# close to it.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach cell $cells {
    lassign $cell x y name
    foreach pattern $spare_dense_patterns {
        if {[string match $pattern $name]} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
            break
        }
    }
}
if {!$count} {
    error "no cell matches $spare_dense_patterns"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
for {set index 0} {$index < $spare_dense_clusters} {incr index} {
    set point [free_point [expr {$centre_x + ($index - ($spare_dense_clusters - 1) / 2.0) * $spare_spread}] $centre_y]
    if {$point ne {}} {
        lappend clusters [list {*}$point dense]
    }
}
puts [format "round-robin logic: %d cells around %.1f %.1f" $count $centre_x $centre_y]

# Add a cluster at any cell left too far from every cluster
set reach [expr {$spare_radius - $spare_spread}]
foreach cell $cells {
    lassign $cell x y
    set near 0
    foreach cluster $clusters {
        if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) <= $reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend clusters [list $x $y]
    }
}
puts "[llength $clusters] clusters, $grid_clusters of them on the grid"

# Size the clusters so that spares reach their share of all instances
set instances [llength [$block getInsts]]
set wanted [expr {int(ceil($spare_ratio * $instances / (1.0 - $spare_ratio)))}]
set per_cluster [expr {int(ceil(double($wanted) / [llength $clusters]))}]

# Find the clock root that most of the nearest flops share
proc nearest_flops {x y count} {
    set ranked {}
    foreach flop $::flops {
        lappend ranked [list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] {*}$flop]
    }
    return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Build each cluster: a tie cell, gates with inputs tied and dont_touch,
# and scan flops on the local clock root. Flops stay free of dont_touch,
# because the tree builder stops on it.
set spare_count 0
set flop_count 0
set untouchable {}
set cluster_index 0
set gate_clusters 0
foreach cluster $clusters {
    lassign $cluster cluster_x cluster_y kind
    set prefix spare_c$cluster_index
    set size $per_cluster
    if {$kind eq "dense"} {
        set size [expr {max($per_cluster, $spare_dense_size)}]
    }
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    lappend untouchable $tie

    set nearest [nearest_flops $cluster_x $cluster_y 5]
    set votes [dict create]
    foreach flop $nearest {
        dict incr votes [lindex $flop 3]
    }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set clock_net [[$block findBTerm $root] getNet]
    set enable_net [lindex $nearest 0 4]

    # Give a cluster flops only where registers stand near it. The band
    # under the slices holds none, and a spare flop there would pull a
    # register clock branch across the slices.
    set mix $spare_mix
    if {[lindex $nearest 0 0] > $spare_radius} {
        set mix [lsearch -all -inline -not -glob $spare_mix SDF*]
        incr gate_clusters
    }

    set members [list $tie]
    for {set index 0} {$index < $size} {incr index} {
        set cell [lindex $mix [expr {$index % [llength $mix]}]]
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$index]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [$mterm getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $enable_net }
                SI { }
                default { $iterm connect $tie_net }
            }
        }
        if {[string match SDF* $cell]} {
            incr flop_count
        } else {
            lappend untouchable $inst
        }
        lappend members $inst
        incr spare_count
    }

    # Seed the members in a small block around the cluster point
    set offset 0.0
    set row 0
    foreach inst $members {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$offset + $width > $spare_spread} {
            set offset 0.0
            incr row
        }
        set x [expr {$cluster_x - $spare_spread / 2 + $offset}]
        set y [expr {$cluster_y + ($row - 1) * 0.27}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
    }
    incr cluster_index
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

set total [llength [$block getInsts]]
puts [format "added %d spares (%d scan flops) in %d clusters, %d of them without flops, %.2f%% of %d instances" \
    $spare_count $flop_count [llength $clusters] $gate_clusters [expr {100.0 * $spare_count / $total}] $total]

write_db $build/3_2_spares.odb
