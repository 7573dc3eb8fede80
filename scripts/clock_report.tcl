# Clock tree report

set clock_report 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Group a pin by the block instance that holds it
proc group_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return $::level
}

# Read one numeric figure of a pin, in ps
proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$property of [get_full_name $pin] reads '$value'"
  }
  return $value
}

# Collect the SRAM clock pins, which are sinks beside the flops
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      lappend macro_pins $pin
    }
  }
}
puts "[llength $macro_pins] SRAM clock pins"

set limit [sta::max_slew_check_limit]
if {![string is double -strict $limit] || $limit <= 0} {
  fail "clock pin slew limit reads '$limit'"
}
set report_lines {}
lappend report_lines "$level $mode $corner, $view view, $stage"
lappend report_lines [format "clock pin slew limit %.1f ps" $limit]
lappend report_lines ""
lappend report_lines [format "%-10s %-10s %6s %8s %8s %8s %7s %9s %9s" \
  clock group sinks "min ps" "max ps" "mean ps" spread "slew ps" "pin ps"]
set failures {}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "$name is not propagated"
  }

  # Gather flop and SRAM clock pins, leaving out clock gates
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin $macro_pins {
    foreach other [get_property $pin clocks] {
      if {[get_name $other] eq $name} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $sinks]} {
    lappend failures "$name reaches no flop or SRAM"
    continue
  }

  # Measure late insertion and slew by group
  set groups [dict create]
  dict for {full pin} $sinks {
    set arrival [pin_figure $pin arrival_max_rise]
    set slew [pin_figure $pin slew_max]
    if {$arrival <= 0} {
      fail "$full has no clock insertion ($arrival ps)"
    }
    if {$slew > $limit} {
      lappend failures [format "%s slew %.1f ps at %s is over %.1f ps" $name $slew $full $limit]
    }
    foreach group [list [group_of $full] all] {
      dict lappend groups $group [list $arrival $slew]
    }
  }

  # Find the clock's arrival just inside each block pin
  set pin_latency [dict create]
  foreach instance $instances {
    foreach pin [get_pins -quiet $instance/*clk] {
      set clocks {}
      foreach other [get_property $pin clocks] {
        lappend clocks [get_name $other]
      }
      if {$name ni $clocks} {
        continue
      }
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set inside [$connected next]
        if {[$inside is_leaf] && [$inside is_load] && [group_of [get_full_name $inside]] eq $instance} {
          dict set pin_latency $instance [pin_figure $inside arrival_max_rise]
        }
      }
      $connected finish
    }
  }

  dict for {group values} $groups {
    if {$group eq "all" && [dict size $groups] == 2} {
      continue
    }
    set arrivals {}
    set slews {}
    foreach value $values {
      lappend arrivals [lindex $value 0]
      lappend slews [lindex $value 1]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set inside "-"
    if {[dict exists $pin_latency $group]} {
      set inside [format %.1f [dict get $pin_latency $group]]
    }
    lappend report_lines [format "%-10s %-10s %6d %8.1f %8.1f %8.1f %7.1f %9.1f %9s" $name $group \
      [llength $arrivals] $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] $inside]
  }
}
stamp "insertion measured"

# Read the worst setup skew between the registers of a real path
lappend report_lines ""
lappend report_lines [format "%-10s %9s %9s %9s  %s" clock "launch ps" "capture ps" "skew ps" "launching and capturing pin"]
# Report every clock at once. OpenSTA 3.1 stops on report_clock_skew
# -clocks with an unset variable.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set text [sta::redirect_string_end]
set skews [dict create]
foreach block [regexp -all -inline {Clock \S+\n(?:[^\n]+\n)*?\s*\S+ setup skew} $text] {
  set pattern {^Clock (\S+)\s+(\S+) source latency (\S+) [\^v]\s+(\S+) target latency (\S+) [\^v]\s+\S+ clock uncertainty\s+(\S+) CRPR\s+-+\s+\S+ setup skew$}
  if {![regexp $pattern $block -> name launch source capture target crpr]} {
    fail "clock skew report not understood: $block"
  }
  dict set skews $name [format "%-10s %9.1f %9.1f %9.1f  %s -> %s" $name $launch [expr {-$capture}] \
    [expr {$launch + $capture + $crpr}] $source $target]
}
if {[regexp -all {Clock \S+} $text] != [dict size $skews]} {
  fail "clock skew report not understood: $text"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $skews $name]} {
    lappend report_lines [dict get $skews $name]
  } else {
    lappend report_lines [format "%-10s %9s %9s %9s  %s" $name - - - "no register-to-register path"]
  }
}
stamp "setup skew read"

# Compare launching and capturing latency across each block boundary
if {[llength $instances]} {
  lappend report_lines ""
  lappend report_lines [format "%-10s %-20s %5s %15s %15s %15s %9s" clock direction paths \
    "launch ps" "capture ps" "skew ps" "slack ps"]
}
foreach instance $instances {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    if {![string match *_clk [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $instance/*]
  foreach direction [list "into $instance" "out of $instance"] through [list $inputs $outputs] {
    set ends [find_timing_paths -path_delay max -through $through -group_path_count 200 -endpoint_path_count 1]
    set crossing [dict create]
    foreach end $ends {
      if {![$end is_check] || [$end is_path_delay]} {
        continue
      }
      set launch [sta::time_sta_ui [$end source_clk_latency]]
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set slack [sta::time_sta_ui [$end slack]]
      dict lappend crossing [get_name [$end target_clk]] [list $launch $capture [expr {$capture - $launch}] $slack]
    }
    if {![dict size $crossing]} {
      fail "no register-to-register path found $direction"
    }
    dict for {name values} $crossing {
      set columns {}
      foreach index {0 1 2} {
        set column {}
        foreach value $values {
          lappend column [lindex $value $index]
        }
        lappend columns [format "%7.1f %7.1f" [tcl::mathfunc::min {*}$column] [tcl::mathfunc::max {*}$column]]
      }
      set worst [tcl::mathfunc::min {*}[lmap value $values {lindex $value 3}]]
      lappend report_lines [format "%-10s %-20s %5d %15s %15s %15s %9.1f" $name $direction [llength $values] \
        {*}$columns $worst]
    }
  }
  stamp "$instance boundary"
}

# Print and write the tables
set report [setting TIMING_REPORT]
if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $report_lines "\n"]
  close $channel
}
puts [join $report_lines "\n"]
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: every clock reaches its sinks within the slew limit"
