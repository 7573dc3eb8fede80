# rpm_top macro placement

source $::env(TOP_FLOW)/settings.tcl
set build $::env(TOP_BUILD)
read_db $build/2_1_floorplan.odb
source $::env(TOP_FLOW)/geometry.tcl
set block [ord::get_db_block]

# Place the four slices west to east above the link band
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$edge_margin + $index * $slice_pitch}]
    place_macro -macro_name u_slice$index -location [list $x $band_top] -orientation R0 -exact
}

# Find an SRAM pair by its instance names
proc sram_pair {block pattern} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != 2} {
        error "expected two fakeregfile_128x64 under $pattern, found [llength $names]: $names"
    }
    return [lsort -dictionary $names]
}
set downstream_pair [sram_pair $block $downstream_pattern]
set tag_pair [sram_pair $block $tag_pattern]
set upstream_pair [sram_pair $block $upstream_pattern]

# Stand each pair back to back along the strip's north edge, with the tag
# table at the centre over the arbiter and a staging pair on either side.
# The SRAMs stay upright (R0 and MY) because their M4 pins are reached
# along M4 only.
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $sram_back_gap}]
set sram_y [expr {floor(($die_height - $core_inset - $sram_halo - $sram_height) / $sram_y_grid) * $sram_y_grid}]
set tag_x [expr {$center - $pair_width / 2}]
set pair_x [list \
    $downstream_pair [expr {$tag_x - $sram_pair_gap - $pair_width}] \
    $tag_pair $tag_x \
    $upstream_pair [expr {$tag_x + $pair_width + $sram_pair_gap}]]
foreach {pair x} $pair_x {
    set x [expr {round($x / $track_step) * $track_step}]
    lassign $pair west east
    place_macro -macro_name $west -location [list $x $sram_y] -orientation R0 -exact
    place_macro -macro_name $east -location [list [expr {$x + $sram_width + $sram_back_gap}] $sram_y] -orientation MY -exact
}

# Cut rows under the macros and insert taps. Rows shorter than the minimum
# go, which empties the slice channels, so they carry wires only.
tapcell \
    -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo \
    -row_min_width $row_min_width

# Report every macro's place
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        puts [format "%-40s %-4s (%8.3f, %8.3f) (%8.3f, %8.3f)" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

write_db $build/2_2_macros.odb
