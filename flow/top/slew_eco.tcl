# Slew ECO on the routed top: split the loads of each net whose routed slew
# comes near a limit into clusters, each behind a buffer at its centre.
#
# Run 025's routed scan-enable tree had nets of 43 to 70 loads, each driven
# by a BUFx24 over 22 to 61 um: the slew at their far loads (up to 335 ps
# against 320) came from the wire's resistance times the loads' and wire's
# capacitance, which a larger driver does not change. A cluster of a few
# close loads has a short wire, and the net above it keeps only the
# clusters' buffer inputs.

# Split a list of {pin x y} into clusters of at most size loads, halving
# along the wider side of their box at the median, ties by name
proc slew_eco_clusters {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [slew_eco_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [slew_eco_clusters [lrange $sorted $half end] $size]]
}

# Find the signal nets with a load over its limit times (1 - margin/100).
# limits is a list of {pattern limit margin}: the first pattern that
# matches the load cell's master gives its limit and margin (%). Nets driven by a tie cell hold a
# constant and have no transition; clock nets are left to the clock tree.
# Returns {net {pin ...}} pairs, sorted by net.
proc slew_eco_nets {limits} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set limit {}
    foreach {pattern value margin} $limits {
      if {[string match $pattern $master]} {
        set limit $value
        set scale [expr {1.0 - $margin / 100.0}]
        break
      }
    }
    if {$limit eq {}} {
      error "slew ECO: no slew limit for $master"
    }
    if {$slew <= $scale * $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [llength [get_property $pin clocks]] || [$db_net isSpecial]} {
      continue
    }
    set tied 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict lappend nets [get_full_name $net] [get_full_name $pin]
    }
  }
  return [lsort -stride 2 -index 0 $nets]
}

# Buffer the loads of each net that slew_eco_nets finds, in clusters of at
# most cluster_size, each by a buffer of cell at the cluster's centre. A net
# whose loads make one cluster has its slew from the wire between driver
# and loads, which a buffer at the loads would leave on the driver's side
# (run 033: a BUFx2 over 115 um to one load read 313.3 ps, and 323.5 ps at
# the new buffer's input against 320): its buffer stands halfway between
# the driver and the loads' centre instead.
# Returns the number of buffers added.
proc slew_eco_split {limits cluster_size cell} {
  set added 0
  set found [slew_eco_nets $limits]
  foreach {net over} $found {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] located x y
      if {!$located} {
        error "slew ECO: pin [get_full_name $pin] has no location"
      }
      lappend loads [list [get_full_name $pin] $x $y]
    }
    set clusters [slew_eco_clusters $loads $cluster_size]
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set driver {}
    if {[llength $clusters] == 1 && [llength $drivers] == 1} {
      lassign [[sta::sta_to_db_pin $drivers] getAvgXY] located driver_x driver_y
      if {$located} {
        set driver [list $driver_x $driver_y]
      }
    }
    puts [format "slew ECO: net %s, %d loads (%d near the limit, worst %.1f ps), %d clusters" $net \
      [llength $loads] [llength $over] \
      [tcl::mathfunc::max {*}[lmap pin $over {get_property [get_pins $pin] slew_max}]] [llength $clusters]]
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set n [llength $cluster]
      set centre_x [expr {double($sum_x) / $n}]
      set centre_y [expr {double($sum_y) / $n}]
      if {[llength $driver]} {
        set centre_x [expr {($centre_x + [lindex $driver 0]) / 2.0}]
        set centre_y [expr {($centre_y + [lindex $driver 1]) / 2.0}]
      }
      set location [list [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]]
      set pins [get_pins [lmap load $cluster {lindex $load 0}]]
      set net_arg [expr {$n > 1 ? [list -net $net] : {}}]
      insert_buffer {*}$net_arg -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name slew_eco_$added -net_name slew_eco_net_$added
      incr added
    }
  }
  puts "slew ECO: [expr {[llength $found] / 2}] nets, $added buffers of $cell"
  return $added
}

