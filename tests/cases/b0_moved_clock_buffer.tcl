# B0 patch with one clock buffer moved

read_db $::env(B0_BAD_IN)
set block [ord::get_db_block]

# Move the first buffer on a clock net by two sites
set moved {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    set moved $inst
    break
  }
}
if {$moved eq {}} {
  error "b0: no clock buffer found"
}
lassign [$moved getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$moved setLocation [expr {$x + 2 * $site}] $y
puts "b0: moved clock buffer [$moved getName] by two sites"
write_verilog $::env(B0_BAD_OUT).v
write_def $::env(B0_BAD_OUT).def
