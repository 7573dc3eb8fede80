# ECO round on a routed database

# Describe a cell by its master, place, orientation and the net on each
# signal pin. Supply pins are left out, since global_connect joins those of
# new and older repair cells alike.
proc eco_cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend nets {}
    } else {
      lappend nets [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Record every cell before the edits
proc eco_record {} {
  global eco_cells
  set eco_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_cells [$inst getName] [eco_cell_record $inst]
  }
  puts "ECO round: [dict size $eco_cells] cells recorded"
}

# Record every cell before the edits, and let the global router follow the
# nets that they touch
proc eco_start {} {
  eco_record
  global_route -start_incremental
}

# Remove the routed wire of a signal net, so that the router routes it anew
proc eco_unroute {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Remove the wires of the nets on the pins that an earlier run's router
# found without access point (DRT-1231), listed one a line in
# report_dir/eco_blocked_pins. Returns the number of wires removed.
proc eco_unroute_blocked {report_dir} {
  set block [ord::get_db_block]
  set file $report_dir/eco_blocked_pins
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  set unrouted 0
  foreach pin_name $pins {
    set split [string last / $pin_name]
    set owner [string range $pin_name 0 [expr {$split - 1}]]
    set term [string range $pin_name [expr {$split + 1}] end]
    if {$owner eq "PIN"} {
      set pin [$block findBTerm $term]
    } else {
      set inst [$block findInst $owner]
      set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
    }
    if {$pin eq "NULL"} {
      error "ECO round: $file names an unknown pin $pin_name"
    }
    incr unrouted [eco_unroute [$pin getNet]]
  }
  puts "ECO round: [llength $pins] pins blocked in earlier runs, $unrouted more wires removed"
  return $unrouted
}

# Legalize the edits with every unchanged cell locked, and remove the
# wires of the nets whose pins were added, removed, moved or changed.
# Returns the counts, with the touched nets' names under touched.
proc eco_place {} {
  global eco_cells
  set block [ord::get_db_block]

  # Lock the unchanged cells, so that only new and resized cells move.
  # Those need free sites, which fill would hold, while a metal-only edit
  # also fits a filled database.
  set locked {}
  set free 0
  set fill 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $eco_cells $name] && [lindex [dict get $eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr free
    }
  }
  if {$free > 0 && $fill > 0} {
    error "ECO round: $free new or resized cells need free sites, but the database holds $fill fill cells"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Find the nets whose pins were added, removed, moved or changed. A cell
  # that only changed nets touches those nets alone, so that a hold buffer
  # at a register input leaves its clock net routed.
  set touched [dict create]
  set present [dict create]
  set counts [dict create added 0 resized 0 moved 0 reconnected 0 removed 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set record [eco_cell_record $inst]
    if {![dict exists $eco_cells $name]} {
      dict incr counts added
      set nets [lindex $record 3]
    } else {
      set before [dict get $eco_cells $name]
      if {$before eq $record} {
        continue
      }
      if {[lindex $before 0] ne [lindex $record 0]} {
        dict incr counts resized
        set nets [concat [lindex $before 3] [lindex $record 3]]
      } elseif {[lrange $before 1 2] ne [lrange $record 1 2]} {
        dict incr counts moved
        set nets [concat [lindex $before 3] [lindex $record 3]]
      } else {
        dict incr counts reconnected
        set nets {}
        foreach old [lindex $before 3] new [lindex $record 3] {
          if {$old ne $new} {
            lappend nets $old $new
          }
        }
      }
    }
    foreach net_name $nets {
      dict set touched $net_name 1
    }
  }
  dict for {name record} $eco_cells {
    if {![dict exists $present $name]} {
      dict incr counts removed
      foreach net_name [lindex $record 3] {
        dict set touched $net_name 1
      }
    }
  }
  dict unset touched {}

  # Remove the wires of those nets
  set unrouted 0
  foreach net_name [dict keys $touched] {
    incr unrouted [eco_unroute [$block findNet $net_name]]
  }
  dict set counts nets [dict size $touched]
  dict set counts unrouted $unrouted
  puts [format "ECO round: %d cells added, %d resized, %d moved, %d reconnected, %d removed;\
    %d nets touched, %d wires removed" {*}[dict values $counts]]

  dict set counts touched [lsort [dict keys $touched]]
  return $counts
}

# Legalize the edits, reroute what they touched and stop unless the router
# ends with no violation. A detailed route on an edited block can stop on a
# pin without access point (DRT-1231), also on a net that no edit touched.
# The named pins are then added to report_dir/eco_blocked_pins and the
# round stops; the next run starts again from the edited database and
# removes those nets' wires too (eco_unroute_blocked). A second route in
# the same session is not tried: on the B0 slice the violations at each
# attempt's start rose by about 670 (713, 1,383, 2,053), and the third
# attempt left 1,340 that the router no longer changed. The caller caps
# the number of runs.
proc eco_finish {report_dir route_iterations} {
  file mkdir $report_dir
  set counts [eco_place]

  dict unset counts touched
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # Route once. On DRT-1231 list the named pins for the next run and stop.
  set start [clock seconds]
  set route [list detailed_route -output_drc $report_dir/eco_route_drc.rpt \
    -output_maze $report_dir/eco_maze.log -droute_end_iter $route_iterations -verbose 1]
  set failed [catch {tee -variable route_log $route} message]
  set iterations [regexp -all {DRT-0195\]} $route_log]
  set seconds [expr {[clock seconds] - $start}]
  dict set counts iterations $iterations
  dict set counts seconds $seconds
  dict set counts attempts 1
  puts "ECO round: detailed route, $iterations iterations, $seconds s"
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error "ECO round: detailed route stopped: $message"
    }
    set pins {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      lappend pins $pin_name
    }
    set file $report_dir/eco_blocked_pins
    set known {}
    if {[file exists $file]} {
      set channel [open $file]
      set known [split [string trim [read $channel]] "\n"]
      close $channel
    }
    set all [lsort -unique [concat $known $pins]]
    set channel [open $file w]
    puts $channel [join $all "\n"]
    close $channel
    if {[llength $all] == [llength $known]} {
      error "ECO round: DRT-1231 again on pins whose nets were already unrouted: $pins"
    }
    error "ECO round: DRT-1231 on [llength $pins] pins ([llength $all] listed in $file); run the round again"
  }

  # Stop on any violation, open net or antenna
  set violations [drt::detailed_route_num_drvs]
  dict set counts violations $violations
  puts "ECO round: detailed route violations: $violations"
  if {$violations > 0} {
    error "ECO round: detailed route left $violations violations"
  }
  set antennas [check_antennas -report_file $report_dir/eco_antennas.log]
  if {$antennas > 0} {
    error "ECO round: $antennas nets break antenna rules"
  }
  if {![design_is_routed]} {
    error "ECO round: some nets are not routed"
  }
  return $counts
}
