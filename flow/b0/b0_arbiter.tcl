# B0 periodic-first arbitration from spares
#
# B0's arbiter lets eligible periodic requests contend alone while there is
# one: contending = eligible & (periodic | none periodic). Both inputs are
# registers in A0, the eligibility register and the staging's register of
# the head's class, and each offers only its complement (QN). With
# e_n = QN of eligible_q[p] and c_n = QN of head_class[p][1]:
#
#   periodic eligible  pe[p]  = NOR2(e_n, c_n)
#   none of a pair     z[k]   = NOR2(pe[2k], pe[2k+1])
#   any of a half      h[j]   = NAND2(z[2j], z[2j+1])
#   any                any    = OR2(h[0], h[1])                 AO22, inputs joined
#   contending_n[p]           = c_n & any | e_n                AO22, B inputs joined
#
# contending_n takes the place of e_n at every logic pin of A0, since the
# register's QN drives them. Five gate levels from registers; 23 gates.
# The contending gates are reserved first, nearest the pins they drive; each
# gate of the OR tree then stands nearest the middle of the gates it joins.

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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "b0: net [$net getName] has no driver"
}

# Each port's nets, its logic pins, and an anchor between its registers and
# the pins that the contending gate drives
set e_n [dict create]
set c_n [dict create]
set loads [dict create]
set anchors [dict create]
foreach port $ports {
  set register [dict get $eligible $port]
  dict set e_n $port [[$register findITerm QN] getNet]
  dict set c_n $port [b0_net $b0_source($port,class_low)]
  dict set loads $port [logic_loads [dict get $e_n $port]]
  set class_register [driver_inst [dict get $c_n $port]]
  dict set anchors $port [b0_centre [concat [list $register $class_register] \
    [lmap iterm [dict get $loads $port] {$iterm getInst}]]]
  puts "b0: port $port eligible [[dict get $e_n $port] getName], class [[dict get $c_n $port] getName],\
    [llength [dict get $loads $port]] logic pins"
}

# Reserve the contending gates first, nearest the pins they drive
set contending [dict create]
foreach port $ports {
  dict set contending $port [b0_take AO22 [dict get $anchors $port] arb${port}_contending_n]
}

# Pair the ports by the distance between their anchors, nearest pairs first,
# so that each NOR2 of two periodic terms stands between them
set unpaired $ports
set pairs {}
while {[llength $unpaired] > 1} {
  set best {}
  foreach first $unpaired {
    foreach second $unpaired {
      if {$second <= $first} {
        continue
      }
      lassign [dict get $anchors $first] x1 y1
      lassign [dict get $anchors $second] x2 y2
      set distance [expr {hypot($x1 - $x2, $y1 - $y2)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $first $second]
      }
    }
  }
  lassign $best distance first second
  lappend pairs [list $first $second]
  set unpaired [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $unpaired $first] $second]
}
if {[llength $pairs] != 4} {
  error "b0: expected four pairs of ports, found [llength $pairs]"
}

# Where the last gate built stands
proc last_place {} {
  lassign [lindex $::b0_used end] inst master function label x y
  return [list $x $y]
}

proc middle {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Periodic eligible terms at their ports, and none of each pair between the
# two terms
set none_pairs {}
set none_places {}
foreach pair $pairs {
  set terms {}
  set places {}
  foreach port $pair {
    lappend terms [b0_gate NOR2 [list [dict get $e_n $port] [dict get $c_n $port]] \
      [dict get $anchors $port] arb${port}_periodic_eligible]
    lappend places [last_place]
  }
  lappend none_pairs [b0_gate NOR2 $terms [middle $places] arb_periodic_none_[join $pair _]]
  lappend none_places [last_place]
}

# Any of each half between its two pairs, then any at all between the
# halves and the eight contending gates that it drives
set halves {}
set half_places {}
foreach {first second} $none_pairs {first_place second_place} $none_places {
  lappend halves [b0_gate NAND2 [list $first $second] [middle [list $first_place $second_place]] \
    arb_periodic_any_[llength $halves]]
  lappend half_places [last_place]
}
set loads_places [lmap port $ports {lrange [lindex [dict get $contending $port] 0] 2 3}]
set periodic_any [b0_gate OR2 $halves [middle [concat $half_places $loads_places]] arb_periodic_any]

# Contending, inverted like the register output: c_n & any | e_n
foreach port $ports {
  set inputs [list [dict get $c_n $port] $periodic_any [dict get $e_n $port] [dict get $e_n $port]]
  set contending_n [b0_wire [dict get $contending $port] $inputs]
  foreach iterm [dict get $loads $port] {
    b0_rewire $iterm $contending_n
  }
}

b0_finish b0_arbiter $out_dir
write_db $out_dir/6_1_patch.odb
write_verilog $out_dir/6_1_patch.v
write_def $out_dir/6_1_patch.def
