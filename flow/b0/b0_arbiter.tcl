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

# Reserve each port's contending gate first, next to the pins it drives
set loads [dict create]
set anchors [dict create]
set contending [dict create]
set eligible_low [dict create]
set eligible_high [dict create]
set periodic [dict create]
set not_periodic [dict create]
set positives {}
set pairs {}
foreach port $ports {
  set register [dict get $eligible $port]
  set low [[$register findITerm QN] getNet]
  dict set loads $port [logic_loads $low]
  dict set anchors $port [b0_centre [concat [list $register] [lmap iterm [dict get $loads $port] {$iterm getInst}]]]
  set function [expr {[lindex $b0_source($port,periodic) 0] eq "net" ? "OAI21" : "AO21"}]
  dict set contending $port [b0_take $function [dict get $anchors $port] arb${port}_contending_low]
}

# Sort the ports by what A0 offers for head_class[port][1]. A port whose
# class bit is a net gets eligible = INV(QN); the others need the bit low,
# from a NOR2 of its two parts where A0 splits it.
foreach port $ports {
  set low [[[dict get $eligible $port] findITerm QN] getNet]
  set anchor [dict get $anchors $port]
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

# OR of true terms. Two terms take a NOR2 and an inverter, which are many
# near the arbiter, and leave its few AO22 cells to the contending gates.
proc positive_or {terms label} {
  global centre
  switch -- [llength $terms] {
    1 { return [lindex $terms 0] }
    2 {
      set none [b0_gate NOR2 $terms $centre ${label}_none]
      return [b0_gate INV [list $none] $centre $label]
    }
    3 {
      set pair [positive_or [lrange $terms 0 1] ${label}_a]
      return [positive_or [list $pair [lindex $terms 2]] $label]
    }
    4 {
      set first [b0_gate NOR2 [lrange $terms 0 1] $centre ${label}_a]
      set second [b0_gate NOR2 [lrange $terms 2 3] $centre ${label}_b]
      return [b0_gate NAND2 [list $first $second] $centre $label]
    }
  }
  error "b0: no OR of [llength $terms] terms"
}

# Any periodic eligible port, and none
set count [llength $positives]
if {$count == 1} {
  set periodic_any [lindex $positives 0]
  set periodic_none [b0_gate INV $positives $centre arb_periodic_none]
} elseif {$count == 4} {
  set first [b0_gate NOR2 [lrange $positives 0 1] $centre arb_periodic_none_a]
  set second [b0_gate NOR2 [lrange $positives 2 3] $centre arb_periodic_none_b]
  set periodic_any [b0_gate NAND2 [list $first $second] $centre arb_periodic_any]
  set periodic_none [b0_gate AND2 [list $first $second] $centre arb_periodic_none]
} else {
  set split [expr {$count >= 5 ? 4 : $count - 1}]
  set first [positive_or [lrange $positives 0 [expr {$split - 1}]] arb_periodic_or_a]
  set second [positive_or [lrange $positives $split end] arb_periodic_or_b]
  set periodic_none [b0_gate NOR2 [list $first $second] $centre arb_periodic_none]
  set periodic_any [b0_gate INV [list $periodic_none] $centre arb_periodic_any]
}

# Contending, inverted like the register output:
# NOT(eligible AND (periodic OR none periodic))
foreach port $ports {
  if {[dict exists $periodic $port]} {
    set inputs [list [dict get $periodic $port] $periodic_none [dict get $eligible_high $port]]
  } else {
    set inputs [list [dict get $not_periodic $port] $periodic_any [dict get $eligible_low $port]]
  }
  set contending_low [b0_wire [dict get $contending $port] $inputs]
  foreach iterm [dict get $loads $port] {
    b0_rewire $iterm $contending_low
  }
}

b0_finish b0_arbiter $out_dir
write_db $out_dir/6_1_patch.odb
write_verilog $out_dir/6_1_patch.v
write_def $out_dir/6_1_patch.def
