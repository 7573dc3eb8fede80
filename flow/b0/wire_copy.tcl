# Copy routed wires between sessions, and turn a regular net's wire into
# special wiring. The held route (held_*.tcl) routes B0's patch with every
# other net held as special wiring, which the detailed router routes around
# and never moves, and copies the patch's new wires into the patched
# database.

# Write the wire of each named net, opcode by opcode, one net a line
proc wire_dump {names file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wire_dump: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "wire_dump: net $name has no wire"
    }
    # The decoder returns a patch rectangle by reference, which the Tcl
    # binding cannot take, so the patches are read from the wire's own
    # array: a RECT opcode (14 in its low five bits) and three operands,
    # in the order that the decoder meets them
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $::odb::dbWireDecoder_PATH {
          lappend items [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
        } \
        $::odb::dbWireDecoder_JUNCTION {
          lappend items [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } \
        $::odb::dbWireDecoder_SHORT {
          error "wire_dump: net $name has a short opcode"
        } \
        $::odb::dbWireDecoder_VWIRE {
          error "wire_dump: net $name has a virtual wire"
        } \
        $::odb::dbWireDecoder_POINT {
          lappend items [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
        } \
        $::odb::dbWireDecoder_POINT_EXT {
          lappend items [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } \
        $::odb::dbWireDecoder_VIA {
          lappend items [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]]
        } \
        $::odb::dbWireDecoder_TECH_VIA {
          lappend items [list TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        } \
        $::odb::dbWireDecoder_RECT {
          if {![llength $rects]} {
            error "wire_dump: net $name has more patches than its array"
          }
          lappend items [list RECT {*}[lindex $rects 0]]
          set rects [lrange $rects 1 end]
        } \
        $::odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          lappend items [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } \
        $::odb::dbWireDecoder_BTERM {
          lappend items [list BTERM [[$decoder getBTerm] getName]]
        } \
        $::odb::dbWireDecoder_RULE {
          lappend items [list RULE [[$decoder getRule] getName]]
        } \
        default {
          error "wire_dump: net $name has an unknown opcode $op"
        }
    }
    if {[llength $rects]} {
      error "wire_dump: net $name has patches that the decoder did not meet"
    }
    puts $channel [list $name $items]
  }
  close $channel
}

# Build each net's wire in this database from wire_dump's file. A net that
# still has a wire is an error.
proc wire_load {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name items
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wire_load: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      error "wire_load: net $name still has a wire"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach item $items {
      set rest [lrange $item 1 end]
      switch -- [lindex $item 0] {
        PATH {
          lassign $rest layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        JUNCTION {
          lassign $rest junction layer type
          if {![dict exists $ids $junction]} {
            error "wire_load: net $name branches from an unknown junction $junction"
          }
          $encoder newPath [dict get $ids $junction] $type
        }
        POINT {
          lassign $rest id x y
          dict set ids $id [$encoder addPoint $x $y]
        }
        POINT_EXT {
          lassign $rest id x y ext
          dict set ids $id [$encoder addPoint $x $y $ext]
        }
        VIA {
          lassign $rest id via_name
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            error "wire_load: no block via $via_name"
          }
          dict set ids $id [$encoder addVia $via]
        }
        TECH_VIA {
          lassign $rest id via_name
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "wire_load: no tech via $via_name"
          }
          dict set ids $id [$encoder addTechVia $via]
        }
        RECT {
          $encoder addRect {*}$rest
        }
        ITERM {
          lassign $rest inst_name pin_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
        }
        BTERM {
          $encoder addBTerm [$block findBTerm [lindex $rest 0]]
        }
        RULE {
          error "wire_load: net $name has a non-default rule, which the held route does not copy"
        }
      }
    }
    $encoder end
    incr count
  }
  close $channel
  return $count
}

# Turn a regular net's wire into special wiring of the same shapes, and
# mark the net special. Returns the number of shapes.
proc wire_to_special {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set shapes 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set x [$point getX]
        set y [$point getY]
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return $shapes
}

