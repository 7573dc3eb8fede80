# Flat timing across the hierarchy

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc stamp {step} {
  puts [format "== %-34s %4d s" $step [expr {[clock seconds] - $::start_time}]]
}

set start_time [clock seconds]
set level [setting TIMING_LEVEL]
set view [setting TIMING_VIEW netlist]
set block [setting TIMING_BLOCK]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set stage [setting TIMING_STAGE "routed, extracted parasitics"]
if {$level eq "" || $mode eq "" || $corner eq ""} {
  fail "TIMING_LEVEL, TIMING_MODE and TIMING_CORNER must be set"
}
if {$view ni {netlist model}} {
  fail "TIMING_VIEW is $view, not netlist or model"
}
puts "$level $mode $corner, $view view, $stage"

# Read the cell Liberty of one corner
foreach lib [setting TIMING_LIBS] {
  if {![file readable $lib]} {
    fail "Liberty file $lib is missing"
  }
  read_liberty $lib
}
stamp "Liberty read"

# Link the level from its own netlist and the block's
foreach netlist [setting TIMING_NETLISTS] {
  if {![file readable $netlist]} {
    fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
link_design $level
stamp "linked [llength [get_cells -hierarchical *]] instances"

# Find the block instances and refuse a black box
set instances {}
if {$block ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend instances [get_full_name $cell]
    }
  }
  if {![llength $instances]} {
    fail "$level holds no instance of $block"
  }
}
foreach instance $instances {
  set cell [get_cells $instance]
  if {$view eq "netlist"} {
    set leaves [llength [get_cells $instance/*]]
    if {![get_property $cell is_hierarchical] || $leaves == 0} {
      fail "$instance is a black box, not timed through its own netlist"
    }
    puts "$instance: $block from its netlist, $leaves cells at its top"
  } else {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq ""} {
      fail "$instance has no Liberty model of $block"
    }
    puts "$instance: $block as its Liberty model"
  }
}

# Match every block instance to a SPEF
set level_spef [setting TIMING_SPEF]
set block_spefs {}
foreach entry [setting TIMING_BLOCK_SPEFS] {
  if {![regexp {^([^=]+)=(.+)$} $entry -> instance spef]} {
    fail "block SPEF entry $entry is not INSTANCE=FILE"
  }
  if {$instance ni $instances || $view ne "netlist"} {
    fail "SPEF $spef is given for $instance, which is not a block netlist here"
  }
  dict set block_spefs $instance $spef
}
if {$view eq "netlist"} {
  foreach instance $instances {
    if {![dict exists $block_spefs $instance]} {
      fail "no SPEF is given for $instance"
    }
  }
}
foreach spef [concat [list $level_spef] [dict values $block_spefs]] {
  if {$spef eq "" || ![file readable $spef]} {
    fail "SPEF '$spef' is missing"
  }
}

# Read the level's parasitics, then each block instance's under its path
proc read_parasitics {} {
  read_spef $::level_spef
  dict for {instance spef} $::block_spefs {
    read_spef -path $instance $spef
  }
}
read_parasitics
stamp "parasitics read"

# Check that every net with a load is annotated. Spare gates and the tree's
# dummy loads drive nothing, so their outputs have no parasitics to read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set floating 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section full
    set counts(full) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set counts(partial) $count
  } elseif {[regexp {^\s*$} $line]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "annotation report names $name, which is neither pin nor port"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$section eq "partial" || $loads > 0} {
      lappend unannotated $name
    } else {
      incr floating
    }
  } else {
    fail "annotation report line not understood: $line"
  }
}
if {![info exists counts(full)] || ![info exists counts(partial)]} {
  fail "annotation report has no driver counts"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets with loads have no parasitics, the first [lrange $unannotated 0 4]"
}
puts "annotation: every net with a load annotated, $floating drivers without a load left out"

# Read the mode's constraints with the built clock tree. The parasitics are
# read again, because a load set by the SDC is timed wrongly until then.
set sdc [setting TIMING_SDC]
if {![file readable $sdc]} {
  fail "SDC $sdc is missing"
}
set ::clock_tree_built 1
read_sdc $sdc

# Propagate every clock and update the timing before the parasitics are read
# again, as at_mean_arrival does inside the SDC. The flat copy of the top's SDC
# does not call it, and without the update the slices' nets read more load
# after the second read (1.7 fF for 1.4 on one net), which moved flat hold by
# up to 25 ps.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
read_parasitics
stamp "constraints read"

# Record the register clock pin that at_mean_arrival chose for each clock,
# or ask it for a clock that the SDC left out. A clock that reaches no
# register of the level gets no reference pin, and is recorded as none.
set reference_file [setting TIMING_REFERENCES]
if {$reference_file ne ""} {
  set channel [open $reference_file.new w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach key [lsort [array names ::clock_arrival::chosen "$name,*"]] {
      lappend pins [string range $key [string length "$name,"] end]
    }
    if {![llength $pins]} {
      set words [at_mean_arrival $name]
      if {[llength $words] == 4} {
        lappend pins [get_full_name [lindex $words 3]]
      }
    }
    if {[llength $pins]} {
      puts $channel "$name [join $pins]"
      puts "reference of $name: [join $pins]"
    } else {
      puts $channel "$name none"
      puts "reference of $name: none, no register of $level is on it"
    }
  }
  close $channel
  file rename -force $reference_file.new $reference_file
}

# Give each block netlist the constraints that its own SDC sets inside it,
# since the level's patterns do not reach into the hierarchy
if {$view eq "netlist" && $block eq "rpm_slice"} {
  # Derate the slice's SRAMs by 10%, because their Liberty has a typical
  # view only.
  set slice_srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -early -cell_delay 0.90 $slice_srams
  set_timing_derate -late -cell_delay 1.10 $slice_srams

  set max_crossing 1176
  foreach instance $instances {
    regexp {(\d+)$} $instance -> slice
    set link_clocks [get_clocks [list link_clk[expr {2 * $slice}] link_clk[expr {2 * $slice + 1}]]]
    set sync_inputs [get_pins $instance/*_sync.stage1*/D]

    # Bound every crossing into a synchronizer of the slice to one core
    # period, with no hold check, as the slice's own constraints do.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
    set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs
    set_max_delay $max_crossing -ignore_clock_latency -from $link_clocks -to $sync_inputs
    set_false_path -hold -from $link_clocks -to $sync_inputs

    # Bound the rate FIFO flags alike. They are written a synchronizer
    # delay before the other domain reads them.
    set flag_registers [get_cells $instance/*.flags*]
    set flag_readers [get_cells [list $instance/*.rd_eop\$* $instance/*.rd_one\$*]]
    set_max_delay $max_crossing -ignore_clock_latency -from $flag_registers -to $flag_readers
    set_false_path -hold -from $flag_registers -to $flag_readers
    puts "$instance: [llength $sync_inputs] synchronizer inputs and [llength $flag_readers] flag readers bounded"
  }
} elseif {$view eq "netlist" && $block ne ""} {
  fail "no block constraints are known for $block"
}

# Stop here for the clock report, which needs the loaded design only
if {[info exists ::clock_report]} {
  return
}

# Worst slack of the paths that the arguments select, or "none"
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slack ""
  foreach end $ends {
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.1f $slack]
}

set figures {}
foreach side {max min} check {setup hold} {
  dict set figures ${check}_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  dict set figures ${check}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
stamp "slack"

# Split off the port paths
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
foreach side {max min} check {setup hold} {
  dict set figures port_in_$check [worst $side -from $data_inputs]
  dict set figures port_out_$check [worst $side -to $data_outputs]
  foreach group {core_clk axil_clk link_clk*} {
    set clocks [get_clocks -quiet $group]
    if {![llength $clocks]} {
      continue
    }
    set label [string trimright $group *]
    dict set figures port_in_${check}_$label [worst $side -from $data_inputs -to $clocks]
    dict set figures port_out_${check}_$label [worst $side -from $clocks -to $data_outputs]
  }
}
stamp "port paths"

# Split the worst slack by block instance: paths ending inside it, and
# paths into and out of it across its pins
foreach instance $instances {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  set data_inputs {}
  foreach pin $inputs {
    if {![string match *_clk [get_full_name $pin]]} {
      lappend data_inputs $pin
    }
  }
  foreach side {max min} check {setup hold} {
    if {$view eq "netlist"} {
      set cells [get_cells $instance/*]
      dict set figures ${instance}_inside_$check [worst $side -to $cells]
      dict set figures ${instance}_internal_$check [worst $side -from $cells -to $cells]
    }
    dict set figures ${instance}_into_$check [worst $side -through $data_inputs]
    dict set figures ${instance}_out_$check [worst $side -through $outputs]
  }
  stamp "$instance split"
}

# Write the figures for the summary
set figure_file [setting TIMING_FIGURES]
if {$figure_file ne ""} {
  set channel [open $figure_file.new w]
  puts $channel "level $level"
  puts $channel "view $view"
  puts $channel "mode $mode"
  puts $channel "corner $corner"
  puts $channel "stage {$stage}"
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  file rename -force $figure_file.new $figure_file
}
dict for {key value} $figures {
  puts [format "%-28s %10s" $key $value]
}

# Report the worst paths overall and across each block boundary
set report [setting TIMING_REPORT]
if {$report ne ""} {
  sta::redirect_file_begin $report
  puts "$level $mode $corner, $view view, $stage"
  dict for {key value} $figures {
    puts [format "%-28s %10s" $key $value]
  }
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
  }
  foreach side {max min} {
    puts "\n==== ports: worst $side paths in and out"
    report_checks -path_delay $side -from $data_inputs -group_path_count 2 -format full_clock_expanded -digits 1
    report_checks -path_delay $side -to $data_outputs -group_path_count 2 -format full_clock_expanded -digits 1
  }
  foreach instance $instances {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach side {max min} {
      puts "\n==== $instance: worst $side paths in and out"
      report_checks -path_delay $side -through $inputs -group_path_count 2 -format full_clock_expanded -digits 1
      report_checks -path_delay $side -through $outputs -group_path_count 2 -format full_clock_expanded -digits 1
    }
  }
  sta::redirect_file_end
}
stamp "done"
