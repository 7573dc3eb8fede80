# Abstract view

set build $::env(TOP_BUILD)
read_db $build/6_final.odb
set block [ord::get_db_block]

# Check that the supply pins stand on M9, where the chip's bumps land
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "no $net pin"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    puts "$net pins on $layers"
    if {$layers ne "M9"} {
        error "$net pins are on $layers, not on M9 alone"
    }
}

# Write pins and obstructions, with every used layer covered
write_abstract_lef -bloat_occupied_layers $build/rpm_top.lef
