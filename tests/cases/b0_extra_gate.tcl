# B0 patch with gates past the limit

source flow/b0/patch.tcl
read_db $::env(B0_BAD_IN)
b0_collect_spares

# Count the spare gates the patch wired, and take the first one's output
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {[string match spare_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend used $inst
  }
}
set first [lindex $used 0]
set anchor [b0_centre [list $first]]

# Hang inverters on it until the change holds 31 gates
set index 0
while {[llength $used] + $index < 31} {
  b0_gate INV [list [[$first findITerm Y] getNet]] $anchor extra_$index
  incr index
}
puts "b0: added $index spare gates to [llength $used], for 31"
write_verilog $::env(B0_BAD_OUT).v
write_def $::env(B0_BAD_OUT).def
