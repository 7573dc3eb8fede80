# Database digest for comparing two builds

read_db $::env(DIGEST_DB)
set block [ord::get_db_block]

# List every cell with its place, and every net with its pins, in name order
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    lappend lines "N [$net getName] $length [lsort $pins]"
}
set digest [open $::env(DIGEST_OUT) w]
puts $digest [join [lsort $lines] "\n"]
close $digest
puts "cells [llength [$block getInsts]] nets [llength [$block getNets]]"
