# B0 patch route

source $::env(B0_FLOW)/settings.tcl
source $::env(B0_ECO_ROUTE)
set out_dir $::env(B0_OUT)
set change $::env(B0_CHANGE)
read_db $out_dir/6_1_patch.odb
set block [ord::get_db_block]

# Record every cell, fill included, to hold the result to it
proc b0_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set patched [b0_cells]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}

# Take the fill out, so that the round starts unfilled
remove_fillers
puts "b0: removed $fill fill cells"

# Remove the wires of the patch's nets, which still end on the pins as
# A0 had them
set channel [open $out_dir/$change.nets]
set names [split [string trim [read $channel]] "\n"]
close $channel
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "b0: the patch lists net $name, which the database lacks"
  }
  incr unrouted [eco_unroute $net]
}
puts "b0: [llength $names] nets of the patch, $unrouted wires removed"
eco_unroute_blocked $out_dir/reports

# Hold the pins that the patch connected open while the round starts, and
# connect them again once it has. The incremental global router reroutes
# only nets whose pins differ from those it saw at the start, and the patch
# was made before that. Nets that only lost pins keep A0's guides, which
# still cover the pins left.
set changed {}
set channel [open $out_dir/$change.spares]
foreach line [split [string trim [read $channel]] "\n"] {
  foreach iterm [[$block findInst [lindex $line 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend changed $iterm
    }
  }
}
close $channel
set channel [open $out_dir/$change.rewired]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line inst_name pin_name
  lappend changed [[$block findInst $inst_name] findITerm $pin_name]
}
close $channel

# The spares keep their dont_touch, which is lifted around the edit.
set dont_touch [dict create]
foreach iterm $changed {
  dict set dont_touch [$iterm getInst] [[$iterm getInst] isDoNotTouch]
}
dict for {inst flag} $dont_touch {
  $inst setDoNotTouch 0
}
set held {}
foreach iterm [lsort -unique $changed] {
  lappend held $iterm [$iterm getNet]
  $iterm disconnect
}
puts "b0: [expr {[llength $held] / 2}] pins held open for the start of the round"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
eco_start
foreach {iterm net} $held {
  $iterm connect $net
}
dict for {inst flag} $dont_touch {
  $inst setDoNotTouch $flag
}

eco_finish $out_dir/reports $route_iterations

# Fill again. Every cell must stand where the patch had it, and every
# filler must come back on its own sites with its own master and name.
filler_placement $fill_cells
global_connect
check_placement -verbose
set routed [b0_cells]
set differ 0
dict for {name record} $patched {
  if {![dict exists $routed $name]} {
    puts "b0: $name is missing after the route"
    incr differ
  } elseif {[dict get $routed $name] ne $record} {
    puts "b0: $name was $record, is [dict get $routed $name]"
    incr differ
  }
}
foreach name [dict keys $routed] {
  if {![dict exists $patched $name]} {
    puts "b0: $name is new after the route"
    incr differ
  }
}
if {$differ > 0} {
  error "b0: $differ cells or fillers differ from the patch"
}
puts "b0: [dict size $routed] cells and fillers, $fill of them fill, equal to the patch in master, place and orientation"

# Write the routed level before extraction. The database takes its name
# last, so that a stage that stops leaves none.
write_db $out_dir/6_final.new.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out_dir/6_final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $out_dir/6_final.spef
file rename -force $out_dir/6_final.new.odb $out_dir/6_final.odb
