# Spare-cell patch procedures

# Spare masters that can take each function, and the input each pin takes.
# Tying the inputs of a larger gate together gives the smaller function
# (AOI21 with A1 and A2 joined is a NOR2, AO22 is an OR2 or an AND2).
set b0_functions {
  INV   {{INVx1 {A 0}} {NAND2x1 {A 0 B 0}} {NOR2x1 {A 0 B 0}}}
  NAND2 {{NAND2x1 {A 0 B 1}} {OAI21x1 {A1 0 A2 0 B 1}}}
  NOR2  {{NOR2x1 {A 0 B 1}} {AOI21x1 {A1 0 A2 0 B 1}}}
  AOI21 {{AOI21x1 {A1 0 A2 1 B 2}}}
  OAI21 {{OAI21x1 {A1 0 A2 1 B 2}}}
  AO22  {{AO22x1 {A1 0 A2 1 B1 2 B2 3}}}
  AO21  {{AO22x1 {A1 0 A2 1 B1 2 B2 2}}}
  OR2   {{AO22x1 {A1 0 A2 0 B1 1 B2 1}}}
  AND2  {{AO22x1 {A1 0 A2 1 B1 0 B2 1}}}
}

# Keep the spare cells of the block whose output is still open
proc b0_collect_spares {} {
  set ::b0_free {}
  set ::b0_used {}
  set ::b0_rewired {}
  set ::b0_touched [dict create]
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend ::b0_free [list $inst [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""] $x $y]
  }
  puts "b0: [llength $::b0_free] free spare gates"
}

# Centre of a list of instances, in microns
proc b0_centre {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Net by its name as Verilog writes it or as the database keeps it
proc b0_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "b0: no net $name"
  }
  return $net
}

proc b0_touch {net} {
  dict set ::b0_touched [$net getName] 1
}

# Reserve the nearest free spare that can take a function. Gates that must
# stand closest to their loads are reserved first.
proc b0_take {function anchor label} {
  global b0_functions b0_free
  lassign $anchor anchor_x anchor_y
  set best {}
  set index 0
  foreach spare $b0_free {
    lassign $spare inst master x y
    set rank 0
    foreach option [dict get $b0_functions $function] {
      if {[lindex $option 0] eq $master} {
        set cost [expr {hypot($x - $anchor_x, $y - $anchor_y) + $rank}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $option]
        }
      }
      incr rank
    }
    incr index
  }
  if {$best eq {}} {
    error "b0: no free spare can take $function for $label"
  }
  lassign $best cost index option
  set spare [lindex $b0_free $index]
  set b0_free [lreplace $b0_free $index $index]
  return [list $spare $option $function $anchor $label]
}

# Wire a reserved spare to its inputs, and return the new net on its output
proc b0_wire {reserved inputs} {
  lassign $reserved spare option function anchor label
  lassign $spare inst master x y
  lassign $anchor anchor_x anchor_y

  # Take the inputs off the tie net and onto the patch nets. The spare
  # keeps its dont_touch afterwards, so that no later repair resizes it and
  # changes the layers below M1.
  $inst setDoNotTouch 0
  foreach {pin position} [lindex $option 1] {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      b0_touch $tie
      $iterm disconnect
    }
    $iterm connect [lindex $inputs $position]
    b0_touch [lindex $inputs $position]
  }
  set net [odb::dbNet_create [ord::get_db_block] b0_$label]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  b0_touch $net
  lappend ::b0_used [list $inst $master $function $label $x $y [expr {hypot($x - $anchor_x, $y - $anchor_y)}]]
  return $net
}

# Build one function from the nearest free spare that can take it
proc b0_gate {function inputs anchor label} {
  return [b0_wire [b0_take $function $anchor $label] $inputs]
}

# Move one pin of an existing cell onto another net
proc b0_rewire {iterm net} {
  set old [$iterm getNet]
  b0_touch $old
  $iterm disconnect
  $iterm connect $net
  b0_touch $net
  lappend ::b0_rewired [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] [$net getName]]
}

# Buffers pass their input through unchanged
proc b0_is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

# Walk back from a pin through buffers to the net that logic drives
proc b0_logic_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {} || ![b0_is_buffer [$driver getInst]]} {
      return [list $net $iterm]
    }
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
  }
}

# Report the spares and pins of the patch, and write the patched views
proc b0_finish {change out_dir} {
  puts [format "b0: %s uses %d spare gates" $change [llength $::b0_used]]
  set report [open $out_dir/$change.spares w]
  foreach used $::b0_used {
    lassign $used inst master function label x y distance
    puts $report [format "%s %s %s %s %.2f %.2f %.2f" [$inst getName] $master $function $label $x $y $distance]
    puts [format "  %-28s %-8s %-6s %-18s at %7.2f %7.2f, %5.2f um from its anchor" \
      [$inst getName] $master $function $label $x $y $distance]
  }
  close $report
  set report [open $out_dir/$change.rewired w]
  foreach rewired $::b0_rewired {
    puts $report [join $rewired " "]
  }
  close $report
  puts "b0: [llength $::b0_rewired] pins of existing cells moved"

  # Nets whose wiring no longer matches their pins, for the ECO route
  set report [open $out_dir/$change.nets w]
  foreach name [lsort [dict keys $::b0_touched]] {
    puts $report $name
  }
  close $report
  puts "b0: [dict size $::b0_touched] nets to route"
}