# The nets that the held route routes: the patch's
proc held_route_names {out_dir change} {
  set file $out_dir/$change.nets
  if {![file exists $file]} {
    error "held route: no net list $file"
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

# The held nets that an earlier round's check (held_4_check.tcl) gave back
# to the router, which routes them again from A0's wires
proc held_given_back {out_dir} {
  set file $out_dir/held/given_back.nets
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
  return $names
}

# Read the patched database and destroy the wires of the nets named.
proc held_open_patch {names} {
  read_db $::out_dir/6_1_patch.odb
  set block [ord::get_db_block]
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held route: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "b0: [llength $names] nets, $unrouted of A0's wires removed"
}

# The distance (um) by which a keep-out grows around a rule-check place on
# each routing layer: the technology LEF's corner spacing of that layer
# (LEF58_CORNERSPACING: 0.02 um on M2 and M3, 0.04 um on M4 and M5 and
# above; M1's 0.018 um), which is also about its end-of-line keep-out
# (0.025 and 0.048 um)
set ::held_keepout_grow {M1 0.018 M2 0.02 M3 0.02 M4 0.04 M5 0.04 M6 0.04 M7 0.04}

# The keep-outs that earlier rounds' checks wrote (held/keepouts.txt), one
# a line: held net, layer, box in database units
proc held_keepouts {out_dir} {
  set file $out_dir/held/keepouts.txt
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines {}
  set text [string trim [read $channel]]
  foreach line [expr {$text eq "" ? {} : [split $text "\n"]}] {
    if {[llength $line] != 6} {
      close $channel
      error "held route: unparsed keep-out line '$line'"
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

# Add each keep-out to its held net's special wiring, so that the router
# keeps the routed nets a spacing away from it. The box lies only in the
# held DEF of the round: the splice (held_3_splice.tcl) copies the routed
# nets' wires alone into the patched database. A net given back since its
# keep-out was written is regular, and the router judges it itself.
# Returns the number added.
proc held_keepouts_apply {out_dir} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set given_back [held_given_back $out_dir]
  set added 0
  foreach line [held_keepouts $out_dir] {
    lassign $line name layer_name x1 y1 x2 y2
    if {$name in $given_back} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "held route: keep-out on $name, which is not held"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "held route: keep-out on unknown layer $layer_name"
    }
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    incr added
  }
  return $added
}

# Does an earlier round's keep-out (net, layer and box in database
# units, as in held/keepouts.txt) of the net on the layer overlap the box?
proc keepout_covered {earlier net layer box} {
  foreach old $earlier {
    lassign $old old_net old_layer ox1 oy1 ox2 oy2
    if {$old_net eq $net && $old_layer eq $layer && $ox1 <= [lindex $box 2] && [lindex $box 0] <= $ox2
      && $oy1 <= [lindex $box 3] && [lindex $box 1] <= $oy2} {
      return 1
    }
  }
  return 0
}

# The signal nets, other than the routed ones (a dict of names), that have
# a wire shape on the layer within the box (database units)
proc held_wires_near {layer_name box routed_set} {
  lassign $box x1 y1 x2 y2
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routed_set [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
          continue
        }
        if {[$shape xMin] <= $x2 && $x1 <= [$shape xMax] && [$shape yMin] <= $y2 && $y1 <= [$shape yMax]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Read a rule report of the router (detailed_route -output_drc or
# check_drc): each violation is a type line, a sources line and a box line.
# A violation among routed nets alone, or with a supply net, stops the
# script for good, except a rule of one routed net alone that touches a
# place where that net meets a held net (run 033: a minimum width on M3
# where a slew ECO wire jogged round a held net's corner), which goes with
# that place. In the router's report (step route), each held net in a
# violation with a routed net (names) is given back to the router: it is
# added to held/given_back.nets. In the check's report (step check), where
# the router had judged no rule between a routed wire and special wiring,
# the place gets a keep-out on the held net instead (held/keepouts.txt):
# the place's box grown by the layer's rule distance, which the next round
# adds to the held net's special wiring, so the routed wire moves away and
# the held net stays as A0 routed it. A held net given back takes a new
# path over its whole length and met other held wires on the top (runs 027
# and 029). A place that an earlier keep-out of the same held net already
# covers gives that net back. Either way the script stops with "route the
# round again".
proc held_give_back {report names step} {
  if {![file exists $report]} {
    error "b0: $step: no rule report $report"
  }
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set routed_set [dict create]
  foreach name $names {
    dict set routed_set $name 1
  }
  set earlier [held_keepouts $::out_dir]
  set total 0
  set touching 0
  set among 0
  set back {}
  set keepouts {}
  set alone {}
  set conflicts {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![string match "violation type:*" $line]} {
      if {[string trim $line] ne ""} {
        error "b0: $step: unparsed report line '$line'"
      }
      continue
    }
    set sources [string trim [lindex $lines [expr {$i + 1}]]]
    set where [string trim [lindex $lines [expr {$i + 2}]]]
    if {![string match "srcs:*" $sources] || ![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $where \
      -> bx1 by1 bx2 by2 layer]} {
      error "b0: $step: unparsed violation at report line [expr {$i + 1}]"
    }
    incr i 2
    incr total
    set nets {}
    foreach source [lrange [regexp -all -inline {\S+} $sources] 1 end] {
      if {[string match "net:*" $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    set mine [lmap n $nets {if {[dict exists $routed_set $n]} {set n} else continue}]
    if {![llength $mine]} {
      continue
    }
    incr touching
    puts "b0: $step: [string range $line 16 end] [join $nets { }] $where"
    set others [lmap n $nets {if {[dict exists $routed_set $n]} continue else {set n}}]
    if {![llength $others]} {
      lappend alone [list $nets $layer $bx1 $by1 $bx2 $by2 [string range $line 16 end]]
      continue
    }
    if {![dict exists $::held_keepout_grow $layer]} {
      error "b0: $step: no keep-out distance for layer $layer"
    }
    set grow [dict get $::held_keepout_grow $layer]
    lappend conflicts [list $mine $layer [expr {$bx1 - $grow}] [expr {$by1 - $grow}] [expr {$bx2 + $grow}] \
      [expr {$by2 + $grow}]]
    set box [list [expr {round(($bx1 - $grow) * $units)}] [expr {round(($by1 - $grow) * $units)}] \
      [expr {round(($bx2 + $grow) * $units)}] [expr {round(($by2 + $grow) * $units)}]]
    foreach other $others {
      set net [$block findNet $other]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        error "b0: $step: $other, which is no signal net, is in a violation with a routed net"
      }
      if {$step ne "check"} {
        lappend back $other
        continue
      }
      # An earlier keep-out of this net over the place did not keep the
      # routed wire away: give the net back
      if {[keepout_covered $earlier $other $layer $box]} {
        lappend back $other
      } else {
        lappend keepouts [list $other $layer {*}$box]
      }
    }
  }
  # A rule of one routed net alone (a minimum width or area) where its
  # wire meets a held net's corner belongs to that place: the keep-out or
  # the net given back moves the wire, and the round runs again. Any other
  # violation among routed nets alone stops the route.
  foreach violation $alone {
    lassign $violation nets layer bx1 by1 bx2 by2 type
    set beside 0
    if {[llength $nets] == 1} {
      foreach conflict $conflicts {
        lassign $conflict conflict_nets conflict_layer cx1 cy1 cx2 cy2
        if {[lindex $nets 0] in $conflict_nets && $conflict_layer eq $layer \
          && $cx1 <= $bx2 && $bx1 <= $cx2 && $cy1 <= $by2 && $by1 <= $cy2} {
          set beside 1
        }
      }
    }
    if {$beside} {
      puts "b0: $step: [lindex $nets 0] on $layer at ($bx1, $by1) - ($bx2, $by2) lies at a held net's place"
      continue
    }
    # An end-of-line rule of one routed net alone, whose parallel edges
    # belong to held wires beside it (run 040's slew ECO: a 75 nm stub on
    # M4 between two held nets' wires one track above and below it), which
    # the router judged against special wiring as if they were not there:
    # each held net with a wire on that layer within the keep-out
    # distance of the place gets a keep-out there (or is given back, as
    # above)
    set near {}
    if {$step eq "check" && [llength $nets] == 1 && [regexp {EndOfLine|Eol} $type]} {
      if {![dict exists $::held_keepout_grow $layer]} {
        error "b0: $step: no keep-out distance for layer $layer"
      }
      set grow [dict get $::held_keepout_grow $layer]
      set box [list [expr {round(($bx1 - $grow) * $units)}] [expr {round(($by1 - $grow) * $units)}] \
        [expr {round(($bx2 + $grow) * $units)}] [expr {round(($by2 + $grow) * $units)}]]
      set near [held_wires_near $layer $box $routed_set]
      foreach other $near {
        if {[keepout_covered $earlier $other $layer $box]} {
          lappend back $other
        } else {
          lappend keepouts [list $other $layer {*}$box]
        }
      }
    }
    if {[llength $near]} {
      puts "b0: $step: [lindex $nets 0] on $layer at ($bx1, $by1) - ($bx2, $by2) lies beside held nets [join $near { }]"
    } else {
      incr among
    }
  }
  set back [lsort -unique $back]
  set keepouts [lsort -unique $keepouts]
  puts "b0: $step: $total violations, $touching touch a routed net, $among among routed nets alone"
  if {$among > 0} {
    error "b0: $step: $among violations among routed nets alone"
  }
  if {[llength $keepouts]} {
    set channel [open $::out_dir/held/keepouts.txt a]
    puts $channel [join $keepouts "\n"]
    close $channel
  }
  if {[llength $back]} {
    set channel [open $::out_dir/held/given_back.nets a]
    puts $channel [join $back "\n"]
    close $channel
  }
  if {[llength $back] || [llength $keepouts]} {
    error "b0: $step: [llength $keepouts] keep-outs on held nets, [llength $back] held nets given back ([join $back { }]): route the round again"
  }
}
