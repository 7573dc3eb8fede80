# Slew ECO on the routed slice

source $::env(SLICE_FLOW)/settings.tcl
source $::env(SLICE_FLOW)/reports.tcl
set build $::env(SLICE_BUILD)
read_db $build/5_2_route.odb
set ::clock_tree_built 1

# The slow and fast corners, as corners.tcl loads them, and the typical
# one, at which the clock pins' slew is judged
define_corners SS FF TT
foreach corner {SS FF TT} {
  foreach lib $::env(SLICE_${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(ASAP7_DIR)/setRC.tcl
proc read_parasitics {} {
  if {[info exists ::spef_file]} {
    foreach corner {SS FF TT} {
      read_spef -corner $corner $::spef_file
    }
  }
}
read_sdc $::env(SLICE_SDC)

# Time with the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/5_3_eco.spef
set spef_file $build/5_3_eco.spef
read_parasitics

# Swap each driver of a pin over its slew limit to the next faster Vt of
# the same cell. The flavours share one footprint and pin layout, so the
# routing stays as it is and only the GDS changes.
set swaps [dict create]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "$pin_name: no single driver"
    }
    set inst [get_cells -of_objects $driver]
    dict set drivers [get_full_name $inst] [get_property $inst ref_name]
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {inst_name master} $drivers {
    set suffix [regexp -inline {_ASAP7_75t_[A-Z]+$} $master]
    if {![dict exists $faster $suffix]} {
      error "$inst_name ($master) drives a slew violation and has no faster flavour"
    }
    set target [string map [list $suffix [dict get $faster $suffix]] $master]
    puts "round $round: $inst_name $master -> $target"
    replace_cell $inst_name $target
    dict set swaps $inst_name $target
  }
}

# Bring port registers that are clocked late back within the port skew
# target, by swapping the clock buffers above them to SLVT, leaf first.
# A branch buffer that drives a long wire left two port registers 61.5 ps
# after the core clock's mean at SS against 58.8 ps (run 017).
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set port_cells [get_cells -quiet [concat \
  [get_fanout -flat -only_cells -endpoints_only -from $inputs] \
  [get_fanin -flat -only_cells -startpoints_only -to [all_outputs]]]]
set slvt {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL}
foreach clock {core_clk link_clk0 link_clk1} {
  set target [expr {[get_property [get_clocks $clock] period] * $port_skew_target_pct / 100.0}]
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      if {[string match {*DF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set buffers {}
    set late 0
    set early 0
    foreach cell $port_cells {
      set name [get_full_name $cell]
      if {![dict exists $arrivals $name]} {
        continue
      }
      if {$mean - [dict get $arrivals $name] > $target} {
        incr early
      }
      if {[dict get $arrivals $name] - $mean <= $target} {
        continue
      }
      incr late
      set net [get_nets -of_objects [get_pins $name/CLK]]
      while {$net ne ""} {
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]]} {
          break
        }
        set master [get_property $driver ref_name]
        if {![string match *_SL $master]} {
          dict set buffers [get_full_name $driver] $master
          break
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
      }
    }
    puts [format "%s round %d: mean %.1f ps, port registers over %.1f ps late %d, early %d" \
      $clock $round $mean $target $late $early]
    if {[dict size $buffers] == 0} {
      break
    }
    dict for {inst_name master} $buffers {
      set suffix [regexp -inline {_ASAP7_75t_[A-Z]+$} $master]
      set faster [string map [list $suffix [dict get $slvt $suffix]] $master]
      puts "  $inst_name $master -> $faster"
      replace_cell $inst_name $faster
      dict set swaps $inst_name $faster
    }
  }
}

# Bring each clock pin's slew at TT, the corner at which its limit is
# judged, under the limit less a margin, by swapping the buffer that drives
# it to the next faster flavour. A leaf that drives an SRAM's clock pin
# beside its registers left one register 60.7 ps at TT against 60 (run 036).
set clock_limit [expr {$clock_pin_slew_limit - $clock_pin_slew_margin}]
for {set round 1} {$round <= 2} {incr round} {
  set buffers {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    # slew_max covers every corner, and the slow one bounds the typical
    if {[get_property $pin slew_max] <= $clock_limit} {
      continue
    }
    with_output_to_variable text [list report_slews -scenes TT -digits 2 $pin]
    set line [string trim $text]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)$} $line -> rise fall]} {
      error "unparsed slew report for [get_full_name $pin]: $line"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew <= $clock_limit} {
      continue
    }
    incr over
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[llength $driver] != 1} {
      error "[get_full_name $pin]: no single clock driver"
    }
    puts [format "round %d: %s %.2f ps at TT, driven by %s (%s)" $round [get_full_name $pin] $slew \
      [get_full_name $driver] [get_property $driver ref_name]]
    dict set buffers [get_full_name $driver] [get_property $driver ref_name]
  }
  puts [format "clock pin slew round %d: %d pins over %.1f ps at TT" $round $over $clock_limit]
  if {$over == 0} {
    break
  }
  if {$round == 2} {
    error "clock pins still over $clock_limit ps at TT after a swap"
  }
  dict for {inst_name master} $buffers {
    set suffix [regexp -inline {_ASAP7_75t_[A-Z]+$} $master]
    if {$suffix eq "_ASAP7_75t_SL"} {
      error "$inst_name ($master) drives a clock pin over its slew limit and has no faster flavour"
    }
    set target [string map [list $suffix [dict get $slvt $suffix]] $master]
    puts "  $inst_name $master -> $target"
    replace_cell $inst_name $target
    dict set swaps $inst_name $target
  }
}

# Report what remains
report_check_types -max_slew -violators -digits 1
report_corners eco
# Apply the swaps to the routed database in a session of its own.
# Extraction drops the router's patches from the database it runs on, and
# the GDS then lacks them.
set channel [open $build/5_3_eco.swaps w]
dict for {inst_name target} $swaps {
  puts $channel "$inst_name $target"
}
close $channel
exec openroad -no_init -exit $::env(SLICE_FLOW)/5_3_apply.tcl >@ stdout 2>@ stderr
