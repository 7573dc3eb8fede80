# B0 held route, step 1: every net that the patch does not list becomes
# special wiring of its own routed shapes, which the router routes around
# and never moves; the patch's nets lose A0's wires. The nets that an
# earlier round's check gave back stay regular with A0's wires, which the
# router takes as their first route. Written as DEF, since
# the router is run on a database read from DEF (from the .odb, a session
# with converted nets was reported to crash).

source $::env(B0_FLOW)/settings.tcl
source flow/b0/wire_copy.tcl
set out_dir $::env(B0_OUT)
set change $::env(B0_CHANGE)
set names [held_route_names $out_dir $change]
set given_back [held_given_back $out_dir]
held_open_patch $names
set block [ord::get_db_block]
puts "b0: [llength $given_back] nets given back by earlier rounds"

# Hold every other routed net
set held 0
set shapes 0
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $names || [$net getName] in $given_back} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare [$net getName]
    }
    continue
  }
  incr shapes [wire_to_special $net]
  incr held
}
puts "b0: $held nets held as special wiring, $shapes shapes"
if {[llength $bare]} {
  error "b0: [llength $bare] nets outside the patch have no wire: [lrange $bare 0 9]"
}
write_def $out_dir/held/held.def
