# B0 held route, step 1: every net that the patch does not list becomes
# special wiring of its own routed shapes, which the router routes around
# and never moves; the patch's nets lose A0's wires. Written as DEF, since
# the router is run on a database read from DEF (from the .odb, a session
# with converted nets was reported to crash).

source $::env(B0_FLOW)/settings.tcl
source flow/b0/wire_copy.tcl
set out_dir $::env(B0_OUT)
set change $::env(B0_CHANGE)
read_db $out_dir/6_1_patch.odb
set block [ord::get_db_block]

set channel [open $out_dir/$change.nets]
set names [split [string trim [read $channel]] "\n"]
close $channel
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "b0: the patch lists net $name, which the database lacks"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "b0: [llength $names] nets of the patch, $unrouted wires removed"

# Hold every other routed net
set held 0
set shapes 0
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $names} {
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
