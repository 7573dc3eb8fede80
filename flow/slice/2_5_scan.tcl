# Scan flop swap

source $::env(SLICE_FLOW)/settings.tcl
set build $::env(SLICE_BUILD)
read_db $build/2_4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the shift enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap each plain flop for its scan twin of the same drive and Vt.
# scan_replace crashes on this kit, so the swap is done in the database:
# the flop is rebuilt under its own name with the same nets.
set swapped 0
set left {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx\d_ASAP7_75t_\w+$} $master_name]} {
    set async_match 0
    foreach pattern $async_reset_flop_patterns {
      if {[string match $pattern [$inst getName]]} {
        set async_match 1
      }
    }
    if {$async_match} {
      lappend unscanned [$inst getName]
      continue
    }
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

puts "swapped $swapped flops for scan flops"
puts "left [llength $unscanned] flops with an asynchronous clear out of scan: [join $unscanned {, }]"
if {[llength $left] > 0} {
  puts "flops without a scan twin:"
  foreach entry $left {
    puts "  $entry"
  }
  error "[llength $left] flops have no scan twin"
}

write_db $build/2_5_scan.odb
