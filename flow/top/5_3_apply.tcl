# rpm_top: apply the setup ECO's swaps to the routed database

set build $::env(TOP_BUILD)
read_db $build/5_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each listed cell to its faster flavour, which keeps its footprint
set channel [open $build/5_3_eco.swaps]
set count 0
foreach line [split [read -nonewline $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line inst_name target
  # The database keeps the brackets of bus bits escaped, the timer does not
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set master [$db findMaster $target]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $inst_name to $target"
  }
  if {![$inst swapMaster $master]} {
    error "swap of $inst_name to $target failed"
  }
  incr count
}
close $channel
puts "swapped $count cells"

write_db $build/5_3_eco.odb
