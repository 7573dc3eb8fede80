# B0 periodic-first arbitration from spares

source [file dirname [info script]]/patch.tcl
set out_dir $::env(B0_OUT)
file mkdir $out_dir
read_db $::env(B0_A0_DB)
source $::env(B0_SOURCES)
b0_collect_spares

# Find the eligibility registers
set eligible [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_arbiter\.eligible_q\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    dict set eligible $port $inst
  }
}
if {[dict size $eligible] != 8} {
  error "b0: expected eight eligibility registers, found [dict size $eligible]"
}
set ports [lsort -integer [dict keys $eligible]]
set centre [b0_centre [dict values $eligible]]

# Logic pins behind a register output, through buffers. Scan inputs keep the
# register itself, since the chain must still shift the real state.
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[b0_is_buffer $inst]} {
      set behind [logic_loads [[$inst findITerm Y] getNet]]
      set all [llength [[[$inst findITerm Y] getNet] getITerms]]
      if {[llength $behind] == $all - 1} {
        lappend loads $iterm
      } else {
        lappend loads {*}$behind
      }
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Sort the ports by what A0 offers for head_class[port][1]. A port whose
# class bit is a net gets eligible = INV(QN); the others need the bit low,
# from a NOR2 of its two parts where A0 splits it.
set loads [dict create]
set positives {}
set pairs {}
foreach port $ports {
  set register [dict get $eligible $port]
  set low [[$register findITerm QN] getNet]
  dict set loads $port [logic_loads $low]
  set anchor [b0_centre [concat [list $register] [lmap iterm [dict get $loads $port] {$iterm getInst}]]]
  dict set anchors $port $anchor
  dict set eligible_low $port $low
  set source $b0_source($port,periodic)
  puts "b0: port $port eligible [$low getName], [llength [dict get $loads $port]] logic pins, class bit $source"
  switch -- [lindex $source 0] {
    net {
      set eligible_net [b0_gate INV [list $low] $anchor arb${port}_eligible]
      dict set periodic $port [b0_net [lindex $source 1]]
      dict set eligible_high $port $eligible_net
      lappend pairs $port
    }
    inverted {
      dict set not_periodic $port [b0_net [lindex $source 1]]
    }
    pair {
      dict set not_periodic $port [b0_gate NOR2 [list [b0_net [lindex $source 1]] [b0_net [lindex $source 2]]] \
        $anchor arb${port}_not_periodic]
    }
  }
  if {[dict exists $not_periodic $port]} {
    lappend positives [b0_gate NOR2 [list $low [dict get $not_periodic $port]] $anchor arb${port}_periodic_eligible]
  }
}

# Periodic eligible terms of the ports with a class net, two to an AO22
for {set index 0} {$index < [llength $pairs]} {incr index 2} {
  set first [lindex $pairs $index]
  set second [lindex $pairs [expr {$index + 1}]]
  if {$second eq {}} {
    lappend positives [b0_gate AND2 [list [dict get $eligible_high $first] [dict get $periodic $first]] \
      [dict get $anchors $first] arb${first}_periodic_eligible]
  } else {
    lappend positives [b0_gate AO22 [list [dict get $eligible_high $first] [dict get $periodic $first] \
      [dict get $eligible_high $second] [dict get $periodic $second]] $centre arb_periodic_${first}_${second}]
  }
}

# OR the terms: NOR2 joins two true terms, NAND2 two inverted ones
set terms [lmap net $positives {list $net 1}]
set level 0
while {[llength $terms] > 1} {
  set high [lsearch -all -inline -index 1 $terms 1]
  set low_terms [lsearch -all -inline -index 1 $terms 0]
  set next {}
  set count 0
  foreach group [list $high $low_terms] function {NOR2 NAND2} polarity {0 1} {
    while {[llength $group] >= 2} {
      set inputs [list [lindex $group 0 0] [lindex $group 1 0]]
      lappend next [list [b0_gate $function $inputs $centre arb_or${level}_$count] $polarity]
      set group [lrange $group 2 end]
      incr count
    }
    lappend next {*}$group
  }
  # A true and an inverted term left alone: invert the true one
  if {[llength $next] == [llength $terms]} {
    set single [lsearch -inline -index 1 $next 1]
    set next [lsearch -all -inline -not -exact $next $single]
    lappend next [list [b0_gate INV [list [lindex $single 0]] $centre arb_or${level}_inverted] 0]
  }
  set terms $next
  incr level
}
lassign [lindex $terms 0] result polarity
if {$polarity} {
  set periodic_any $result
  set periodic_none [b0_gate INV [list $result] $centre arb_periodic_none]
} else {
  set periodic_none $result
  set periodic_any [b0_gate INV [list $result] $centre arb_periodic_any]
}

# Contending, inverted like the register output:
# NOT(eligible AND (periodic OR none periodic))
foreach port $ports {
  set anchor [dict get $anchors $port]
  if {[dict exists $periodic $port]} {
    set contending_low [b0_gate OAI21 [list [dict get $periodic $port] $periodic_none \
      [dict get $eligible_high $port]] $anchor arb${port}_contending_low]
  } else {
    set contending_low [b0_gate AO21 [list [dict get $not_periodic $port] $periodic_any \
      [dict get $eligible_low $port]] $anchor arb${port}_contending_low]
  }
  foreach iterm [dict get $loads $port] {
    b0_rewire $iterm $contending_low
  }
}

b0_finish b0_arbiter $out_dir
write_db $out_dir/6_1_patch.odb
write_verilog $out_dir/6_1_patch.v
write_def $out_dir/6_1_patch.def
