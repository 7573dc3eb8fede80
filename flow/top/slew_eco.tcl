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
# limits is a list of {pattern limit}: the first pattern that matches the
# load cell's master gives its limit. Nets driven by a tie cell hold a
# constant and have no transition; clock nets are left to the clock tree.
# Returns {net {pin ...}} pairs, sorted by net.
proc slew_eco_nets {limits margin} {
  set nets [dict create]
  set scale [expr {1.0 - $margin / 100.0}]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set limit {}
    foreach {pattern value} $limits {
      if {[string match $pattern $master]} {
        set limit $value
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
# most cluster_size, each by a buffer of cell at the cluster's centre.
# Returns the number of buffers added.
proc slew_eco_split {limits margin cluster_size cell} {
  set added 0
  set found [slew_eco_nets $limits $margin]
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
      set location [list [ord::dbu_to_microns [expr {round(double($sum_x) / $n)}]] \
        [ord::dbu_to_microns [expr {round(double($sum_y) / $n)}]]]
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
