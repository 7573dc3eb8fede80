# rpm_top: every signal pin of the top's SRAMs lies on an M4 track
#
# The SRAMs' pins are short M4 stubs on their side edge. Off the M4 track
# grid the detailed router cannot reach some of them (DRT-0255, run 012).
# TOP_CHECK_DB names the database. TOP_CHECK_SHIFT, in um, moves every
# SRAM up by that much first: the bad input that the check must fail.

read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
if {$grid eq "NULL"} {
    error "the database has no M4 tracks"
}
set tracks [dict create]
foreach y [$grid getGridY] {
    dict set tracks $y 1
}
if {[dict size $tracks] == 0} {
    error "M4 has no horizontal tracks"
}

set shift 0
if {[info exists ::env(TOP_CHECK_SHIFT)]} {
    set shift [ord::microns_to_dbu $::env(TOP_CHECK_SHIFT)]
}

set srams 0
set pins 0
set off {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    incr srams
    if {$shift != 0} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $shift}]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        set box [$iterm getBBox]
        set twice [expr {[$box yMin] + [$box yMax]}]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$twice % 2 != 0 || ![dict exists $tracks [expr {$twice / 2}]]} {
            lappend off [format "%s at y = %.4f um" $name [expr {[ord::dbu_to_microns $twice] / 2.0}]]
        }
    }
}
if {$srams != 6 || $pins == 0} {
    error "expected 6 SRAMs with signal pins, found $srams SRAMs and $pins pins"
}
if {[llength $off] > 0} {
    puts "FAIL SRAM pins on tracks: [llength $off] of $pins signal pins off the M4 tracks, first [lindex $off 0]"
    exit 1
}
puts "PASS SRAM pins on tracks: all $pins signal pins of the $srams SRAMs on M4 tracks"
