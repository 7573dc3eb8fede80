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