# Does another net's shape overlap one of inst's signal pins? shapes is a
# list of {x1 y1 x2 y2 net}.
proc slew_eco_blocked {inst shapes} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set box [$iterm getBBox]
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2 name
      if {$name ne $own && $x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Does inst overlap a box of cells, a list of {x1 y1 x2 y2 name}?
proc slew_eco_overlaps {inst cells} {
  set box [$inst getBBox]
  foreach cell $cells {
    lassign $cell x1 y1 x2 y2 name
    if {$name ne [$inst getName] && $x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The held route cannot move a held net's wire, so a new buffer whose pin
# lies under another net's M1 or M2 shape, or a via to them, leaves the
# router a short it cannot clear (run 027's first attempt: four shorts on
# the M2 wires over new buffers' pins; giving those nets back to the
# router brought others, and a 39-load net given back broke the rules with
# its neighbours and a supply strap). Move each such buffer to the nearest
# free place in the rows within radius um whose signal pins are clear.
# The touched nets have no wires at this point. Returns the number of
# buffers left blocked.
proc slew_eco_clear_pins {buffers radius} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($radius * $dbu)}]

  # The window around the buffers
  set xs {}
  set ys {}
  foreach inst $buffers {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set wx1 [expr {[tcl::mathfunc::min {*}$xs] - 2 * $reach}]
  set wy1 [expr {[tcl::mathfunc::min {*}$ys] - 2 * $reach}]
  set wx2 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $reach}]
  set wy2 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $reach}]

  # Other nets' M1 and M2 shapes, and vias that touch either, in the window
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {$x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2} {
          lappend shapes [list $x1 $y1 $x2 $y2 [$net getName]]
        }
      }
    }
  }

  # Cells in the window, as boxes
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] >= $wx1 && [$box xMin] <= $wx2 && [$box yMax] >= $wy1 && [$box yMin] <= $wy2} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  puts "slew ECO: [llength $shapes] wire shapes and [llength $cells] cells around the buffers"

  set moved 0
  set stuck {}
  foreach inst $buffers {
    lassign [$inst getLocation] x0 y0
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    # Shapes and cells near this buffer, by row
    set lx1 [expr {$x0 - $reach - $width}]
    set lx2 [expr {$x0 + $reach + 2 * $width}]
    set by_row [dict create]
    foreach {kind list} [list shapes $shapes cells $cells] {
      foreach item $list {
        lassign $item x1 y1 x2 y2
        if {$x2 < $lx1 || $x1 > $lx2 || $y2 < $y0 - $reach - $height || $y1 > $y0 + $reach + 2 * $height} {
          continue
        }
        dict lappend by_row $kind $item
      }
    }
    set near_shapes [expr {[dict exists $by_row shapes] ? [dict get $by_row shapes] : {}}]
    set near_cells [expr {[dict exists $by_row cells] ? [dict get $by_row cells] : {}}]
    if {![slew_eco_blocked $inst $near_shapes]} {
      continue
    }
    set orient0 [$inst getOrient]
    # Candidate sites in the rows within reach, nearest first
    set candidates {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      lassign [$row getOrigin] rx ry
      if {$ry > $y0 + $reach || $ry < $y0 - $reach} {
        continue
      }
      set site [$row getSpacing]
      set first [expr {max(0, ($x0 - $reach - $rx) / $site)}]
      set last [expr {min([$row getSiteCount] - 1, ($x0 + $reach - $rx) / $site)}]
      for {set i $first} {$i <= $last} {incr i} {
        set x [expr {$rx + $i * $site}]
        lappend candidates [list [expr {abs($x - $x0) + abs($ry - $y0)}] $x $ry [$row getOrient] [$row_box xMax]]
      }
    }
    set row_items [dict create]
    set placed 0
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]] {
      lassign $candidate distance x y orient row_end
      if {![dict exists $row_items $y]} {
        set in_row_cells [lmap c $near_cells {
          if {[lindex $c 3] > $y && [lindex $c 1] < $y + $height} {set c} else continue
        }]
        set in_row_shapes [lmap c $near_shapes {
          if {[lindex $c 3] > $y && [lindex $c 1] < $y + $height} {set c} else continue
        }]
        dict set row_items $y [list $in_row_cells $in_row_shapes]
      }
      lassign [dict get $row_items $y] in_row_cells in_row_shapes
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[[$inst getBBox] xMax] > $row_end || [slew_eco_overlaps $inst $in_row_cells]
          || [slew_eco_blocked $inst $in_row_shapes]} {
        continue
      }
      set placed 1
      break
    }
    if {!$placed} {
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      lappend stuck [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set cells [lmap cell $cells {
      if {[lindex $cell 4] eq [$inst getName]} {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
      } else {
        set cell
      }
    }]
    incr moved
    puts [format "slew ECO: %s moved %.3f um to clear its pins" [$inst getName] [expr {double($distance) / $dbu}]]
  }
  puts "slew ECO: [llength $buffers] buffers, $moved moved to clear their pins, [llength $stuck] left blocked: $stuck"
  return [llength $stuck]
}
